// Luxor-SNP interference nulling processor, top level.
// Four partitions each own every fourth channel. The distributor and merge around them keep
// snapshots in input order, the Gram-Schmidt unit swaps bases between snapshots, and the ring
// node, TAP and memory BIST controller run the configuration and test paths.
module luxor_snp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire [5:0]  in_channel,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire [5:0]  out_channel,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    input  wire        trst_n,
    output wire        tdo,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // Reset synchronizers
    wire core_rst_n;
    wire ring_core_rst_n;
    wire tap_rst_n;

    snp_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    snp_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    snp_reset_sync u_tap_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    assign scan_out = 20'd0;

    // Partition buses
    wire [3:0]   snap_in_valid;
    wire [3:0]   snap_in_ready;
    wire [63:0]  snap_in_data;
    wire [5:0]   snap_in_channel;
    wire [3:0]   snap_in_abort;
    wire [3:0]   snap_out_valid;
    wire [3:0]   snap_out_ready;
    wire [255:0] snap_out_data;
    wire [23:0]  snap_out_channel;

    wire [15:0]  cfg_beta;
    wire [10:0]  cfg_interval;
    wire [63:0]  cfg_enable;

    wire [3:0]   gs_request;
    wire [15:0]  gs_request_slot;
    wire [3:0]   gs_urgent;
    wire [3:0]   gs_command_valid;
    wire         gs_command_store;
    wire [3:0]   gs_command_slot;
    wire [3:0]   gs_command_ready;
    wire [3:0]   gs_read_valid;
    wire [255:0] gs_read_data;
    wire [3:0]   gs_write_valid;
    wire [63:0]  gs_write_data;

    wire         bist_enable;
    wire         bist_men;
    wire         bist_men_low;
    wire         bist_wen;
    wire         bist_ren;
    wire [7:0]   bist_address;
    wire         bist_pattern;
    wire         bist_clear;
    wire [3:0]   partition_bist_fail;
    wire         gram_schmidt_bist_fail;
    wire         init_request;
    wire [3:0]   partition_idle;
    wire [3:0]   partition_init_busy;
    wire         gram_schmidt_idle;

    // Channel enables by partition and slot (channel = 4 * slot + partition)
    wire [63:0] slot_enable;

    genvar p;
    genvar s;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_partition
            for (s = 0; s < 16; s = s + 1) begin : g_slot
                assign slot_enable[16 * p + s] = cfg_enable[4 * s + p];
            end
        end
    endgenerate

    // Partitions

    snp_partition u_partition0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (),
        .snap_in_valid    (snap_in_valid[0]),
        .snap_in_ready    (snap_in_ready[0]),
        .snap_in_data     (snap_in_data),
        .snap_in_channel  (snap_in_channel),
        .snap_in_abort    (snap_in_abort[0]),
        .snap_out_valid   (snap_out_valid[0]),
        .snap_out_ready   (snap_out_ready[0]),
        .snap_out_data    (snap_out_data[63:0]),
        .snap_out_channel (snap_out_channel[5:0]),
        .cfg_beta         (cfg_beta),
        .cfg_interval     (cfg_interval),
        .cfg_enable       (slot_enable[15:0]),
        .gs_request       (gs_request[0]),
        .gs_request_slot  (gs_request_slot[3:0]),
        .gs_urgent        (gs_urgent[0]),
        .gs_command_valid (gs_command_valid[0]),
        .gs_command_store (gs_command_store),
        .gs_command_slot  (gs_command_slot),
        .gs_command_ready (gs_command_ready[0]),
        .gs_read_valid    (gs_read_valid[0]),
        .gs_read_data     (gs_read_data[63:0]),
        .gs_write_valid   (gs_write_valid[0]),
        .gs_write_data    (gs_write_data),
        .bist_enable      (bist_enable),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_address     (bist_address),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .bist_fail        (partition_bist_fail[0]),
        .init_request     (init_request),
        .idle             (partition_idle[0]),
        .init_busy        (partition_init_busy[0])
    );

    snp_partition u_partition1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (),
        .snap_in_valid    (snap_in_valid[1]),
        .snap_in_ready    (snap_in_ready[1]),
        .snap_in_data     (snap_in_data),
        .snap_in_channel  (snap_in_channel),
        .snap_in_abort    (snap_in_abort[1]),
        .snap_out_valid   (snap_out_valid[1]),
        .snap_out_ready   (snap_out_ready[1]),
        .snap_out_data    (snap_out_data[127:64]),
        .snap_out_channel (snap_out_channel[11:6]),
        .cfg_beta         (cfg_beta),
        .cfg_interval     (cfg_interval),
        .cfg_enable       (slot_enable[31:16]),
        .gs_request       (gs_request[1]),
        .gs_request_slot  (gs_request_slot[7:4]),
        .gs_urgent        (gs_urgent[1]),
        .gs_command_valid (gs_command_valid[1]),
        .gs_command_store (gs_command_store),
        .gs_command_slot  (gs_command_slot),
        .gs_command_ready (gs_command_ready[1]),
        .gs_read_valid    (gs_read_valid[1]),
        .gs_read_data     (gs_read_data[127:64]),
        .gs_write_valid   (gs_write_valid[1]),
        .gs_write_data    (gs_write_data),
        .bist_enable      (bist_enable),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_address     (bist_address),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .bist_fail        (partition_bist_fail[1]),
        .init_request     (init_request),
        .idle             (partition_idle[1]),
        .init_busy        (partition_init_busy[1])
    );

    snp_partition u_partition2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (),
        .snap_in_valid    (snap_in_valid[2]),
        .snap_in_ready    (snap_in_ready[2]),
        .snap_in_data     (snap_in_data),
        .snap_in_channel  (snap_in_channel),
        .snap_in_abort    (snap_in_abort[2]),
        .snap_out_valid   (snap_out_valid[2]),
        .snap_out_ready   (snap_out_ready[2]),
        .snap_out_data    (snap_out_data[191:128]),
        .snap_out_channel (snap_out_channel[17:12]),
        .cfg_beta         (cfg_beta),
        .cfg_interval     (cfg_interval),
        .cfg_enable       (slot_enable[47:32]),
        .gs_request       (gs_request[2]),
        .gs_request_slot  (gs_request_slot[11:8]),
        .gs_urgent        (gs_urgent[2]),
        .gs_command_valid (gs_command_valid[2]),
        .gs_command_store (gs_command_store),
        .gs_command_slot  (gs_command_slot),
        .gs_command_ready (gs_command_ready[2]),
        .gs_read_valid    (gs_read_valid[2]),
        .gs_read_data     (gs_read_data[191:128]),
        .gs_write_valid   (gs_write_valid[2]),
        .gs_write_data    (gs_write_data),
        .bist_enable      (bist_enable),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_address     (bist_address),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .bist_fail        (partition_bist_fail[2]),
        .init_request     (init_request),
        .idle             (partition_idle[2]),
        .init_busy        (partition_init_busy[2])
    );

    snp_partition u_partition3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (),
        .snap_in_valid    (snap_in_valid[3]),
        .snap_in_ready    (snap_in_ready[3]),
        .snap_in_data     (snap_in_data),
        .snap_in_channel  (snap_in_channel),
        .snap_in_abort    (snap_in_abort[3]),
        .snap_out_valid   (snap_out_valid[3]),
        .snap_out_ready   (snap_out_ready[3]),
        .snap_out_data    (snap_out_data[255:192]),
        .snap_out_channel (snap_out_channel[23:18]),
        .cfg_beta         (cfg_beta),
        .cfg_interval     (cfg_interval),
        .cfg_enable       (slot_enable[63:48]),
        .gs_request       (gs_request[3]),
        .gs_request_slot  (gs_request_slot[15:12]),
        .gs_urgent        (gs_urgent[3]),
        .gs_command_valid (gs_command_valid[3]),
        .gs_command_store (gs_command_store),
        .gs_command_slot  (gs_command_slot),
        .gs_command_ready (gs_command_ready[3]),
        .gs_read_valid    (gs_read_valid[3]),
        .gs_read_data     (gs_read_data[255:192]),
        .gs_write_valid   (gs_write_valid[3]),
        .gs_write_data    (gs_write_data),
        .bist_enable      (bist_enable),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_address     (bist_address),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .bist_fail        (partition_bist_fail[3]),
        .init_request     (init_request),
        .idle             (partition_idle[3]),
        .init_busy        (partition_init_busy[3])
    );

    // Gram-Schmidt unit
    snp_gram_schmidt u_gram_schmidt (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .gs_request       (gs_request),
        .gs_request_slot  (gs_request_slot),
        .gs_urgent        (gs_urgent),
        .gs_command_valid (gs_command_valid),
        .gs_command_store (gs_command_store),
        .gs_command_slot  (gs_command_slot),
        .gs_command_ready (gs_command_ready),
        .gs_read_valid    (gs_read_valid),
        .gs_read_data     (gs_read_data),
        .gs_write_valid   (gs_write_valid),
        .gs_write_data    (gs_write_data),
        .bist_enable      (bist_enable),
        .bist_men         (bist_men_low),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_address     (bist_address[5:0]),
        .bist_pattern     (bist_pattern),
        .bist_clear       (bist_clear),
        .bist_fail        (gram_schmidt_bist_fail),
        .init_request     (init_request),
        .idle             (gram_schmidt_idle)
    );

    // Snapshot distributor
    wire        input_hold;
    wire        config_hold;
    wire        bist_hold;
    wire        bist_abandon;
    wire        input_quiet;
    wire        input_drained;
    wire        input_moving;
    wire        order_push;
    wire [1:0]  order_partition;
    wire        order_room;
    wire        merge_empty;
    wire [15:0] short_count;

    assign input_hold = config_hold | bist_hold;

    snp_distributor u_distributor (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_channel      (in_channel),
        .hold            (input_hold),
        .abandon         (bist_abandon),
        .quiet           (input_quiet),
        .drained         (input_drained),
        .moving          (input_moving),
        .snap_in_valid   (snap_in_valid),
        .snap_in_ready   (snap_in_ready),
        .snap_in_data    (snap_in_data),
        .snap_in_channel (snap_in_channel),
        .snap_in_abort   (snap_in_abort),
        .order_push      (order_push),
        .order_partition (order_partition),
        .order_room      (order_room),
        .short_count     (short_count)
    );

    // Output merge
    snp_merge u_merge (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .order_push       (order_push),
        .order_partition  (order_partition),
        .order_room       (order_room),
        .empty            (merge_empty),
        .snap_out_valid   (snap_out_valid),
        .snap_out_ready   (snap_out_ready),
        .snap_out_data    (snap_out_data),
        .snap_out_channel (snap_out_channel),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_data         (out_data),
        .out_channel      (out_channel)
    );

    // Ring node and its crossings
    wire        config_request;
    wire [91:0] config_data;
    wire        config_acknowledge;
    wire        status_request;
    wire [52:0] status_data;
    wire        status_acknowledge;
    wire        core_configured;
    wire        ring_configured;
    wire        ring_bist_start;

    snp_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_core_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .config_request     (config_request),
        .config_data        (config_data),
        .config_acknowledge (config_acknowledge),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_acknowledge (status_acknowledge),
        .core_configured    (core_configured),
        .ring_configured    (ring_configured)
    );

    wire        tap_status_request;
    wire [18:0] tap_status_data;
    wire        tap_status_acknowledge;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_fail;
    wire [15:0] bist_cycles;

    snp_core_config u_core_config (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .config_request         (config_request),
        .config_data            (config_data),
        .config_acknowledge     (config_acknowledge),
        .status_request         (status_request),
        .status_data            (status_data),
        .status_acknowledge     (status_acknowledge),
        .tap_status_request     (tap_status_request),
        .tap_status_data        (tap_status_data),
        .tap_status_acknowledge (tap_status_acknowledge),
        .ring_configured        (ring_configured),
        .core_configured        (core_configured),
        .input_drained          (input_drained),
        .initializing           (|partition_init_busy),
        .short_count            (short_count),
        .bist_busy              (bist_busy),
        .bist_done              (bist_done),
        .bist_fail              (bist_fail),
        .bist_cycles            (bist_cycles),
        .cfg_beta               (cfg_beta),
        .cfg_interval           (cfg_interval),
        .cfg_enable             (cfg_enable),
        .ring_bist_start        (ring_bist_start),
        .input_hold             (config_hold)
    );

    // TAP
    wire tap_start_request;
    wire tap_start_acknowledge;

    snp_tap u_tap (
        .tck                    (tck),
        .trst_n                 (tap_rst_n),
        .tms                    (tms),
        .tdi                    (tdi),
        .tdo                    (tdo),
        .bist_start_request     (tap_start_request),
        .bist_start_acknowledge (tap_start_acknowledge),
        .status_request         (tap_status_request),
        .status_data            (tap_status_data),
        .status_acknowledge     (tap_status_acknowledge)
    );

    // Memory BIST
    wire traffic = input_moving | (|(snap_out_valid & snap_out_ready));

    snp_bist u_bist (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .ring_start            (ring_bist_start),
        .tap_start_request     (tap_start_request),
        .tap_start_acknowledge (tap_start_acknowledge),
        .input_quiet           (input_quiet),
        .partitions_idle       (&partition_idle),
        .gram_schmidt_idle     (gram_schmidt_idle),
        .merge_empty           (merge_empty),
        .traffic               (traffic),
        .init_busy             (|partition_init_busy),
        .memory_fail           ((|partition_bist_fail) | gram_schmidt_bist_fail),
        .hold                  (bist_hold),
        .abandon               (bist_abandon),
        .init_request          (init_request),
        .bist_enable           (bist_enable),
        .bist_men              (bist_men),
        .bist_men_low          (bist_men_low),
        .bist_wen              (bist_wen),
        .bist_ren              (bist_ren),
        .bist_address          (bist_address),
        .bist_pattern          (bist_pattern),
        .bist_clear            (bist_clear),
        .busy                  (bist_busy),
        .done                  (bist_done),
        .fail                  (bist_fail),
        .cycles                (bist_cycles)
    );

endmodule
