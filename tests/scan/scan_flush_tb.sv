// Scan flush of a level's netlist through every chain, one clock at a time
`timescale 1ns/10ps
module scan_flush_tb;

    parameter CHAINS = 4;
    parameter CLOCKS = 1;
    localparam MAX_CYCLES = 65536;
    localparam MARKER = 32'hB38F0F5D;
    localparam PERIOD = 40.0;

    reg [CLOCKS-1:0] clocks;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    scan_flush_dut dut (
        .clocks(clocks),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer clock_of [0:CHAINS-1];
    integer length_of [0:CHAINS-1];
    integer parity_of [0:CHAINS-1];
    string clock_name [0:CHAINS-1];
    string place_name [0:CHAINS-1];

    reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];

    integer failures;
    integer passes;

    // Pattern bits
    function automatic [31:0] xorshift(input [31:0] state);
        reg [31:0] next;
        begin
            next = state ^ (state << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    // Report columns
    function automatic string pad(input string text, input integer width);
        string padded;
        begin
            padded = text;
            while (padded.len() < width) begin
                padded = {padded, " "};
            end
            pad = padded;
        end
    endfunction

    function automatic string row(input integer i);
        begin
            row = {pad($sformatf("chain %0d", i), 10), pad(place_name[i], 34), pad(clock_name[i], 10),
                pad($sformatf("%0d", length_of[i]), 7)};
        end
    endfunction

    // Chain table
    task automatic read_chains;
        string path;
        integer file;
        integer index;
        integer clock_number;
        integer length;
        integer parity;
        string clock_text;
        string place_text;
        integer fields;
        integer count;
        begin
            if (!$value$plusargs("chains=%s", path)) begin
                $display("FAIL scan_flush_tb: no +chains= table");
                $finish;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("FAIL scan_flush_tb: cannot read %0s", path);
                $finish;
            end
            count = 0;
            while (!$feof(file)) begin
                fields = $fscanf(file, "%d %d %d %d %s %s\n", index, clock_number, length, parity, clock_text, place_text);
                if (fields == 6 && index >= 0 && index < CHAINS && clock_number < CLOCKS) begin
                    clock_of[index] = clock_number;
                    length_of[index] = length;
                    parity_of[index] = parity;
                    clock_name[index] = clock_text;
                    place_name[index] = place_text;
                    count = count + 1;
                end
            end
            $fclose(file);
            if (count != CHAINS) begin
                $display("FAIL scan_flush_tb: %0d of %0d chains in %0s", count, CHAINS, path);
                $finish;
            end
        end
    endtask

    // Shift one clock's chains: zeros to flush, the chain's own marker, a
    // random pattern longer than the longest chain, then zeros to drain it
    task automatic shift_clock(input integer clock_number);
        integer span;
        integer flush;
        integer total;
        integer i;
        integer t;
        integer d;
        integer length;
        integer errors;
        integer first_error;
        integer measured;
        reg [31:0] state [0:CHAINS-1];
        reg [31:0] window;
        reg [31:0] marker;
        reg [CHAINS-1:0] bits;
        string result;
        begin
            span = 64;
            for (i = 0; i < CHAINS; i = i + 1) begin
                if (clock_of[i] == clock_number && length_of[i] > span) begin
                    span = length_of[i];
                end
            end
            span = span + 64;
            flush = span;
            total = flush + 32 + span + span;
            if (total > MAX_CYCLES) begin
                $display("FAIL scan_flush_tb: %0d cycles exceed the testbench's %0d", total, MAX_CYCLES);
                failures = failures + 1;
                return;
            end

            for (i = 0; i < CHAINS; i = i + 1) begin
                state[i] = 32'h9E3779B9 * (i + 1) + clock_number;
            end
            for (t = 0; t < total; t = t + 1) begin
                for (i = 0; i < CHAINS; i = i + 1) begin
                    if (t < flush || t >= flush + 32 + span) begin
                        bits[i] = 1'b0;
                    end else if (t < flush + 32) begin
                        marker = MARKER ^ (i << 8);
                        bits[i] = marker[31 - (t - flush)];
                    end else begin
                        state[i] = xorshift(state[i]);
                        bits[i] = state[i][31];
                    end
                end
                stimulus[t] = bits;
            end

            // Shift
            clocks = '0;
            for (t = 0; t < total; t = t + 1) begin
                scan_in = stimulus[t];
                #(PERIOD / 4);
                observed[t] = scan_out;
                #(PERIOD / 4);
                clocks[clock_number] = 1'b1;
                #(PERIOD / 2);
                clocks[clock_number] = 1'b0;
            end

            // Compare at the traced length, and find the marker
            for (i = 0; i < CHAINS; i = i + 1) begin
                if (clock_of[i] != clock_number) continue;
                length = length_of[i];
                errors = 0;
                first_error = -1;
                if (length > 0) begin
                    for (t = flush + length; t < flush + length + 32 + span; t = t + 1) begin
                        if (observed[t][i] !== (stimulus[t - length][i] ^ parity_of[i][0])) begin
                            errors = errors + 1;
                            if (first_error < 0) begin
                                first_error = t - flush - length;
                            end
                        end
                    end
                end
                measured = -1;
                for (d = 0; d + flush + 32 <= total && measured < 0; d = d + 1) begin
                    for (t = 0; t < 32; t = t + 1) begin
                        window[31 - t] = observed[flush + d + t][i] ^ parity_of[i][0];
                    end
                    if (window === (MARKER ^ (i << 8))) begin
                        measured = d;
                    end
                end

                if (length > 0 && errors == 0 && measured == length) begin
                    passes = passes + 1;
                    $display("%s PASS", row(i));
                end else begin
                    failures = failures + 1;
                    if (measured < 0) begin
                        result = "marker never seen";
                    end else begin
                        result = $sformatf("marker after %0d cycles", measured);
                    end
                    if (length > 0) begin
                        result = $sformatf("%s, %0d of %0d bits wrong from bit %0d", result, errors, 32 + span, first_error);
                    end else begin
                        result = {result, ", no traced length"};
                    end
                    $display("%s FAIL (%s)", row(i), result);
                end
            end
        end
    endtask

    integer clock_number;

    initial begin
        clocks = '0;
        scan_in = '0;
        failures = 0;
        passes = 0;
        read_chains;
        $display("%s result", {pad("chain", 10), pad("through", 34), pad("clock", 10), pad("flops", 7)});
        for (clock_number = 0; clock_number < CLOCKS; clock_number = clock_number + 1) begin
            shift_clock(clock_number);
        end
        if (failures == 0 && passes == CHAINS) begin
            $display("PASS scan_flush_tb: %0d chains shifted", CHAINS);
        end else begin
            $display("FAIL scan_flush_tb: %0d of %0d chains failed", CHAINS - passes, CHAINS);
        end
        $finish;
    end

endmodule
