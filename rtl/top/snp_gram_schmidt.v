// Gram-Schmidt unit, which re-orthonormalizes one channel's 16x4 basis at a time for the partitions.
// We fetch the 32 basis words of the granted request into the two working memories, run four
// steps of modified Gram-Schmidt and store the words back, and the basis lives only in these
// memories in between. Each step is a gram pass (norm and inner products of column k in the CMAC),
// the inverse square root and projection factors, and an update pass that scales column k and
// removes its projection from the later columns, reading one row every 4 - k cycles.
module snp_gram_schmidt (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [3:0]   gs_request,
    input  wire [15:0]  gs_request_slot,
    input  wire [3:0]   gs_urgent,
    output reg  [3:0]   gs_command_valid,
    output reg          gs_command_store,
    output reg  [3:0]   gs_command_slot,
    input  wire [3:0]   gs_command_ready,
    input  wire [3:0]   gs_read_valid,
    input  wire [255:0] gs_read_data,
    output reg  [3:0]   gs_write_valid,
    output reg  [63:0]  gs_write_data,
    input  wire         bist_enable,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [5:0]   bist_address,
    input  wire         bist_pattern,
    input  wire         bist_clear,
    output wire         bist_fail,
    input  wire         init_request,
    output wire         idle
);

    localparam STATE_IDLE = 4'd0;
    localparam STATE_FETCH_COMMAND = 4'd1;
    localparam STATE_FETCH_DATA = 4'd2;
    localparam STATE_GRAM = 4'd3;
    localparam STATE_GRAM_DRAIN = 4'd4;
    localparam STATE_SCALAR = 4'd5;
    localparam STATE_UPDATE = 4'd6;
    localparam STATE_UPDATE_DRAIN = 4'd7;
    localparam STATE_STORE_COMMAND = 4'd8;
    localparam STATE_STORE_DATA = 4'd9;

    localparam MODE_ACCUMULATE = 2'd0;
    localparam MODE_SCALE = 2'd1;
    localparam MODE_UPDATE = 2'd2;

    wire clear = init_request;

    reg  [3:0]  state;
    reg  [1:0]  partition;
    reg  [1:0]  step;
    reg  [4:0]  row;
    reg  [1:0]  slot_index;

    // arbiter
    wire        grant_valid;
    wire [1:0]  grant_index;
    wire        take = (state == STATE_IDLE) & grant_valid & ~clear;

    snp_gs_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .request     (gs_request),
        .urgent      (gs_urgent),
        .take        (take),
        .grant_valid (grant_valid),
        .grant_index (grant_index)
    );

    // slot tokens, one per CMAC slot
    wire [1:0]  last_slot = 2'd3 - step;
    wire        token_valid = (state == STATE_GRAM) | (state == STATE_UPDATE);
    wire        token_update = (state == STATE_UPDATE);
    wire [4:0]  last_row = token_update ? 5'd15 : 5'd16;
    wire        pass_end = token_valid & (row == last_row) & (slot_index == last_slot);

    reg  [3:0]  token_valid_pipe;
    reg  [3:0]  token_update_pipe;
    reg  [1:0]  token_step_pipe [0:3];
    reg  [1:0]  token_slot_pipe [0:3];
    reg  [4:0]  token_row_pipe [0:3];
    integer     s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid_pipe <= 4'd0;
            token_update_pipe <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                token_step_pipe[s] <= 2'd0;
                token_slot_pipe[s] <= 2'd0;
                token_row_pipe[s] <= 5'd0;
            end
        end else begin
            token_valid_pipe <= {token_valid_pipe[2:0], token_valid} & {4{~clear}};
            token_update_pipe <= {token_update_pipe[2:0], token_update};
            token_step_pipe[0] <= step;
            token_slot_pipe[0] <= slot_index;
            token_row_pipe[0] <= row;
            for (s = 1; s < 4; s = s + 1) begin
                token_step_pipe[s] <= token_step_pipe[s-1];
                token_slot_pipe[s] <= token_slot_pipe[s-1];
                token_row_pipe[s] <= token_row_pipe[s-1];
            end
        end
    end

    // row reads in the cycle after the token, none for the zero slots after row 15
    wire        row_read = token_valid_pipe[0] & (token_slot_pipe[0] == 2'd0) & ~token_row_pipe[0][4];
    wire        row_read0 = row_read & ~token_step_pipe[0][1];
    wire        row_read1 = row_read;

    // fetch
    reg         fetch_valid;
    reg  [63:0] fetch_data;
    reg  [5:0]  fetch_count;
    wire        fetching = (state == STATE_FETCH_COMMAND) | (state == STATE_FETCH_DATA);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_data <= 64'd0;
        end else begin
            fetch_valid <= gs_read_valid[partition] & fetching & ~clear;
            fetch_data <= gs_read_data[64*partition +: 64];
        end
    end

    wire        fetch_write0 = fetch_valid & ~fetch_count[4];
    wire        fetch_write1 = fetch_valid & fetch_count[4];

    // store, read from memory 0 rows 0 to 31
    reg  [5:0]  store_count;
    reg  [1:0]  store_read_pipe;
    wire        store_read = (state == STATE_STORE_DATA) & ~store_count[5];

    // write-back of update results, a pending word waits one cycle behind a row read
    reg  [31:0] held_low [0:1];
    reg  [63:0] write_word [0:1];
    reg  [5:0]  write_address [0:1];
    reg  [1:0]  write_pending;

    wire        write_now0 = write_pending[0] & ~row_read0;
    wire        write_now1 = write_pending[1] & ~row_read1;

    // working memories
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire        bist_fail0;
    wire        bist_fail1;

    wire        memory_enable0 = fetch_write0 | store_read | row_read0 | write_pending[0];
    wire        memory_write0 = fetch_write0 | write_now0;
    wire [5:0]  memory_address0 = fetch_write0 ? {2'b00, fetch_count[3:0]} :
                                  store_read ? store_count :
                                  row_read0 ? {2'b00, token_row_pipe[0][3:0]} :
                                  write_address[0];
    wire [63:0] memory_data0 = fetch_write0 ? fetch_data : write_word[0];

    wire        memory_enable1 = fetch_write1 | row_read1 | write_pending[1];
    wire        memory_write1 = fetch_write1 | write_now1;
    wire [5:0]  memory_address1 = fetch_write1 ? {2'b00, fetch_count[3:0]} :
                                  row_read1 ? {2'b00, token_row_pipe[0][3:0]} :
                                  write_address[1];
    wire [63:0] memory_data1 = fetch_write1 ? fetch_data : write_word[1];

    snp_sram_64x64 u_memory0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (memory_enable0),
        .write        (memory_write0),
        .address      (memory_address0),
        .write_data   (memory_data0),
        .read_data    (read_data0),
        .bist_enable  (bist_enable),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail0)
    );

    snp_sram_64x64 u_memory1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (memory_enable1),
        .write        (memory_write1),
        .address      (memory_address1),
        .write_data   (memory_data1),
        .read_data    (read_data1),
        .bist_enable  (bist_enable),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_address (bist_address),
        .bist_pattern (bist_pattern),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail1)
    );

    assign bist_fail = bist_fail0 | bist_fail1;

    // row registers, loaded three cycles after the token
    reg  [63:0] row_word0;
    reg  [63:0] row_word1;
    wire        row_capture = token_valid_pipe[2] & (token_slot_pipe[2] == 2'd0) & ~token_row_pipe[2][4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_word0 <= 64'd0;
            row_word1 <= 64'd0;
        end else if (row_capture) begin
            row_word0 <= read_data0;
            row_word1 <= read_data1;
        end
    end

    // CMAC issue four cycles after the token
    wire        issue_valid = token_valid_pipe[3];
    wire        issue_update = token_update_pipe[3];
    wire [1:0]  issue_step = token_step_pipe[3];
    wire [1:0]  issue_slot = token_slot_pipe[3];
    wire [4:0]  issue_row = token_row_pipe[3];
    wire        issue_zero = issue_row[4];
    wire [1:0]  issue_column = issue_step + issue_slot;
    wire [1:0]  partner_column = {issue_step[1], ~issue_step[0]};

    wire [127:0] row_columns = {row_word1, row_word0};
    wire [31:0]  column_a = row_columns[32*issue_step +: 32];
    wire [31:0]  column_b = row_columns[32*issue_column +: 32];
    wire [31:0]  column_partner = row_columns[32*partner_column +: 32];

    wire        root_launch;
    wire [16:0] root;
    wire [4:0]  scale_shift;
    wire [17:0] factor1_real;
    wire [17:0] factor1_imag;
    wire [5:0]  factor1_shift;
    wire [17:0] factor2_real;
    wire [17:0] factor2_imag;
    wire [5:0]  factor2_shift;
    wire [17:0] factor3_real;
    wire [17:0] factor3_imag;
    wire [5:0]  factor3_shift;

    reg  [1:0]  issue_mode;
    reg  [17:0] issue_b_real;
    reg  [17:0] issue_b_imag;
    reg  [31:0] issue_addend;
    reg  [5:0]  issue_shift;

    always @(*) begin
        issue_mode = MODE_ACCUMULATE;
        issue_b_real = {{2{column_b[15]}}, column_b[15:0]};
        issue_b_imag = {{2{column_b[31]}}, column_b[31:16]};
        issue_addend = column_b;
        issue_shift = 6'd1;
        if (issue_update) begin
            case (issue_slot)
                2'd0: begin
                    issue_mode = MODE_SCALE;
                    issue_b_real = {1'b0, root};
                    issue_b_imag = 18'd0;
                    issue_addend = column_partner;
                    issue_shift = {1'b0, scale_shift};
                end
                2'd1: begin
                    issue_mode = MODE_UPDATE;
                    issue_b_real = factor1_real;
                    issue_b_imag = factor1_imag;
                    issue_shift = factor1_shift;
                end
                2'd2: begin
                    issue_mode = MODE_UPDATE;
                    issue_b_real = factor2_real;
                    issue_b_imag = factor2_imag;
                    issue_shift = factor2_shift;
                end
                default: begin
                    issue_mode = MODE_UPDATE;
                    issue_b_real = factor3_real;
                    issue_b_imag = factor3_imag;
                    issue_shift = factor3_shift;
                end
            endcase
        end
    end

    // result word placement: step 3 writes memory 0 rows 16 to 31
    wire        last_step = (issue_step == 2'd3);
    wire        tag_memory = ~last_step & issue_column[1];
    wire        tag_high = issue_column[0];
    wire        tag_partner = (issue_slot == 2'd0) & issue_step[0];
    wire [5:0]  tag_address = {1'b0, last_step, issue_row[3:0]};

    wire        result_valid;
    wire [31:0] result_data;
    wire [31:0] result_addend;
    wire [8:0]  result_tag;
    wire        cmac_busy;
    wire [36:0] norm;
    wire [36:0] inner1_real;
    wire [36:0] inner1_imag;
    wire [36:0] inner2_real;
    wire [36:0] inner2_imag;
    wire [36:0] inner3_real;
    wire [36:0] inner3_imag;

    snp_gs_cmac u_cmac (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .issue_valid   (issue_valid),
        .issue_mode    (issue_mode),
        .issue_index   (issue_slot),
        .issue_first   (issue_row == 5'd0),
        .issue_a_real  (issue_zero ? 16'd0 : column_a[15:0]),
        .issue_a_imag  (issue_zero ? 16'd0 : column_a[31:16]),
        .issue_b_real  (issue_b_real),
        .issue_b_imag  (issue_b_imag),
        .issue_addend  (issue_addend),
        .issue_shift   (issue_shift),
        .issue_tag     ({tag_memory, tag_high, tag_partner, tag_address}),
        .result_valid  (result_valid),
        .result_data   (result_data),
        .result_addend (result_addend),
        .result_tag    (result_tag),
        .busy          (cmac_busy),
        .norm          (norm),
        .inner1_real   (inner1_real),
        .inner1_imag   (inner1_imag),
        .inner2_real   (inner2_real),
        .inner2_imag   (inner2_imag),
        .inner3_real   (inner3_real),
        .inner3_imag   (inner3_imag)
    );

    // inverse square root and projection factors
    wire root_start = (state == STATE_GRAM_DRAIN) & ~cmac_busy & (token_valid_pipe == 4'd0);

    snp_inverse_sqrt u_inverse_sqrt (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .start         (root_start),
        .count         (last_slot),
        .norm          (norm[35:0]),
        .inner1_real   (inner1_real),
        .inner1_imag   (inner1_imag),
        .inner2_real   (inner2_real),
        .inner2_imag   (inner2_imag),
        .inner3_real   (inner3_real),
        .inner3_imag   (inner3_imag),
        .launch        (root_launch),
        .root          (root),
        .scale_shift   (scale_shift),
        .factor1_real  (factor1_real),
        .factor1_imag  (factor1_imag),
        .factor1_shift (factor1_shift),
        .factor2_real  (factor2_real),
        .factor2_imag  (factor2_imag),
        .factor2_shift (factor2_shift),
        .factor3_real  (factor3_real),
        .factor3_imag  (factor3_imag),
        .factor3_shift (factor3_shift)
    );

    // result collection
    wire        result_memory = result_tag[8];
    wire        result_high = result_tag[7];
    wire        result_partner = result_tag[6];
    wire [5:0]  result_address = result_tag[5:0];
    wire        result_complete = result_valid & (result_high | result_partner);
    integer     m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 2'b00;
            for (m = 0; m < 2; m = m + 1) begin
                held_low[m] <= 32'd0;
                write_word[m] <= 64'd0;
                write_address[m] <= 6'd0;
            end
        end else if (clear) begin
            write_pending <= 2'b00;
        end else begin
            write_pending[0] <= (write_pending[0] & ~write_now0) | (result_complete & ~result_memory);
            write_pending[1] <= (write_pending[1] & ~write_now1) | (result_complete & result_memory);
            if (result_valid) begin
                if (result_partner) begin
                    write_word[result_memory] <= {result_data, result_addend};
                    write_address[result_memory] <= result_address;
                end else if (result_high) begin
                    write_word[result_memory] <= {result_data, held_low[result_memory]};
                    write_address[result_memory] <= result_address;
                end else begin
                    held_low[result_memory] <= result_data;
                end
            end
        end
    end

    // sequencer
    wire pipeline_empty = (token_valid_pipe == 4'd0) & ~cmac_busy & (write_pending == 2'b00);
    wire command_accepted = |(gs_command_valid & gs_command_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            partition <= 2'd0;
            step <= 2'd0;
            row <= 5'd0;
            slot_index <= 2'd0;
            fetch_count <= 6'd0;
            store_count <= 6'd0;
            gs_command_valid <= 4'd0;
            gs_command_store <= 1'b0;
            gs_command_slot <= 4'd0;
        end else if (clear) begin
            state <= STATE_IDLE;
            gs_command_valid <= 4'd0;
        end else begin
            if (fetch_valid) begin
                fetch_count <= fetch_count + 6'd1;
            end

            if (pass_end) begin
                slot_index <= 2'd0;
                row <= 5'd0;
            end else if (token_valid) begin
                if (slot_index == last_slot) begin
                    slot_index <= 2'd0;
                    row <= row + 5'd1;
                end else begin
                    slot_index <= slot_index + 2'd1;
                end
            end

            case (state)
                STATE_IDLE: begin
                    if (grant_valid) begin
                        partition <= grant_index;
                        gs_command_valid <= 4'd1 << grant_index;
                        gs_command_store <= 1'b0;
                        gs_command_slot <= gs_request_slot[4*grant_index +: 4];
                        fetch_count <= 6'd0;
                        state <= STATE_FETCH_COMMAND;
                    end
                end
                STATE_FETCH_COMMAND: begin
                    if (command_accepted) begin
                        gs_command_valid <= 4'd0;
                        state <= STATE_FETCH_DATA;
                    end
                end
                STATE_FETCH_DATA: begin
                    if (fetch_valid & (fetch_count == 6'd31)) begin
                        step <= 2'd0;
                        row <= 5'd0;
                        slot_index <= 2'd0;
                        state <= STATE_GRAM;
                    end
                end
                STATE_GRAM: begin
                    if (pass_end) begin
                        state <= STATE_GRAM_DRAIN;
                    end
                end
                STATE_GRAM_DRAIN: begin
                    if (root_start) begin
                        state <= STATE_SCALAR;
                    end
                end
                STATE_SCALAR: begin
                    if (root_launch) begin
                        row <= 5'd0;
                        slot_index <= 2'd0;
                        state <= STATE_UPDATE;
                    end
                end
                STATE_UPDATE: begin
                    if (pass_end) begin
                        if (step[1]) begin
                            state <= STATE_UPDATE_DRAIN;
                        end else begin
                            step <= step + 2'd1;
                            state <= STATE_GRAM;
                        end
                    end
                end
                STATE_UPDATE_DRAIN: begin
                    if (pipeline_empty) begin
                        if (step == 2'd3) begin
                            gs_command_valid <= 4'd1 << partition;
                            gs_command_store <= 1'b1;
                            state <= STATE_STORE_COMMAND;
                        end else begin
                            step <= 2'd3;
                            row <= 5'd0;
                            slot_index <= 2'd0;
                            state <= STATE_GRAM;
                        end
                    end
                end
                STATE_STORE_COMMAND: begin
                    if (command_accepted) begin
                        gs_command_valid <= 4'd0;
                        store_count <= 6'd0;
                        state <= STATE_STORE_DATA;
                    end
                end
                STATE_STORE_DATA: begin
                    if (store_count[5] & (store_read_pipe == 2'b00)) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase

            if (store_read) begin
                store_count <= store_count + 6'd1;
            end
        end
    end

    // store words leave two cycles after their read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_read_pipe <= 2'b00;
            gs_write_valid <= 4'd0;
            gs_write_data <= 64'd0;
        end else if (clear) begin
            store_read_pipe <= 2'b00;
            gs_write_valid <= 4'd0;
        end else begin
            store_read_pipe <= {store_read_pipe[0], store_read};
            gs_write_valid <= store_read_pipe[1] ? (4'd1 << partition) : 4'd0;
            gs_write_data <= read_data0;
        end
    end

    assign idle = (state == STATE_IDLE);

endmodule
