// Memory BIST through the TAP on the final netlists of both levels
`timescale 1ns/10ps
module bist_gatesim_tb;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_CONTROL = 4'b0010;
    localparam [3:0] IR_MBIST_STATUS = 4'b0011;
    localparam [31:0] IDCODE_VALUE = 32'h15350001;
    localparam integer MARCH_CYCLES = 3840;
    localparam integer CYCLE_LIMIT = 20000;
    localparam integer READY_LIMIT = 20000;
    localparam integer POLL_LIMIT = 200;
    localparam real RUN_LIMIT_NS = 2.0e6;

    // Clocks as in the top testbench, with the ring and TCK periods just
    // off their nominal values so that neither stays locked to clk
    localparam real CLK_PERIOD = 7.142;
    localparam real RING_PERIOD = 50.17;
    localparam real TCK_PERIOD = 100.37;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg tck = 1'b0;

    initial begin
        #(0.9);
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(3.1);
        forever begin
            #(RING_PERIOD / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    initial begin
        #(11.3);
        forever begin
            #(TCK_PERIOD / 2.0);
            tck = ~tck;
        end
    end

    // Ports, with the snapshot streams and the ring idle
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg trst_n = 1'b1;
    reg tms = 1'b1;
    reg tdi = 1'b0;
    wire tdo;
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
    wire [5:0] out_channel;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire [19:0] scan_out;

    luxor_snp dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(1'b0),
        .in_ready(in_ready),
        .in_data(64'd0),
        .in_channel(6'd0),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .out_data(out_data),
        .out_channel(out_channel),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(1'b0),
        .ring_in_data(8'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .trst_n(trst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out)
    );

    // Fail flags, read by their net names in the top netlist
    wire [3:0] partition_fail = {dut.\partition_bist_fail[3] , dut.\partition_bist_fail[2] ,
        dut.\partition_bist_fail[1] , dut.\partition_bist_fail[0] };
    wire gram_schmidt_fail = dut.gram_schmidt_bist_fail;

    integer cycle = 0;
    integer failures = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        begin
            $display("FAIL bist_gatesim_tb: %0s (%0.3f ns, clk cycle %0d)", message, $realtime, cycle);
            $fatal(1);
        end
    endtask

    initial begin
        #(RUN_LIMIT_NS);
        fail("run time limit reached");
    end

    // TAP
    task automatic tap_step(input reg tms_value, input reg tdi_value, output reg tdo_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
            tdo_value = tdo;
        end
    endtask

    task automatic tap_reset;
        reg unused;
        begin
            repeat (5) tap_step(1'b1, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
        end
    endtask

    // From Run-Test/Idle through one IR or DR scan back to Run-Test/Idle
    task automatic tap_shift(input reg instruction, input integer length, input reg [63:0] data_in,
            output reg [63:0] data_out);
        reg bit_out;
        integer i;
        begin
            tap_step(1'b1, 1'b0, bit_out);
            if (instruction) tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            data_out = 64'd0;
            for (i = 0; i < length; i = i + 1) begin
                tap_step(i == length - 1, data_in[i], bit_out);
                data_out[i] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    task automatic tap_instruction(input reg [3:0] code);
        reg [63:0] captured;
        begin
            tap_shift(1'b1, 4, {60'd0, code}, captured);
            if (captured[1:0] !== 2'b01) begin
                fail($sformatf("instruction register captured %04b, not xx01", captured[3:0]));
            end
        end
    endtask

    reg [63:0] captured;
    reg [18:0] status;
    integer polls;
    integer start_cycle;
    integer ready_cycle;
    integer i;

    initial begin

        // Every reset together, 400 ns
        #(20.0);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        trst_n = 1'b0;
        #(400.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        trst_n = 1'b1;

        // Configuration from the ring and SRAM initialization
        ready_cycle = cycle;
        while (in_ready !== 1'b1) begin
            @(posedge clk);
            if (cycle - ready_cycle > READY_LIMIT) begin
                fail($sformatf("in_ready still low %0d clk cycles after reset", READY_LIMIT));
            end
        end
        $display("ready after reset %0d clk cycles", cycle - ready_cycle);

        // TAP check
        tap_reset;
        tap_shift(1'b0, 32, 64'd0, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE read %08h, not %08h", captured[31:0], IDCODE_VALUE));
        end
        $display("idcode %08h", captured[31:0]);

        // Start
        tap_instruction(IR_MBIST_CONTROL);
        tap_shift(1'b0, 1, 64'd1, captured);
        start_cycle = cycle;

        // Poll until done and no longer busy
        tap_instruction(IR_MBIST_STATUS);
        polls = 0;
        status = 19'd0;
        while (!(status[17] === 1'b1 && status[16] === 1'b0)) begin
            if (polls == POLL_LIMIT) begin
                fail($sformatf("memory BIST not done after %0d status reads", POLL_LIMIT));
            end
            tap_shift(1'b0, 19, 64'd0, captured);
            status = captured[18:0];
            polls = polls + 1;
        end
        $display("status reads %0d, clk cycles from start to the last read %0d", polls, cycle - start_cycle);

        // Results
        $display("bist cycles %0d", status[15:0]);
        $display("bist done %0d", status[17]);
        $display("bist busy %0d", status[16]);
        $display("bist fail %0d", status[18]);
        for (i = 0; i < 4; i = i + 1) begin
            $display("flag partition_bist_fail[%0d] %0d", i, partition_fail[i]);
        end
        $display("flag gram_schmidt_bist_fail %0d", gram_schmidt_fail);

        if (^{status, partition_fail, gram_schmidt_fail} === 1'bx) begin
            failures = failures + 1;
            $display("FAIL bist_gatesim_tb: unknown bits in the status or the flags");
        end
        if (status[18] !== 1'b0) begin
            failures = failures + 1;
            $display("FAIL bist_gatesim_tb: memory BIST reports a failure");
        end
        if (status[18] !== (|{partition_fail, gram_schmidt_fail})) begin
            failures = failures + 1;
            $display("FAIL bist_gatesim_tb: the fail bit does not agree with the flags");
        end
        if (status[15:0] < MARCH_CYCLES || status[15:0] > CYCLE_LIMIT) begin
            failures = failures + 1;
            $display("FAIL bist_gatesim_tb: %0d clk cycles, outside %0d to %0d", status[15:0], MARCH_CYCLES, CYCLE_LIMIT);
        end
        if (failures != 0) begin
            $fatal(1);
        end
        $display("PASS bist_gatesim_tb: memory BIST passed in %0d clk cycles", status[15:0]);
        $finish;
    end

endmodule
