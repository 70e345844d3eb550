// Memory BIST controller.
// A request from the ring or the TAP first holds the input at a snapshot boundary and waits
// until the partitions, the Gram-Schmidt unit and the merge are empty, or until nothing has
// moved for STANDSTILL cycles, when only compute and swaps need to be over. We then run March C-
// with back-to-back reads, {up/down(w0); up(r0,r0,w1); up(r1,r1,w0); down(r0,r0,w1);
// down(r1,r1,w0); up/down(r0,r0)}, on every macro at once, and reinitialize the partitions.
module snp_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_start,
    input  wire        tap_start_request,
    output wire        tap_start_acknowledge,
    input  wire        input_quiet,
    input  wire        partitions_idle,
    input  wire        gram_schmidt_idle,
    input  wire        merge_empty,
    input  wire        traffic,
    input  wire        init_busy,
    input  wire        memory_fail,
    output wire        hold,
    output wire        abandon,
    output reg         init_request,
    output reg         bist_enable,
    output reg         bist_men,
    output reg         bist_men_low,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [7:0]  bist_address,
    output reg         bist_pattern,
    output reg         bist_clear,
    output reg         busy,
    output reg         done,
    output reg         fail,
    output reg  [15:0] cycles
);

    localparam IDLE = 3'd0;
    localparam DRAIN = 3'd1;
    localparam ENTER = 3'd2;
    localparam RUN = 3'd3;
    localparam LEAVE = 3'd4;
    localparam REINIT = 3'd5;

    // Every snapshot in a partition ends its compute within 272 cycles of its first beat, swaps
    // aside, so after 512 cycles without a beat moving and with the Gram-Schmidt unit idle only
    // residuals that cannot leave and an open snapshot that gets no beat are left.
    localparam STANDSTILL = 10'd512;

    // Start from the TAP
    wire tap_start;

    snp_held_receiver #(
        .RESET_ACKNOWLEDGE (1)
    ) u_tap_start_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (tap_start_request),
        .capture     (tap_start),
        .acknowledge (tap_start_acknowledge)
    );

    reg [2:0] state;
    reg [3:0] wait_count;
    reg [2:0] element;
    reg [1:0] operation;
    reg [7:0] address;

    // March element decode
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire [1:0] last_operation = (element == 3'd0) ? 2'd0 : (element == 3'd5) ? 2'd1 : 2'd2;
    wire       write_operation = (element == 3'd0) | (operation == 2'd2);
    wire       write_value = (element == 3'd1) | (element == 3'd3);
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       element_end = descending ? (address == 8'd0) : (address == 8'd255);
    wire       operation_end = (operation == last_operation);
    wire       run_end = (element == 3'd5) & element_end & operation_end;
    wire       next_descending = (element == 3'd2) | (element == 3'd3);

    wire start = ring_start | tap_start;

    // Standstill during the drain
    reg  [9:0] still_count;

    wire still = ~traffic & gram_schmidt_idle & ~init_busy;
    wire settled = (still_count == STANDSTILL);
    wire empty = partitions_idle & merge_empty;
    wire drained = input_quiet & gram_schmidt_idle & ~init_busy & (empty | settled);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            still_count <= 10'd0;
        end else if (state != DRAIN || !still) begin
            still_count <= 10'd0;
        end else if (!settled) begin
            still_count <= still_count + 10'd1;
        end
    end

    // Abandon stays up to the end of the drain, so that a beat taken just before in_ready fell
    // cannot open the input again. The distributor lowers in_ready at once and ends the open
    // snapshot two cycles later, when no beat can still arrive, so it is quiet at STANDSTILL.
    reg abandoned;

    assign abandon = (state == DRAIN) & (abandoned | (still_count >= STANDSTILL - 10'd3));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else begin
            abandoned <= abandon;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 4'd0;
            element <= 3'd0;
            operation <= 2'd0;
            address <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    wait_count <= 4'd0;
                    if (drained) begin
                        state <= ENTER;
                    end
                end
                ENTER: begin
                    element <= 3'd0;
                    operation <= 2'd0;
                    address <= 8'd0;
                    state <= RUN;
                end
                RUN: begin
                    if (run_end) begin
                        state <= LEAVE;
                    end else if (!operation_end) begin
                        operation <= operation + 2'd1;
                    end else if (!element_end) begin
                        operation <= 2'd0;
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end else begin
                        operation <= 2'd0;
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                    end
                end
                LEAVE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'd15) begin
                        state <= REINIT;
                    end
                end
                REINIT: begin
                    wait_count <= (wait_count == 4'd15) ? wait_count : wait_count + 4'd1;
                    if (wait_count == 4'd15 && !init_busy && gram_schmidt_idle) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign hold = (state != IDLE);

    // Macro port outputs. bist_enable rises one cycle before the first access and falls eleven
    // cycles after the last one, so the memory enables are low around every change of A_BIST_EN
    // even behind the partitions' port registers. The fail flags are sampled just before.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_men <= 1'b0;
            bist_men_low <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_address <= 8'd0;
            bist_pattern <= 1'b0;
            bist_clear <= 1'b0;
            init_request <= 1'b0;
        end else begin
            bist_clear <= (state == ENTER);
            init_request <= (state == LEAVE) & (wait_count == 4'd15);
            if (state == ENTER) begin
                bist_enable <= 1'b1;
            end else if (state == LEAVE && wait_count == 4'd10) begin
                bist_enable <= 1'b0;
            end
            if (state == RUN) begin
                bist_men <= 1'b1;
                bist_men_low <= (address[7:6] == 2'd0);
                bist_wen <= write_operation;
                bist_ren <= ~write_operation;
                bist_address <= address;
                bist_pattern <= write_operation ? write_value : read_value;
            end else begin
                bist_men <= 1'b0;
                bist_men_low <= 1'b0;
                bist_wen <= 1'b0;
                bist_ren <= 1'b0;
            end
        end
    end

    // Result and cycle count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            cycles <= 16'd0;
        end else begin
            if (state == IDLE && start) begin
                busy <= 1'b1;
                done <= 1'b0;
                fail <= 1'b0;
                cycles <= 16'd1;
            end else if (state == REINIT && wait_count == 4'd15 && !init_busy && gram_schmidt_idle) begin
                busy <= 1'b0;
                done <= 1'b1;
            end else if (busy && cycles != 16'hFFFF) begin
                cycles <= cycles + 16'd1;
            end
            if (state == LEAVE && wait_count == 4'd9) begin
                fail <= memory_fail;
            end
        end
    end

endmodule
