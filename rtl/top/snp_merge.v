// Output merge.
// The order FIFO holds the partition of every complete input snapshot, and we take residual
// beats only from the partition at its head, eight per snapshot, so snapshots leave in input
// order. Beats pass through a three-entry buffer into the output register at the east pins.
// out_ready reaches only that register's load enable and the buffer's read side.
module snp_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         order_push,
    input  wire [1:0]   order_partition,
    output wire         order_room,
    output wire         empty,
    input  wire [3:0]   snap_out_valid,
    output reg  [3:0]   snap_out_ready,
    input  wire [255:0] snap_out_data,
    input  wire [23:0]  snap_out_channel,
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg  [5:0]   out_channel
);

    // Order FIFO
    reg [1:0] order [0:15];
    reg [3:0] order_write;
    reg [3:0] order_read;
    reg [4:0] order_count;
    reg [2:0] residual_count;

    wire [3:0] take_select = snap_out_valid & snap_out_ready;
    wire       take = |take_select;
    wire       order_pop = take & (residual_count == 3'd7);
    wire [4:0] order_count_next = order_count + {4'd0, order_push} - {4'd0, order_pop};
    wire [4:0] order_remaining = order_count - {4'd0, order_pop};
    wire [3:0] order_read_next = order_read + {3'd0, order_pop};
    wire [1:0] head_next = (order_remaining == 5'd0) ? order_partition : order[order_read_next];

    always @(posedge clk) begin
        if (order_push) begin
            order[order_write] <= order_partition;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write <= 4'd0;
            order_read <= 4'd0;
            order_count <= 5'd0;
            residual_count <= 3'd0;
        end else begin
            order_count <= order_count_next;
            order_read <= order_read_next;
            if (order_push) begin
                order_write <= order_write + 4'd1;
            end
            if (take) begin
                residual_count <= residual_count + 3'd1;
            end
        end
    end

    assign order_room = (order_count <= 5'd12);
    assign empty = (order_count == 5'd0);

    // Beat of the partition that has snap_out_ready
    reg [69:0] offered_beat;
    integer p;

    always @(*) begin
        offered_beat = 70'd0;
        for (p = 0; p < 4; p = p + 1) begin
            if (snap_out_ready[p]) begin
                offered_beat = offered_beat | {snap_out_channel[6*p +: 6], snap_out_data[64*p +: 64]};
            end
        end
    end

    // Beat buffer
    reg [69:0] buffer [0:2];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [1:0]  buffer_count;

    wire output_load = out_ready | ~out_valid;
    wire buffer_pop = output_load & (buffer_count != 2'd0);

    // The free entry at the write pointer loads every cycle, and only the pointer waits for
    // snap_out_valid, which keeps the partition's valid off the 70 data enables.
    always @(posedge clk) begin
        if (buffer_count != 2'd3) begin
            buffer[write_pointer] <= offered_beat;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= buffer_count + {1'b0, take} - {1'b0, buffer_pop};
            if (take) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (buffer_pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
        end
    end

    // snap_out_ready leaves a register. We count the buffer as if nothing leaves at this edge,
    // so out_ready stays out of its cone, and three entries still give one beat per cycle.
    wire buffer_room = ({1'b0, buffer_count} + {2'd0, take}) <= 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_out_ready <= 4'd0;
        end else if (buffer_room && order_count_next != 5'd0) begin
            snap_out_ready <= 4'd1 << head_next;
        end else begin
            snap_out_ready <= 4'd0;
        end
    end

    // Output register at the east pins
    wire [69:0] buffer_head = buffer[read_pointer];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (output_load) begin
            out_valid <= (buffer_count != 2'd0);
        end
    end

    always @(posedge clk) begin
        if (buffer_pop) begin
            out_data <= buffer_head[63:0];
            out_channel <= buffer_head[69:64];
        end
    end

endmodule
