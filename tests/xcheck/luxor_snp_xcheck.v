// Four-state reset check of luxor_snp: no control output is unknown after reset
`timescale 1ns / 1ps

module luxor_snp_xcheck;

    localparam CORE = 0;
    localparam RING = 1;
    localparam TAP = 2;
    localparam [6:0] NODE_ADDRESS = 7'h15;
    localparam [7:0] REG_INTERVAL = 8'h01;
    localparam [31:0] IDCODE_VALUE = 32'h15350001;
    localparam IDLE_CYCLES = 3000;
    localparam DRAIN_LIMIT = 20000;
    localparam RUN_LIMIT_NS = 2.5e5;

    // ring_clk and tck sit slightly off 50 ns and 100 ns so that no two clocks stay phase-locked
    // (50 ns is almost exactly seven clk periods)
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg tck = 1'b0;

    always #3.571 clk = ~clk;
    always #25.085 ring_clk = ~ring_clk;
    always #50.185 tck = ~tck;

    // pins, with data unknown whenever its valid is low
    reg         rst_n = 1'b1;
    reg         ring_rst_n = 1'b1;
    reg         trst_n = 1'b1;
    reg         in_valid = 1'b0;
    reg  [63:0] in_data = 64'bx;
    reg  [5:0]  in_channel = 6'bx;
    reg         out_ready = 1'b1;
    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'bx;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        in_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire [5:0]  out_channel;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire        tdo;
    wire [19:0] scan_out;

    luxor_snp dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .in_channel     (in_channel),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_channel    (out_channel),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .trst_n         (trst_n),
        .tdo            (tdo),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // failure report
    integer failures = 0;
    integer cycle = 0;
    integer checked_cycles = 0;

    task automatic fail(input [8*72-1:0] message);
        begin
            failures = failures + 1;
            $display("FAIL luxor_snp_xcheck: %0s at %0.3f ns (clk cycle %0d)", message, $realtime, cycle);
        end
    endtask

    task automatic check(input [8*40-1:0] name, input [255:0] value);
        begin
            if (^value === 1'bx)
                fail({name, " is unknown"});
        end
    endtask

    // A domain is checked from the first edge of its own clock inside its first reset, when its
    // asynchronous reset has acted. Checks stay on through every later reset.
    reg core_armed = 1'b0;
    reg ring_armed = 1'b0;
    reg tap_armed = 1'b0;

    // Core outputs and the control ports of the four partitions are sampled mid-cycle. The run ends at
    // the next clk sample after a failure, so every unknown output of the first bad cycle is listed.
    integer p;

    always @(negedge clk) begin
        if (failures != 0) begin
            $display("FAIL luxor_snp_xcheck: run stopped after the first failing sample");
            $finish;
        end
        cycle = cycle + 1;
        if (core_armed) begin
            checked_cycles = checked_cycles + 1;
            check("in_ready", in_ready);
            check("out_valid", out_valid);
            check("scan_out", scan_out);
            if (out_valid === 1'b1) begin
                check("out_data", out_data);
                check("out_channel", out_channel);
            end

            check("partition snap_in_ready", dut.snap_in_ready);
            check("partition snap_out_valid", dut.snap_out_valid);
            check("partition gs_request", dut.gs_request);
            check("partition gs_urgent", dut.gs_urgent);
            check("partition gs_command_ready", dut.gs_command_ready);
            check("partition gs_read_valid", dut.gs_read_valid);
            check("partition bist_fail", dut.partition_bist_fail);
            check("partition idle", dut.partition_idle);
            check("partition init_busy", dut.partition_init_busy);
            check("partition scan_out", {dut.u_partition0.scan_out, dut.u_partition1.scan_out,
                                         dut.u_partition2.scan_out, dut.u_partition3.scan_out});
            check("partition snap_in_valid", dut.snap_in_valid);
            check("partition snap_in_abort", dut.snap_in_abort);
            check("partition snap_out_ready", dut.snap_out_ready);
            check("partition gs_command_valid", dut.gs_command_valid);
            check("partition gs_write_valid", dut.gs_write_valid);
            check("partition bist controls", {dut.bist_enable, dut.bist_men, dut.bist_wen, dut.bist_ren,
                                              dut.bist_clear, dut.init_request});
            for (p = 0; p < 4; p = p + 1) begin
                if (dut.snap_out_valid[p] === 1'b1) begin
                    check("partition snap_out_data", dut.snap_out_data[64 * p +: 64]);
                    check("partition snap_out_channel", dut.snap_out_channel[6 * p +: 6]);
                end
                if (dut.gs_request[p] === 1'b1)
                    check("partition gs_request_slot", dut.gs_request_slot[4 * p +: 4]);
                if (dut.gs_read_valid[p] === 1'b1)
                    check("partition gs_read_data", dut.gs_read_data[64 * p +: 64]);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_armed) begin
            check("ring_out_valid", ring_out_valid);
            if (ring_out_valid === 1'b1)
                check("ring_out_data", ring_out_data);
        end
    end

    // tdo moves on the falling edge of tck
    always @(posedge tck) begin
        if (tap_armed)
            check("tdo", tdo);
    end

    // resets, low for exactly the minimum of two cycles of the domain's own clock
    task automatic domain_edge(input integer domain);
        begin
            case (domain)
                CORE: @(posedge clk);
                RING: @(posedge ring_clk);
                default: @(posedge tck);
            endcase
        end
    endtask

    task automatic set_reset_pin(input integer domain, input value);
        begin
            case (domain)
                CORE: rst_n = value;
                RING: ring_rst_n = value;
                default: trst_n = value;
            endcase
        end
    endtask

    task automatic pulse_reset(input integer domain);
        begin
            domain_edge(domain);
            #1;
            set_reset_pin(domain, 1'b0);
            domain_edge(domain);
            case (domain)
                CORE: core_armed = 1'b1;
                RING: ring_armed = 1'b1;
                default: tap_armed = 1'b1;
            endcase
            domain_edge(domain);
            #1;
            set_reset_pin(domain, 1'b1);
        end
    endtask

    // input traffic
    integer beats_in = 0;
    integer beats_out = 0;
    reg     stop_input = 1'b0;
    reg     back_pressure = 1'b0;

    always @(posedge clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1)
            beats_out = beats_out + 1;
    end

    always @(negedge clk) begin
        if (back_pressure)
            out_ready = ($random & 3) != 0;
        else
            out_ready = 1'b1;
    end

    task automatic wait_in_ready;
        integer waited;
        begin
            waited = 0;
            while (in_ready !== 1'b1 && waited < DRAIN_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (in_ready !== 1'b1)
                fail("in_ready did not rise after reset");
        end
    endtask

    // one beat, held until accepted or until a core reset stops the burst
    task automatic send_beat(input [5:0] channel);
        integer waited;
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_channel = channel;
            in_data = {$random, $random};
            @(posedge clk);
            waited = 0;
            while (in_ready !== 1'b1 && !stop_input && waited < DRAIN_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (in_ready !== 1'b1 && !stop_input)
                fail("in_ready stayed low in the middle of a burst");
            else if (!stop_input)
                beats_in = beats_in + 1;
        end
    endtask

    task automatic send_snapshots(input [5:0] first_channel, input integer channels, input integer rounds);
        integer r;
        integer c;
        integer b;
        begin
            for (r = 0; r < rounds; r = r + 1)
                for (c = 0; c < channels; c = c + 1)
                    for (b = 0; b < 8; b = b + 1)
                        if (!stop_input)
                            send_beat(first_channel + c);
            @(negedge clk);
            in_valid = 1'b0;
            in_data = 64'bx;
            in_channel = 6'bx;
        end
    endtask

    task automatic drain;
        integer waited;
        begin
            waited = 0;
            while (beats_out < beats_in && waited < DRAIN_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (beats_out != beats_in)
                fail("not every input beat came out");
        end
    endtask

    // ring frames, with a monitor that collects the forwarded bytes
    reg [31:0] ring_frame_out = 32'd0;
    integer    ring_bytes_out = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            ring_frame_out = {ring_frame_out[23:0], ring_out_data};
            ring_bytes_out = ring_bytes_out + 1;
        end
    end

    task automatic ring_frame(input [31:0] frame, output [31:0] returned);
        integer i;
        begin
            ring_bytes_out = 0;
            for (i = 0; i < 4; i = i + 1) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = frame[31 - 8 * i -: 8];
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'bx;
            i = 0;
            while (ring_bytes_out < 4 && i < 20) begin
                @(negedge ring_clk);
                i = i + 1;
            end
            if (ring_bytes_out != 4)
                fail("ring frame was not forwarded");
            returned = ring_frame_out;
        end
    endtask

    // IDCODE out of Test-Logic-Reset, back to Run-Test/Idle
    task automatic tap_step(input tms_value, output tdo_value);
        begin
            @(negedge tck);
            tms = tms_value;
            @(posedge tck);
            tdo_value = tdo;
        end
    endtask

    task automatic tap_idcode(output [31:0] value);
        integer i;
        reg     bit_out;
        begin
            for (i = 0; i < 5; i = i + 1)
                tap_step(1'b1, bit_out);
            tap_step(1'b0, bit_out);
            tap_step(1'b1, bit_out);
            tap_step(1'b0, bit_out);
            tap_step(1'b0, bit_out);
            for (i = 0; i < 32; i = i + 1) begin
                tap_step(i == 31, bit_out);
                value[i] = bit_out;
            end
            tap_step(1'b1, bit_out);
            tap_step(1'b0, bit_out);
        end
    endtask

    // sequence
    reg [31:0] returned;

    initial begin
        #(RUN_LIMIT_NS);
        fail("run did not end within its time limit");
        $finish;
    end

    initial begin
        // power-up with every flop unknown, then the three resets overlapping
        #40;
        fork
            pulse_reset(CORE);
            pulse_reset(RING);
            pulse_reset(TAP);
        join

        // idle inputs
        repeat (IDLE_CYCLES)
            @(posedge clk);
        wait_in_ready;

        tap_idcode(returned);
        if (returned !== IDCODE_VALUE)
            fail("IDCODE read back wrong");

        // the shortest interval sends channels 56 to 63 through the Gram-Schmidt unit within two snapshots
        ring_frame({1'b1, NODE_ADDRESS, REG_INTERVAL, 16'd16}, returned);
        ring_frame({1'b0, NODE_ADDRESS, REG_INTERVAL, 16'd0}, returned);
        if (returned[15:0] !== 16'd16)
            fail("INTERVAL read back wrong");

        // traffic burst with back-pressure
        back_pressure = 1'b1;
        send_snapshots(6'd56, 8, 2);
        send_snapshots(6'd0, 8, 1);
        drain;
        back_pressure = 1'b0;

        // each reset alone
        pulse_reset(RING);
        repeat (200)
            @(posedge clk);
        wait_in_ready;
        pulse_reset(TAP);
        tap_idcode(returned);
        if (returned !== IDCODE_VALUE)
            fail("IDCODE read back wrong after trst_n");

        // core reset in the middle of a burst, after which the source restarts at a snapshot boundary
        beats_in = 0;
        beats_out = 0;
        fork
            send_snapshots(6'd8, 8, 1);
            begin
                wait (beats_in == 36);
                pulse_reset(CORE);
            end
            begin
                wait (beats_in == 36);
                @(negedge rst_n);
                stop_input = 1'b1;
            end
        join
        stop_input = 1'b0;
        wait_in_ready;
        beats_in = 0;
        beats_out = 0;
        send_snapshots(6'd16, 8, 1);
        drain;
        repeat (200)
            @(posedge clk);

        if (failures == 0)
            $display("PASS luxor_snp_xcheck: no unknown control output in %0d clk cycles after reset, %0d beats out of the last burst",
                     checked_cycles, beats_out);
        else
            $display("FAIL luxor_snp_xcheck: run stopped after the first failing sample");
        $finish;
    end

endmodule
