// Partition of the nulling processor: snapshot buffers, sequencer with its complex MAC and
// reciprocal unit, the three memories, re-orthonormalization counters and the swap port.
// Snapshots are loaded into a free buffer, computed in arrival order, and their residuals leave
// from the same buffer in arrival order. A new snapshot is let in only when a buffer is free and
// the multiply-accumulate will come free soon enough for it to finish within 272 cycles.
module snp_partition #(
    parameter SNAPSHOT_DEPTH = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         snap_in_valid,
    output reg          snap_in_ready,
    input  wire [63:0]  snap_in_data,
    input  wire [5:0]   snap_in_channel,
    input  wire         snap_in_abort,
    output reg          snap_out_valid,
    input  wire         snap_out_ready,
    output reg  [63:0]  snap_out_data,
    output reg  [5:0]   snap_out_channel,

    input  wire [15:0]  cfg_beta,
    input  wire [10:0]  cfg_interval,
    input  wire [15:0]  cfg_enable,

    output reg          gs_request,
    output reg  [3:0]   gs_request_slot,
    output reg          gs_urgent,
    input  wire         gs_command_valid,
    input  wire         gs_command_store,
    input  wire [3:0]   gs_command_slot,
    output wire         gs_command_ready,
    output wire         gs_read_valid,
    output wire [63:0]  gs_read_data,
    input  wire         gs_write_valid,
    input  wire [63:0]  gs_write_data,

    input  wire         bist_enable,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_address,
    input  wire         bist_pattern,
    input  wire         bist_clear,
    output reg          bist_fail,

    input  wire         init_request,
    output reg          idle,
    output wire         init_busy
);

    localparam DEPTH = SNAPSHOT_DEPTH;
    localparam BUDGET = 272;

    // the next snapshot's first beat may enter from this step of the running one on
    localparam ADMIT_STEP = 233;

    // buffer states
    localparam FREE = 3'd0;
    localparam LOADING = 3'd1;
    localparam WAITING = 3'd2;
    localparam COMPUTING = 3'd3;
    localparam HELD = 3'd4;
    localparam DONE = 3'd5;
    localparam DRAINED = 3'd6;

    assign scan_out = 4'd0;

    // input pin registers
    reg         in_valid_pin;
    reg         in_ready_shown;
    reg         in_abort_pin;
    reg  [63:0] in_data_pin;
    reg  [5:0]  in_channel_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_pin <= 1'b0;
            in_ready_shown <= 1'b0;
            in_abort_pin <= 1'b0;
            in_channel_pin <= 6'd0;
        end else begin
            in_valid_pin <= snap_in_valid;
            in_ready_shown <= snap_in_ready;
            in_abort_pin <= snap_in_abort;
            in_channel_pin <= snap_in_channel;
        end
    end

    always @(posedge clk) begin
        in_data_pin <= snap_in_data;
    end

    wire        beat = in_valid_pin && in_ready_shown;

    // BIST pin registers
    reg         bist_enable_pin;
    reg         bist_men_pin;
    reg         bist_wen_pin;
    reg         bist_ren_pin;
    reg  [7:0]  bist_address_pin;
    reg         bist_pattern_pin;
    reg         bist_clear_pin;
    reg         init_request_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_pin <= 1'b0;
            bist_men_pin <= 1'b0;
            bist_wen_pin <= 1'b0;
            bist_ren_pin <= 1'b0;
            bist_address_pin <= 8'd0;
            bist_pattern_pin <= 1'b0;
            bist_clear_pin <= 1'b0;
            init_request_pin <= 1'b0;
        end else begin
            bist_enable_pin <= bist_enable;
            bist_men_pin <= bist_men;
            bist_wen_pin <= bist_wen;
            bist_ren_pin <= bist_ren;
            bist_address_pin <= bist_address;
            bist_pattern_pin <= bist_pattern;
            bist_clear_pin <= bist_clear;
            init_request_pin <= init_request;
        end
    end

    // per-buffer bookkeeping
    reg  [2:0]  state [0:DEPTH-1];
    reg  [1:0]  order [0:DEPTH-1];
    reg  [5:0]  channel [0:DEPTH-1];
    reg  [15:0] beta [0:DEPTH-1];
    reg  [10:0] interval [0:DEPTH-1];
    reg  [2:0]  loaded_beats [0:DEPTH-1];
    reg  [DEPTH-1:0] restart;
    reg  [DEPTH-1:0] enabled;
    reg  [10:0] interval_previous;
    reg         interval_changed;

    reg  [1:0]  in_sequence;
    reg  [1:0]  compute_sequence;
    reg  [1:0]  out_sequence;
    reg  [2:0]  out_beat;

    // open (loading) buffer, a free one, the next to compute, the next to leave, and a
    // finished snapshot of a disabled channel whose turn to compute has come
    reg         open_found;
    reg  [1:0]  open_index;
    reg         free_found;
    reg  [1:0]  free_index;
    reg         head_found;
    reg  [1:0]  head_index;
    reg         out_found;
    reg  [1:0]  out_index;
    reg         skipped_restart;
    integer     b;

    always @(*) begin
        open_found = 1'b0;
        open_index = 2'd0;
        free_found = 1'b0;
        free_index = 2'd0;
        head_found = 1'b0;
        head_index = 2'd0;
        out_found = 1'b0;
        out_index = 2'd0;
        skipped_restart = 1'b0;
        for (b = DEPTH - 1; b >= 0; b = b - 1) begin
            if ((order[b] == compute_sequence) && (state[b] == DONE) && !enabled[b] && restart[b])
                skipped_restart = 1'b1;
            if (state[b] == LOADING) begin
                open_found = 1'b1;
                open_index = b[1:0];
            end
            if (state[b] == FREE) begin
                free_found = 1'b1;
                free_index = b[1:0];
            end
            if ((order[b] == compute_sequence) && ((state[b] == WAITING) || (state[b] == LOADING))) begin
                head_found = 1'b1;
                head_index = b[1:0];
            end
            if ((order[b] == out_sequence) && ((state[b] == HELD) || (state[b] == DONE))) begin
                out_found = 1'b1;
                out_index = b[1:0];
            end
        end
    end


    // Every change of the interval value restarts the counts, even A to B and back to A between
    // two snapshots, so a change is remembered until the next first beat. A dropped snapshot
    // hands its mark on.
    wire        restart_mark = interval_changed || (cfg_interval != interval_previous)
                             || (in_abort_pin && open_found && restart[open_index]);

    // sequencer
    wire        running;
    wire [7:0]  step;
    wire        cmac_free;
    wire [3:0]  sample_element;
    wire        residual_write;
    wire [3:0]  residual_element;
    wire [31:0] residual_data;
    wire        residual_done;
    wire        buffer_release;
    wire        finish;

    wire        sequencer_basis0_enable;
    wire        sequencer_basis0_write;
    wire [7:0]  sequencer_basis0_address;
    wire [63:0] sequencer_basis0_data;
    wire        sequencer_basis1_enable;
    wire        sequencer_basis1_write;
    wire [7:0]  sequencer_basis1_address;
    wire [63:0] sequencer_basis1_data;
    wire        sequencer_matrix_enable;
    wire        sequencer_matrix_write;
    wire [7:0]  sequencer_matrix_address;
    wire [47:0] sequencer_matrix_data;
    wire [63:0] basis0_read_data;
    wire [63:0] basis1_read_data;
    wire [47:0] matrix_read_data;

    reg  [1:0]  compute_index;
    wire [31:0] sample_data;

    wire [15:0] away;
    wire [15:0] fetched;
    wire        swap_active;
    wire        head_away = away[channel[head_index][5:2]];
    wire        start = head_found && (state[head_index] == WAITING) && cmac_free && !head_away
                      && !swap_active && !init_busy;

    snp_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .start_slot        (channel[head_index][5:2]),
        .start_beta        (beta[head_index]),
        .running           (running),
        .step_count        (step),
        .cmac_free         (cmac_free),
        .sample_element    (sample_element),
        .sample_data       (sample_data),
        .residual_write    (residual_write),
        .residual_element  (residual_element),
        .residual_data     (residual_data),
        .residual_done     (residual_done),
        .buffer_release    (buffer_release),
        .finish            (finish),
        .basis0_enable     (sequencer_basis0_enable),
        .basis0_write      (sequencer_basis0_write),
        .basis0_address    (sequencer_basis0_address),
        .basis0_write_data (sequencer_basis0_data),
        .basis0_read_data  (basis0_read_data),
        .basis1_enable     (sequencer_basis1_enable),
        .basis1_write      (sequencer_basis1_write),
        .basis1_address    (sequencer_basis1_address),
        .basis1_write_data (sequencer_basis1_data),
        .basis1_read_data  (basis1_read_data),
        .matrix_enable     (sequencer_matrix_enable),
        .matrix_write      (sequencer_matrix_write),
        .matrix_address    (sequencer_matrix_address),
        .matrix_write_data (sequencer_matrix_data),
        .matrix_read_data  (matrix_read_data)
    );

    // snapshot buffers
    wire [31:0] buffer_sample [0:DEPTH-1];
    wire [63:0] buffer_beat [0:DEPTH-1];
    wire        open_now = open_found && !in_abort_pin;
    wire        opening = beat && !open_now;
    wire        load_beat = beat && (open_found || free_found);
    wire [1:0]  load_index = open_found ? open_index : free_index;
    wire [2:0]  load_position = open_now ? loaded_beats[open_index] : 3'd0;

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : buffer
            snp_snapshot_buffer u_buffer (
                .clk           (clk),
                .test_mode     (test_mode),
                .load          (load_beat && (load_index == g)),
                .load_beat     (load_position),
                .load_data     (in_data_pin),
                .write         (residual_write && (compute_index == g)),
                .write_element (residual_element),
                .write_data    (residual_data),
                .read_element  (sample_element),
                .read_data     (buffer_sample[g]),
                .output_beat   (out_beat),
                .output_data   (buffer_beat[g])
            );
        end
    endgenerate

    assign sample_data = buffer_sample[compute_index];

    // buffer state machine
    wire        out_take = snap_out_valid ? snap_out_ready : 1'b1;
    reg         out_finished;
    reg  [1:0]  out_finished_index;

    integer     n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < DEPTH; n = n + 1) begin
                state[n] <= FREE;
                order[n] <= 2'd0;
                channel[n] <= 6'd0;
                beta[n] <= 16'd0;
                interval[n] <= 11'd0;
                loaded_beats[n] <= 3'd0;
                enabled[n] <= 1'b0;
                restart[n] <= 1'b0;
            end
            in_sequence <= 2'd0;
            compute_sequence <= 2'd0;
            compute_index <= 2'd0;
        end else begin
            // abort drops the open snapshot before any beat of this cycle
            if (in_abort_pin && open_found)
                state[open_index] <= FREE;

            if (load_beat) begin
                if (load_position == 3'd0) begin
                    state[load_index] <= LOADING;
                    order[load_index] <= in_sequence;
                    channel[load_index] <= in_channel_pin;
                    beta[load_index] <= cfg_beta;
                    interval[load_index] <= cfg_interval;
                    enabled[load_index] <= cfg_enable[in_channel_pin[5:2]];
                    restart[load_index] <= restart_mark;
                end
                loaded_beats[load_index] <= load_position + 3'd1;
                if (load_position == 3'd7) begin
                    in_sequence <= in_sequence + 2'd1;
                    if (enabled[load_index])
                        state[load_index] <= WAITING;
                    else
                        state[load_index] <= DONE;
                end
            end

            // a snapshot of a disabled channel needs no compute
            if (!head_found && (compute_sequence != in_sequence))
                compute_sequence <= compute_sequence + 2'd1;

            if (start) begin
                state[head_index] <= COMPUTING;
                compute_index <= head_index;
                compute_sequence <= compute_sequence + 2'd1;
            end

            if (residual_done)
                state[compute_index] <= HELD;

            // the residual may finish leaving in the same cycle as the compute lets go
            if (buffer_release && out_finished && (out_finished_index == compute_index))
                state[compute_index] <= FREE;
            else begin
                if (buffer_release) begin
                    if (state[compute_index] == DRAINED)
                        state[compute_index] <= FREE;
                    else if (state[compute_index] == HELD)
                        state[compute_index] <= DONE;
                end
                if (out_finished) begin
                    if (state[out_finished_index] == HELD)
                        state[out_finished_index] <= DRAINED;
                    else if (state[out_finished_index] == DONE)
                        state[out_finished_index] <= FREE;
                end
            end
        end
    end

    // output register; snap_out_ready reaches only its load enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_out_valid <= 1'b0;
            snap_out_channel <= 6'd0;
            out_beat <= 3'd0;
            out_sequence <= 2'd0;
            out_finished <= 1'b0;
            out_finished_index <= 2'd0;
        end else if (out_take) begin
            snap_out_valid <= out_found;
            snap_out_channel <= channel[out_index];
            out_finished <= out_found && (out_beat == 3'd7);
            out_finished_index <= out_index;
            if (out_found) begin
                out_beat <= out_beat + 3'd1;
                if (out_beat == 3'd7)
                    out_sequence <= out_sequence + 2'd1;
            end
        end else begin
            out_finished <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (out_take)
            snap_out_data <= buffer_beat[out_index];
    end

    // admission of the next snapshot
    // beats seen so far of the open snapshot, counting the one in the pin register
    wire [3:0]  seen = open_now ? {1'b0, loaded_beats[open_index]} + {3'd0, beat} : {3'd0, opening};
    wire        open_after = (open_now || opening) && (seen != 4'd8);
    reg         waiting;
    reg  [1:0]  free_count;
    integer     f;

    always @(*) begin
        waiting = 1'b0;
        free_count = 2'd0;
        for (f = 0; f < DEPTH; f = f + 1) begin
            if (state[f] == WAITING)
                waiting = 1'b1;
            if (state[f] == FREE)
                free_count = free_count + 2'd1;
        end
    end

    // an open or opening snapshot of an enabled channel will need the multiply-accumulate first
    wire        other_waiting = waiting || (open_now && enabled[open_index])
                              || (opening && cfg_enable[in_channel_pin[5:2]]);

    // a beat opening a snapshot without an abort takes one of the free buffers
    wire        buffer_left = (free_count > {1'b0, beat && !open_found});
    wire        compute_soon = !running || (step >= ADMIT_STEP);
    wire        admit = !init_busy && buffer_left && !other_waiting && compute_soon;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_in_ready <= 1'b0;
        end else if (init_busy) begin
            snap_in_ready <= 1'b0;
        end else if (open_after && (seen <= 4'd6)) begin
            snap_in_ready <= 1'b1;
        end else if (open_after && (seen == 4'd7)) begin
            snap_in_ready <= snap_in_ready ? admit : 1'b1;
        end else begin
            snap_in_ready <= admit;
        end
    end

    // interval change mark
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_previous <= 11'd0;
            interval_changed <= 1'b0;
        end else begin
            interval_previous <= cfg_interval;
            if (load_beat && (load_position == 3'd0))
                interval_changed <= 1'b0;
            else if (restart_mark)
                interval_changed <= 1'b1;
        end
    end

    // re-orthonormalization counters
    wire        swap_fetch;
    wire        swap_store_done;
    wire [3:0]  swap_slot;

    // The counter stagger (channel * interval / 64) of each buffer is registered, because a
    // snapshot starts at least eight cycles after its channel and interval were taken.
    reg  [10:0] stagger [0:DEPTH-1];

    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : held
            wire [16:0] product = channel[g] * interval[g];

            always @(posedge clk) begin
                stagger[g] <= product[16:6];
            end
        end
    endgenerate

    snp_channel_counters u_counters (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (init_request_pin),
        .count          (start),
        .count_channel  (channel[head_index]),
        .count_interval (interval[head_index]),
        .count_stagger  (stagger[head_index]),
        .count_restart  (restart[head_index]),
        .restart        (!head_found && (compute_sequence != in_sequence) && skipped_restart),
        .fetch          (swap_fetch),
        .fetch_slot     (swap_slot),
        .store_done     (swap_store_done),
        .store_slot     (swap_slot),
        .away           (away),
        .fetched        (fetched)
    );

    // Gram-Schmidt requests: an away channel whose snapshot heads the queue goes first
    wire [15:0] pending = away & ~fetched;
    reg  [3:0]  lowest_pending;
    integer     c;

    always @(*) begin
        lowest_pending = 4'd0;
        for (c = 15; c >= 0; c = c - 1) begin
            if (pending[c])
                lowest_pending = c[3:0];
        end
    end

    wire        urgent = head_found && (state[head_index] == WAITING) && head_away;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gs_request <= 1'b0;
            gs_request_slot <= 4'd0;
            gs_urgent <= 1'b0;
        end else begin
            gs_request <= (pending != 16'd0);
            gs_urgent <= urgent;
            if (urgent && pending[channel[head_index][5:2]])
                gs_request_slot <= channel[head_index][5:2];
            else
                gs_request_slot <= lowest_pending;
        end
    end

    // swap port
    wire        swap_basis0_enable;
    wire        swap_basis0_write;
    wire        swap_basis1_enable;
    wire        swap_basis1_write;
    wire [7:0]  swap_address;
    wire [63:0] swap_data;

    snp_swap_port u_swap_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .boundary         (!running && !init_busy),
        .command_valid    (gs_command_valid),
        .command_store    (gs_command_store),
        .command_slot     (gs_command_slot),
        .command_ready    (gs_command_ready),
        .read_valid       (gs_read_valid),
        .read_data        (gs_read_data),
        .write_valid      (gs_write_valid),
        .write_data       (gs_write_data),
        .active           (swap_active),
        .fetch_accepted   (swap_fetch),
        .store_done       (swap_store_done),
        .slot             (swap_slot),
        .basis0_enable    (swap_basis0_enable),
        .basis0_write     (swap_basis0_write),
        .basis1_enable    (swap_basis1_enable),
        .basis1_write     (swap_basis1_write),
        .address          (swap_address),
        .basis_write_data (swap_data),
        .basis0_read_data (basis0_read_data),
        .basis1_read_data (basis1_read_data)
    );

    // memory initialization
    wire        init_enable;
    wire [7:0]  init_address;
    wire [63:0] init_basis0_data;
    wire [63:0] init_basis1_data;
    wire [47:0] init_matrix_data;

    snp_memory_init u_init (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (init_request_pin),
        .busy        (init_busy),
        .enable      (init_enable),
        .address     (init_address),
        .basis0_data (init_basis0_data),
        .basis1_data (init_basis1_data),
        .matrix_data (init_matrix_data)
    );

    // memory requests never overlap, so the owner is the one with its enable up
    wire        basis0_enable = sequencer_basis0_enable | swap_basis0_enable | init_enable;
    wire        basis0_write = sequencer_basis0_write | swap_basis0_write | init_enable;
    wire [7:0]  basis0_address = sequencer_basis0_enable ? sequencer_basis0_address
                               : swap_basis0_enable ? swap_address : init_address;
    wire [63:0] basis0_data = sequencer_basis0_enable ? sequencer_basis0_data
                            : swap_basis0_enable ? swap_data : init_basis0_data;
    wire        basis1_enable = sequencer_basis1_enable | swap_basis1_enable | init_enable;
    wire        basis1_write = sequencer_basis1_write | swap_basis1_write | init_enable;
    wire [7:0]  basis1_address = sequencer_basis1_enable ? sequencer_basis1_address
                               : swap_basis1_enable ? swap_address : init_address;
    wire [63:0] basis1_data = sequencer_basis1_enable ? sequencer_basis1_data
                            : swap_basis1_enable ? swap_data : init_basis1_data;
    wire        matrix_enable = sequencer_matrix_enable | init_enable;
    wire        matrix_write = sequencer_matrix_write | init_enable;
    wire [7:0]  matrix_address = sequencer_matrix_enable ? sequencer_matrix_address : init_address;
    wire [47:0] matrix_data = sequencer_matrix_enable ? sequencer_matrix_data : init_matrix_data;

    wire        basis0_fail;
    wire        basis1_fail;
    wire        matrix_fail;

    snp_sram_256x64 u_basis0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (basis0_enable),
        .write        (basis0_write),
        .address      (basis0_address),
        .write_data   (basis0_data),
        .read_data    (basis0_read_data),
        .bist_enable  (bist_enable_pin),
        .bist_men     (bist_men_pin),
        .bist_wen     (bist_wen_pin),
        .bist_ren     (bist_ren_pin),
        .bist_address (bist_address_pin),
        .bist_pattern (bist_pattern_pin),
        .bist_clear   (bist_clear_pin),
        .bist_fail    (basis0_fail)
    );

    snp_sram_256x64 u_basis1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (basis1_enable),
        .write        (basis1_write),
        .address      (basis1_address),
        .write_data   (basis1_data),
        .read_data    (basis1_read_data),
        .bist_enable  (bist_enable_pin),
        .bist_men     (bist_men_pin),
        .bist_wen     (bist_wen_pin),
        .bist_ren     (bist_ren_pin),
        .bist_address (bist_address_pin),
        .bist_pattern (bist_pattern_pin),
        .bist_clear   (bist_clear_pin),
        .bist_fail    (basis1_fail)
    );

    snp_sram_256x48 u_matrix (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (matrix_enable),
        .write        (matrix_write),
        .address      (matrix_address),
        .write_data   (matrix_data),
        .read_data    (matrix_read_data),
        .bist_enable  (bist_enable_pin),
        .bist_men     (bist_men_pin),
        .bist_wen     (bist_wen_pin),
        .bist_ren     (bist_ren_pin),
        .bist_address (bist_address_pin),
        .bist_pattern (bist_pattern_pin),
        .bist_clear   (bist_clear_pin),
        .bist_fail    (matrix_fail)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
            idle <= 1'b0;
        end else begin
            bist_fail <= basis0_fail | basis1_fail | matrix_fail;
            idle <= (free_count == DEPTH) && !running && !swap_active && !snap_out_valid && !init_busy && !beat;
        end
    end

    // 272-cycle budget per snapshot, from the first beat at the port to the last write-back,
    // with swaps, the wait for an away channel and gaps between its own beats left out
    reg  [8:0]  age [0:DEPTH-1];
    integer     a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (a = 0; a < DEPTH; a = a + 1)
                age[a] <= 9'd0;
        end else begin
            for (a = 0; a < DEPTH; a = a + 1) begin
                if (load_beat && (load_position == 3'd0) && (load_index == a))
                    age[a] <= 9'd3;
                else if (!swap_active && !((state[a] == WAITING) && away[channel[a][5:2]])
                         && !((state[a] == LOADING) && !(load_beat && (load_index == a))) && (age[a] != 9'h1FF))
                    age[a] <= age[a] + 9'd1;
            end
        end
    end

    // the buffer can take the next snapshot before the last write-back, so the count moves on
    reg  [8:0]  tail_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tail_age <= 9'd0;
        else if (buffer_release)
            tail_age <= age[compute_index] + 9'd1;
        else if (tail_age != 9'h1FF)
            tail_age <= tail_age + 9'd1;
    end

    always @(posedge clk) begin
        if (rst_n && beat)
            assert (open_found || free_found)
            else $error("snapshot beat with no buffer to take it");
    end

    always @(posedge clk) begin
        if (rst_n && finish)
            assert (tail_age <= BUDGET)
            else $error("snapshot took %0d cycles, over the budget of %0d", tail_age, BUDGET);
    end

endmodule
