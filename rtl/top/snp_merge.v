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

    // Order FIFO, a shift register with its head in entry 0
    reg [1:0] order [0:15];
    reg [4:0] order_count;
    reg [2:0] residual_count;

    wire [3:0] take_select = snap_out_valid & snap_out_ready;
    wire       take = |take_select;

    // Every next state is prepared from registers for both outcomes of take, and the cones are
    // kept a few gates deep. The partition's snap_out_valid arrives late across the spine, and
    // synthesis does not know it, so it would otherwise place take deep in a long cone.
    wire       last_beat = (residual_count == 3'd7);
    wire       order_pop = take & last_beat;
    wire [4:0] count_after_push = order_count + {4'd0, order_push};
    wire [4:0] count_after_pop = count_after_push - 5'd1;
    wire [1:0] head_kept = (order_count == 5'd0) ? order_partition : order[0];
    wire [1:0] head_after_pop = (order_count == 5'd1) ? order_partition : order[1];
    wire       filled_kept = (count_after_push != 5'd0);
    wire       filled_after_pop = (count_after_push != 5'd1);

    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 16; e = e + 1) begin
            if (order_pop) begin
                if (order_push && order_count == e[4:0] + 5'd1) begin
                    order[e] <= order_partition;
                end else if (e < 15) begin
                    order[e] <= order[e + 1];
                end
            end else if (order_push && order_count == e[4:0]) begin
                order[e] <= order_partition;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_count <= 5'd0;
            residual_count <= 3'd0;
        end else begin
            order_count <= order_pop ? count_after_pop : count_after_push;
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
    wire       room_kept = (buffer_count <= 2'd1);
    wire       room_after_take = (buffer_count == 2'd0);
    wire [3:0] ready_kept = (room_kept && filled_kept) ? (4'd1 << head_kept) : 4'd0;
    wire [3:0] ready_after_take = (room_after_take && filled_kept) ? (4'd1 << head_kept) : 4'd0;
    wire [3:0] ready_after_pop = (room_after_take && filled_after_pop) ? (4'd1 << head_after_pop) : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_out_ready <= 4'd0;
        end else begin
            snap_out_ready <= !take ? ready_kept : last_beat ? ready_after_pop : ready_after_take;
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
