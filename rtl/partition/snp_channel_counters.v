// Re-orthonormalization counters and away flags of the partition's 16 channels.
// A channel's counter loads its stagger (channel * interval / 64, formed when the snapshot is
// loaded) on its first snapshot after initialization or after a change of the interval value, and
// counts enabled snapshots. When it reaches the interval the channel is marked away until the
// Gram-Schmidt unit has stored its basis back.
module snp_channel_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        count,
    input  wire [5:0]  count_channel,
    input  wire [10:0] count_interval,
    input  wire [10:0] count_stagger,
    input  wire        count_restart,
    input  wire        restart,
    input  wire        fetch,
    input  wire [3:0]  fetch_slot,
    input  wire        store_done,
    input  wire [3:0]  store_slot,
    output reg  [15:0] away,
    output reg  [15:0] fetched
);

    reg  [9:0]  counter [0:15];
    reg  [15:0] stale;

    wire [3:0]  slot = count_channel[5:2];
    wire [10:0] current = (stale[slot] || count_restart) ? count_stagger : {1'b0, counter[slot]};
    wire [10:0] incremented = current + 11'd1;
    wire [10:0] last_count = count_interval - 11'd1;
    wire        due = (current == last_count);

    integer     i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale <= 16'hFFFF;
            away <= 16'd0;
            fetched <= 16'd0;
            for (i = 0; i < 16; i = i + 1)
                counter[i] <= 10'd0;
        end else if (clear) begin
            stale <= 16'hFFFF;
            away <= 16'd0;
            fetched <= 16'd0;
        end else begin
            if (restart)
                stale <= 16'hFFFF;
            if (count) begin
                if (count_restart)
                    stale <= 16'hFFFF & ~(16'd1 << slot);
                else
                    stale[slot] <= 1'b0;
                counter[slot] <= due ? 10'd0 : incremented[9:0];
                if (due)
                    away[slot] <= 1'b1;
            end
            if (fetch)
                fetched[fetch_slot] <= 1'b1;
            if (store_done) begin
                away[store_slot] <= 1'b0;
                fetched[store_slot] <= 1'b0;
            end
        end
    end

endmodule
