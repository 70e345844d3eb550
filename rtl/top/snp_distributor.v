// Snapshot distributor.
// Beats are registered at the pins, checked against the open snapshot's tag and counted, then
// queued in a three-entry buffer that absorbs the beats still in flight when the registered
// in_ready falls. Each snapshot goes to partition channel % 4. A tag change ends the open
// snapshot short. Under hold we finish the open snapshot at the pins, then stop and drain.
// Under abandon, which BIST entry raises when nothing has moved for a long time, we stop at
// once and end the open snapshot short. Its tag and beat count stay, so the beats of it that
// arrive after the run are dropped and the framing of the input is kept.
module snp_distributor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [63:0] in_data,
    input  wire [5:0]  in_channel,
    input  wire        hold,
    input  wire        abandon,
    output wire        quiet,
    output wire        drained,
    output wire        moving,
    output reg  [3:0]  snap_in_valid,
    input  wire [3:0]  snap_in_ready,
    output reg  [63:0] snap_in_data,
    output reg  [5:0]  snap_in_channel,
    output reg  [3:0]  snap_in_abort,
    output wire        order_push,
    output wire [1:0]  order_partition,
    input  wire        order_room,
    output reg  [15:0] short_count
);

    // Pin registers
    reg        pin_valid;
    reg        pin_ready;
    reg [63:0] pin_data;
    reg [5:0]  pin_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= in_valid;
            pin_ready <= in_ready;
        end
    end

    always @(posedge clk) begin
        pin_data <= in_data;
        pin_channel <= in_channel;
    end

    wire beat = pin_valid & pin_ready;

    // Tag check and beat count
    reg [2:0] beat_count;
    reg [5:0] open_channel;
    reg       discard;

    wire       tag_change = (beat_count != 3'd0) & (pin_channel != open_channel);
    wire       snapshot_start = (beat_count == 3'd0) | tag_change;
    wire       last_beat = ~tag_change & (beat_count == 3'd7);
    wire       end_open;
    wire [2:0] beat_count_next = ~beat ? beat_count : tag_change ? 3'd1 : beat_count + 3'd1;

    // A snapshot that abandon ended stays open as discarded until its eighth beat or a beat
    // with another tag, and none of its beats goes on.
    wire       kept_beat = beat & (~discard | tag_change);
    wire       discard_next = end_open | (discard & ~(beat & (tag_change | last_beat)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 3'd0;
            open_channel <= 6'd0;
            discard <= 1'b0;
        end else begin
            beat_count <= beat_count_next;
            if (beat && snapshot_start) begin
                open_channel <= pin_channel;
            end
            discard <= discard_next;
        end
    end

    assign order_push = kept_beat & last_beat;
    assign order_partition = pin_channel[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            short_count <= 16'd0;
        end else if (((beat && tag_change && !discard) || end_open) && short_count != 16'hFFFF) begin
            short_count <= short_count + 16'd1;
        end
    end

    // Beat buffer: {abort, aborted partition, channel, data}
    reg [72:0] buffer [0:2];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [1:0]  buffer_count;

    wire [72:0] buffer_head = buffer[read_pointer];
    wire        launch_accept = |(snap_in_valid & snap_in_ready);
    wire        launch_free = ~(|snap_in_valid) | launch_accept;
    wire        launch_held;
    wire        launch_load = (buffer_count != 2'd0) & launch_free & ~end_open & ~launch_held;
    wire [1:0]  buffer_count_next = end_open ? 2'd0 : buffer_count + {1'b0, kept_beat} - {1'b0, launch_load};

    // A beat that arrives under abandon was taken before in_ready fell. It is not counted as
    // movement, since it is either cut with the open snapshot or completes it, and then its
    // hand-over to the partition moves.
    assign moving = (beat & ~abandon) | launch_accept;

    // Abandon ends the open snapshot once no beat can still arrive, in a cycle in which no beat
    // leaves. Its newest beats can still wait here for a partition that has taken none of
    // them, and we drop them. The partition gets an abort only if some beat has reached it.
    // A dropped entry that ended an earlier snapshot short passes its abort on too.
    wire [2:0]  held_beats = {1'b0, buffer_count} + {2'd0, |snap_in_valid};
    wire        open_delivered = (beat_count > held_beats);

    // Under abandon the beats of the open snapshot stay here, unless one still on its way
    // completes it, so that a snapshot about to be cut starts no hand-over. Beats of an
    // earlier snapshot ahead of them go on.
    assign launch_held = abandon & ~discard & (beat_count != 3'd0) & ({1'b0, buffer_count} <= beat_count);

    assign end_open = abandon & ~pin_ready & ~launch_accept & (beat_count != 3'd0) & ~discard;

    always @(posedge clk) begin
        if (kept_beat) begin
            buffer[write_pointer] <= {tag_change & ~discard, open_channel[1:0], pin_channel, pin_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= buffer_count_next;
            if (end_open) begin
                read_pointer <= write_pointer;
            end else if (launch_load) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            if (kept_beat) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
        end
    end

    // Launch register towards the partitions
    wire [3:0] head_partition = 4'd1 << buffer_head[65:64];
    wire [3:0] abort_partition = 4'd1 << buffer_head[71:70];
    wire [3:0] open_partition = 4'd1 << open_channel[1:0];

    // Aborts carried by the entries that end_open drops
    reg [3:0] dropped_aborts;
    reg [1:0] distance;
    integer   slot;

    always @(*) begin
        dropped_aborts = 4'd0;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            distance = (slot >= read_pointer) ? slot - read_pointer : slot + 3 - read_pointer;
            if (distance < buffer_count && buffer[slot][72]) begin
                dropped_aborts = dropped_aborts | (4'd1 << buffer[slot][71:70]);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_in_valid <= 4'd0;
            snap_in_abort <= 4'd0;
        end else begin
            if (launch_load) begin
                snap_in_valid <= head_partition;
            end else if (launch_accept || end_open) begin
                snap_in_valid <= 4'd0;
            end
            if (end_open) begin
                snap_in_abort <= (open_delivered ? open_partition : 4'd0) | dropped_aborts;
            end else if (launch_load && buffer_head[72]) begin
                snap_in_abort <= abort_partition;
            end else begin
                snap_in_abort <= 4'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (launch_load) begin
            snap_in_data <= buffer_head[63:0];
            snap_in_channel <= buffer_head[69:64];
        end
    end

    // in_ready: a beat taken at the next edge reaches the buffer one edge later, so the
    // buffer must hold what is in it, the beat already on its way and one more.
    wire snapshot_open = (beat_count_next != 3'd0);
    wire last_beat_possible = (beat_count_next == 3'd7) & in_ready;
    wire space = ({1'b0, buffer_count_next} + {2'd0, in_ready}) <= 3'd2;
    wire finish_open = snapshot_open & ~discard_next & ~last_beat_possible;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= space & order_room & (~hold | finish_open) & ~abandon;
        end
    end

    // drained leaves out hold, for users that raise hold themselves
    assign drained = ~in_ready & ~beat & ((beat_count == 3'd0) | discard) & (buffer_count == 2'd0)
                   & ~(|snap_in_valid);
    assign quiet = hold & drained;

endmodule
