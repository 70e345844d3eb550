// Register ring node on ring_clk.
// We assemble four-byte frames, forward each complete frame two cycles after its last byte,
// serve reads and writes addressed to node 7'h15, and drop frames cut short. Configuration
// goes to the core as one held word with a four-phase handshake, sent again after either
// reset, and core status comes back the same way.
module snp_ring_node #(
    parameter NODE_ADDRESS = 7'h15
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output wire        config_request,
    output wire [91:0] config_data,
    input  wire        config_acknowledge,
    input  wire        status_request,
    input  wire [52:0] status_data,
    output wire        status_acknowledge,
    input  wire        core_configured,
    output reg         ring_configured
);

    localparam BETA_RESET = 16'hFD71;
    localparam INTERVAL_RESET = 11'd1024;

    // Pin registers. They have no reset and keep sampling during reset, so the framing
    // below knows whether the cycle before the release was a gap.
    reg        pin_valid;
    reg [7:0]  pin_data;

    always @(posedge ring_clk) begin
        pin_valid <= ring_in_valid;
        pin_data <= ring_in_data;
    end

    // Frame assembly. After reset we count bytes only from the first gap, because a frame
    // passing during the release would otherwise misframe every back-to-back frame after it.
    reg        framed;
    reg [1:0]  byte_count;
    reg [7:0]  frame_byte0;
    reg [7:0]  frame_byte1;
    reg [7:0]  frame_byte2;

    wire byte_valid = pin_valid & framed;
    wire frame_complete = byte_valid & (byte_count == 2'd3);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            framed <= 1'b0;
            byte_count <= 2'd0;
        end else begin
            if (!pin_valid) begin
                framed <= 1'b1;
            end
            if (byte_valid) begin
                byte_count <= byte_count + 2'd1;
            end else begin
                byte_count <= 2'd0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (byte_valid && byte_count == 2'd0) begin
            frame_byte0 <= pin_data;
        end
        if (byte_valid && byte_count == 2'd1) begin
            frame_byte1 <= pin_data;
        end
        if (byte_valid && byte_count == 2'd2) begin
            frame_byte2 <= pin_data;
        end
    end

    wire        addressed = frame_complete & (frame_byte0[6:0] == NODE_ADDRESS);
    wire        write_frame = addressed & frame_byte0[7];
    wire        read_frame = addressed & ~frame_byte0[7];
    wire [15:0] write_value = {frame_byte2, pin_data};

    // Configuration registers
    reg [15:0] beta;
    reg [10:0] interval;
    reg [63:0] enable;
    reg        send_pending;
    reg        bist_pending;
    reg        bist_outstanding;

    wire write_beta = write_frame & (frame_byte1 == 8'h00);
    wire write_interval = write_frame & (frame_byte1 == 8'h01);
    wire write_enable_any = write_frame & (frame_byte1 >= 8'h02) & (frame_byte1 <= 8'h05);
    wire write_bist = write_frame & (frame_byte1 == 8'h06) & pin_data[0];
    wire write_config = write_beta | write_interval | write_enable_any;

    // Below 16 the Gram-Schmidt unit no longer keeps up with the input rate
    wire [10:0] clamped_interval;

    assign clamped_interval = (write_value < 16'd16) ? 11'd16 : (write_value > 16'd1024) ? 11'd1024 : write_value[10:0];

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            beta <= BETA_RESET;
            interval <= INTERVAL_RESET;
            enable <= {64{1'b1}};
        end else begin
            if (write_beta) begin
                beta <= write_value;
            end
            if (write_interval) begin
                interval <= clamped_interval;
            end
            if (write_enable_any && frame_byte1[2:0] == 3'd2) begin
                enable[15:0] <= write_value;
            end
            if (write_enable_any && frame_byte1[2:0] == 3'd3) begin
                enable[31:16] <= write_value;
            end
            if (write_enable_any && frame_byte1[2:0] == 3'd4) begin
                enable[47:32] <= write_value;
            end
            if (write_enable_any && frame_byte1[2:0] == 3'd5) begin
                enable[63:48] <= write_value;
            end
        end
    end

    // Configuration transfer to the core
    wire sender_idle;
    wire sender_done;
    wire sender_loading;
    wire core_configured_sync;

    snp_sync u_core_configured_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_configured),
        .q     (core_configured_sync)
    );

    // A core that lost its configuration in its own reset gets the whole set again
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            send_pending <= 1'b1;
            bist_pending <= 1'b0;
        end else begin
            if (write_config || write_bist || (sender_idle && !core_configured_sync)) begin
                send_pending <= 1'b1;
            end else if (sender_loading) begin
                send_pending <= 1'b0;
            end
            if (write_bist) begin
                bist_pending <= 1'b1;
            end else if (sender_loading) begin
                bist_pending <= 1'b0;
            end
        end
    end

    snp_held_sender #(
        .WIDTH (92)
    ) u_config_sender (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .send        (send_pending),
        .data        ({bist_pending, enable, interval, beta}),
        .idle        (sender_idle),
        .done        (sender_done),
        .loading     (sender_loading),
        .request     (config_request),
        .held_data   (config_data),
        .acknowledge (config_acknowledge)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_configured <= 1'b0;
        end else if (sender_done) begin
            ring_configured <= 1'b1;
        end
    end

    // Status from the core
    wire        status_capture;
    reg  [52:0] status;
    reg  [1:0]  status_age;

    snp_held_receiver u_status_receiver (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .request     (status_request),
        .capture     (status_capture),
        .acknowledge (status_acknowledge)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status <= 53'd0;
        end else if (status_capture) begin
            status <= status_data;
        end
    end

    // Status is trusted after two complete receptions that follow the last configuration
    // transfer, because the first may have been loaded in the core before that transfer.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_age <= 2'd0;
        end else if (sender_done) begin
            status_age <= 2'd0;
        end else if (status_capture && status_age != 2'd2) begin
            status_age <= status_age + 2'd1;
        end
    end

    wire status_fresh = (status_age == 2'd2);
    wire transfer_open = send_pending | ~sender_idle;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            bist_outstanding <= 1'b0;
        end else if (write_bist) begin
            bist_outstanding <= 1'b1;
        end else if (status_fresh && !transfer_open && !bist_pending) begin
            bist_outstanding <= 1'b0;
        end
    end

    wire [15:0] applied_count = status[15:0];
    wire [15:0] short_count = status[31:16];
    wire [15:0] bist_cycles = status[47:32];
    wire        bist_busy = status[48];
    wire        bist_done = status[49];
    wire        bist_fail = status[50];
    wire        core_starting = status[51];
    wire        apply_pending = status[52];

    wire        has_config = ring_configured & core_configured_sync & ~transfer_open & status_fresh & ~apply_pending;
    wire        initializing = core_starting | ~core_configured_sync;
    wire [2:0]  bist_state = bist_outstanding ? 3'b001 : {bist_fail, bist_done, bist_busy};

    // Read data
    reg [15:0] read_value;

    always @(*) begin
        case (frame_byte1)
            8'h00: read_value = beta;
            8'h01: read_value = {5'd0, interval};
            8'h02: read_value = enable[15:0];
            8'h03: read_value = enable[31:16];
            8'h04: read_value = enable[47:32];
            8'h05: read_value = enable[63:48];
            8'h06: read_value = {13'd0, bist_state};
            8'h07: read_value = bist_cycles;
            8'h08: read_value = short_count;
            8'h09: read_value = applied_count;
            8'h0A: read_value = {14'd0, initializing, has_config};
            default: read_value = 16'd0;
        endcase
    end

    // Forwarding
    reg [23:0] out_bytes;
    reg [1:0]  out_remaining;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            out_remaining <= 2'd0;
        end else if (frame_complete) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= frame_byte0;
            out_remaining <= 2'd3;
        end else if (out_remaining != 2'd0) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= out_bytes[23:16];
            out_remaining <= out_remaining - 2'd1;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end
    end

    always @(posedge ring_clk) begin
        if (frame_complete) begin
            if (read_frame) begin
                out_bytes <= {frame_byte1, read_value};
            end else begin
                out_bytes <= {frame_byte1, frame_byte2, pin_data};
            end
        end else begin
            out_bytes <= {out_bytes[15:0], 8'd0};
        end
    end

endmodule
