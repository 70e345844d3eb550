// Core half of the ring crossings.
// A configuration word from the ring node is taken into a staged set as soon as it arrives,
// and copied to the set that the partitions see only while the distributor is quiet, so every
// snapshot runs with the configuration in force when its first beat was accepted. Status goes
// back to the ring node and to the TAP as held words, refreshed continuously.
module snp_core_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_request,
    input  wire [91:0] config_data,
    output wire        config_acknowledge,
    output wire        status_request,
    output wire [52:0] status_data,
    input  wire        status_acknowledge,
    output wire        tap_status_request,
    output wire [18:0] tap_status_data,
    input  wire        tap_status_acknowledge,
    input  wire        ring_configured,
    output reg         core_configured,
    input  wire        input_drained,
    input  wire        initializing,
    input  wire [15:0] short_count,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [15:0] bist_cycles,
    output reg  [15:0] cfg_beta,
    output reg  [10:0] cfg_interval,
    output reg  [63:0] cfg_enable,
    output reg         ring_bist_start,
    output wire        input_hold
);

    localparam BETA_RESET = 16'hFD71;
    localparam INTERVAL_RESET = 11'd1024;

    // Configuration from the ring
    wire config_capture;

    snp_held_receiver u_config_receiver (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (config_request),
        .capture     (config_capture),
        .acknowledge (config_acknowledge)
    );

    wire ring_link;

    snp_sync u_ring_configured_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_configured),
        .q     (ring_link)
    );

    reg [15:0] staged_beta;
    reg [10:0] staged_interval;
    reg [63:0] staged_enable;
    reg        apply_pending;
    reg [15:0] applied_count;

    // A pending word holds the distributor itself (input_hold below), so its
    // quiet reduces to drained here. Taking drained, without the hold term,
    // keeps the partitions' init_busy, which also raises the hold, out of
    // the apply enable: through the hold it reached applied_count and the
    // active set 5.1 ns after the partition's clock-to-output, and missed
    // setup at the top (top run 51).
    wire apply = apply_pending & input_drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_beta <= BETA_RESET;
            staged_interval <= INTERVAL_RESET;
            staged_enable <= {64{1'b1}};
            core_configured <= 1'b0;
            ring_bist_start <= 1'b0;
        end else begin
            ring_bist_start <= config_capture & config_data[91];
            if (config_capture) begin
                staged_beta <= config_data[15:0];
                staged_interval <= config_data[26:16];
                staged_enable <= config_data[90:27];
                core_configured <= 1'b1;
            end
        end
    end

    // Staged to active only while no snapshot is open in the distributor
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_beta <= BETA_RESET;
            cfg_interval <= INTERVAL_RESET;
            cfg_enable <= {64{1'b1}};
            apply_pending <= 1'b0;
            applied_count <= 16'd0;
        end else begin
            if (apply) begin
                cfg_beta <= staged_beta;
                cfg_interval <= staged_interval;
                cfg_enable <= staged_enable;
                applied_count <= applied_count + 16'd1;
            end
            if (config_capture) begin
                apply_pending <= 1'b1;
            end else if (apply) begin
                apply_pending <= 1'b0;
            end
        end
    end

    assign input_hold = ~core_configured | apply_pending | ~ring_link | initializing;

    // Status to the ring node
    wire core_starting = initializing | ~core_configured;

    snp_held_sender #(
        .WIDTH (53)
    ) u_status_sender (
        .clk         (clk),
        .rst_n       (rst_n),
        .send        (1'b1),
        .data        ({apply_pending, core_starting, bist_fail, bist_done, bist_busy, bist_cycles, short_count, applied_count}),
        .idle        (),
        .done        (),
        .loading     (),
        .request     (status_request),
        .held_data   (status_data),
        .acknowledge (status_acknowledge)
    );

    // Status to the TAP
    snp_held_sender #(
        .WIDTH (19)
    ) u_tap_status_sender (
        .clk         (clk),
        .rst_n       (rst_n),
        .send        (1'b1),
        .data        ({bist_fail, bist_done, bist_busy, bist_cycles}),
        .idle        (),
        .done        (),
        .loading     (),
        .request     (tap_status_request),
        .held_data   (tap_status_data),
        .acknowledge (tap_status_acknowledge)
    );

endmodule
