// Per-snapshot sequencer and datapath registers of the partition.
// A snapshot runs on a fixed schedule counted by step: y = W^H x, h = P y, then the residual
// e = x - W y with d = beta + y^H h, g = h / d and g / beta slotted in, the basis update and the
// inverse-correlation update, all on the one complex multiply-accumulate. Results come back
// tagged and are normalized, written to the snapshot buffer or written back to the memories.
module snp_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [3:0]  start_slot,
    input  wire [15:0] start_beta,
    output wire        running,
    output wire [7:0]  step_count,
    output wire        cmac_free,

    output reg  [3:0]  sample_element,
    input  wire [31:0] sample_data,
    output reg         residual_write,
    output reg  [3:0]  residual_element,
    output reg  [31:0] residual_data,
    output reg         residual_done,
    output wire        buffer_release,
    output reg         finish,

    output reg         basis0_enable,
    output reg         basis0_write,
    output reg  [7:0]  basis0_address,
    output wire [63:0] basis0_write_data,
    input  wire [63:0] basis0_read_data,
    output reg         basis1_enable,
    output reg         basis1_write,
    output reg  [7:0]  basis1_address,
    output wire [63:0] basis1_write_data,
    input  wire [63:0] basis1_read_data,
    output reg         matrix_enable,
    output reg         matrix_write,
    output reg  [7:0]  matrix_address,
    output reg  [47:0] matrix_write_data,
    input  wire [47:0] matrix_read_data
);

    // schedule (issue steps)
    localparam Y_FIRST = 3;
    localparam H_FIRST = 69;
    localparam D_FIRST = 91;
    localparam G_FIRST = 108;
    localparam GB_FIRST = 116;
    localparam W_FIRST = 164;
    localparam P_FIRST = 228;
    localparam LAST_ISSUE = 247;
    localparam MATRIX_READ_FIRST = 20;

    // result tags
    localparam KIND_Y = 3'd0;
    localparam KIND_H = 3'd1;
    localparam KIND_D = 3'd2;
    localparam KIND_E = 3'd3;
    localparam KIND_G = 3'd4;
    localparam KIND_GB = 3'd5;
    localparam KIND_W = 3'd6;
    localparam KIND_P = 3'd7;

    localparam INITIAL_EXPONENT = 6'd21;

    // helpers
    // Position of the highest set bit plus one, or zero when no bit is set. Halving the word
    // keeps the depth at the log of the width, where a loop over the bits gave a 48-gate chain.
    function [6:0] highest64;
        input [63:0] bits;
        reg   [31:0] half;
        reg   [15:0] quarter;
        reg   [7:0]  eighth;
        reg   [3:0]  sixteenth;
        reg   [1:0]  pair;
        reg   [5:0]  position;
        begin
            position[5] = (bits[63:32] != 32'd0);
            half = position[5] ? bits[63:32] : bits[31:0];
            position[4] = (half[31:16] != 16'd0);
            quarter = position[4] ? half[31:16] : half[15:0];
            position[3] = (quarter[15:8] != 8'd0);
            eighth = position[3] ? quarter[15:8] : quarter[7:0];
            position[2] = (eighth[7:4] != 4'd0);
            sixteenth = position[2] ? eighth[7:4] : eighth[3:0];
            position[1] = (sixteenth[3:2] != 2'd0);
            pair = position[1] ? sixteenth[3:2] : sixteenth[1:0];
            position[0] = pair[1];
            highest64 = (bits == 64'd0) ? 7'd0 : {1'b0, position} + 7'd1;
        end
    endfunction

    // bits besides the sign of the larger part of a complex value
    function [5:0] length48;
        input [47:0] real_part;
        input [47:0] imag_part;
        reg   [47:0] magnitude;
        reg   [6:0]  length;
        begin
            magnitude = (real_part ^ {48{real_part[47]}}) | (imag_part ^ {48{imag_part[47]}});
            length = highest64({16'd0, magnitude});
            length48 = length[5:0];
        end
    endfunction

    function [4:0] length21;
        input [20:0] real_part;
        input [20:0] imag_part;
        reg   [20:0] magnitude;
        reg   [6:0]  length;
        begin
            magnitude = (real_part ^ {21{real_part[20]}}) | (imag_part ^ {21{imag_part[20]}});
            length = highest64({43'd0, magnitude});
            length21 = length[4:0];
        end
    endfunction

    function [4:0] length18;
        input [35:0] value;
        reg   [17:0] magnitude;
        reg   [6:0]  length;
        begin
            magnitude = (value[17:0] ^ {18{value[17]}}) | (value[35:18] ^ {18{value[35]}});
            length = highest64({46'd0, magnitude});
            length18 = length[4:0];
        end
    endfunction

    // Rounding adds the last bit shifted out to the floor-shifted value. Only the kept bits are
    // incremented: when the floor value fits, the sum overflows only at the largest value, and
    // when it does not fit, the sum saturates the same way.
    function [17:0] round18;
        input [48:0] floor;
        input        round_bit;
        begin
            if ((floor[48:17] == {32{1'b0}}) || (floor[48:17] == {32{1'b1}}))
                round18 = ((floor[17:0] == 18'h1FFFF) && round_bit) ? 18'h1FFFF : floor[17:0] + {17'd0, round_bit};
            else
                round18 = floor[48] ? 18'h20000 : 18'h1FFFF;
        end
    endfunction

    function [15:0] round16;
        input [48:0] floor;
        input        round_bit;
        begin
            if ((floor[48:15] == {34{1'b0}}) || (floor[48:15] == {34{1'b1}}))
                round16 = ((floor[15:0] == 16'h7FFF) && round_bit) ? 16'h7FFF : floor[15:0] + {15'd0, round_bit};
            else
                round16 = floor[48] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    function [20:0] round21;
        input [48:0] floor;
        input        round_bit;
        begin
            if ((floor[48:20] == {29{1'b0}}) || (floor[48:20] == {29{1'b1}}))
                round21 = ((floor[20:0] == 21'h0FFFFF) && round_bit) ? 21'h0FFFFF : floor[20:0] + {20'd0, round_bit};
            else
                round21 = floor[48] ? 21'h100000 : 21'h0FFFFF;
        end
    endfunction

    // shift amounts beyond -40 and +48 give the same product alignment as the clamp
    function [6:0] clamp_shift;
        input signed [9:0] value;
        begin
            if (value > 10'sd48)
                clamp_shift = 7'd48;
            else if (value < -10'sd40)
                clamp_shift = -7'd40;
            else
                clamp_shift = value[6:0];
        end
    endfunction

    function [3:0] row_of;
        input [3:0] element;
        begin
            case (element)
                4'd0, 4'd1, 4'd2, 4'd3: row_of = 4'd0;
                4'd4, 4'd5, 4'd6: row_of = 4'd1;
                4'd7, 4'd8: row_of = 4'd2;
                default: row_of = 4'd3;
            endcase
        end
    endfunction

    function [3:0] column_of;
        input [3:0] element;
        begin
            case (element)
                4'd0: column_of = 4'd0;
                4'd1: column_of = 4'd1;
                4'd2: column_of = 4'd2;
                4'd3: column_of = 4'd3;
                4'd4: column_of = 4'd1;
                4'd5: column_of = 4'd2;
                4'd6: column_of = 4'd3;
                4'd7: column_of = 4'd2;
                4'd8: column_of = 4'd3;
                default: column_of = 4'd3;
            endcase
        end
    endfunction

    function [3:0] element_of;
        input [1:0] row;
        input [1:0] column;
        reg   [1:0] low;
        reg   [1:0] high;
        begin
            low = (row < column) ? row : column;
            high = (row < column) ? column : row;
            case ({low, high})
                4'b0000: element_of = 4'd0;
                4'b0001: element_of = 4'd1;
                4'b0010: element_of = 4'd2;
                4'b0011: element_of = 4'd3;
                4'b0101: element_of = 4'd4;
                4'b0110: element_of = 4'd5;
                4'b0111: element_of = 4'd6;
                4'b1010: element_of = 4'd7;
                4'b1011: element_of = 4'd8;
                default: element_of = 4'd9;
            endcase
        end
    endfunction

    // residual groups fill the steps around d, g and g/beta: {slot, column, row}
    function [6:0] residual_slot;
        input [7:0] at;
        reg   [7:0] offset;
        begin
            residual_slot = 7'd0;
            offset = 8'd0;
            if ((at >= 8'd85) && (at < 8'd89)) begin
                offset = at - 8'd85;
                residual_slot = {1'b1, offset[1:0], 4'd0};
            end else if ((at >= 8'd96) && (at < 8'd108)) begin
                offset = at - 8'd96;
                residual_slot = {1'b1, offset[1:0], 4'd1 + {2'd0, offset[3:2]}};
            end else if ((at >= 8'd112) && (at < 8'd116)) begin
                offset = at - 8'd112;
                residual_slot = {1'b1, offset[1:0], 4'd4};
            end else if ((at >= 8'd120) && (at < 8'd164)) begin
                offset = at - 8'd120;
                residual_slot = {1'b1, offset[1:0], 4'd5 + offset[5:2]};
            end
        end
    endfunction

    // a 16-bit sample pair as an 18-bit operand pair
    function [35:0] widen;
        input [31:0] sample;
        begin
            widen = {{2{sample[31]}}, sample[31:16], {2{sample[15]}}, sample[15:0]};
        end
    endfunction

    function diagonal;
        input [3:0] element;
        begin
            diagonal = (element == 4'd0) || (element == 4'd4) || (element == 4'd7) || (element == 4'd9);
        end
    endfunction

    // step counter
    reg  [7:0]  step;
    reg         active;
    reg  [3:0]  slot;
    reg  [15:0] beta;
    reg  [3:0]  tail_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
            active <= 1'b0;
            slot <= 4'd0;
            beta <= 16'd0;
            tail_slot <= 4'd0;
        end else begin
            if (start) begin
                step <= 8'd0;
                active <= 1'b1;
                slot <= start_slot;
                beta <= start_beta;
            end else if (active) begin
                step <= step + 8'd1;
                if (step == 8'd254)
                    active <= 1'b0;
            end
            if (active && (step == P_FIRST))
                tail_slot <= slot;
        end
    end

    assign running = active;
    assign step_count = step;
    assign cmac_free = ~active || (step >= LAST_ISSUE);
    assign buffer_release = active && (step == P_FIRST);

    wire [15:0] beta_effective = beta[15] ? beta : 16'h8000;

    // datapath registers
    reg  [35:0] y_value [0:3];
    reg  [35:0] h_value [0:3];
    reg  [4:0]  h_shift [0:3];
    reg  [35:0] g_value [0:3];
    reg  [4:0]  g_shift [0:3];
    reg  [35:0] gb_value [0:3];
    reg  [4:0]  gb_shift [0:3];
    reg  [41:0] matrix [0:9];
    reg  [5:0]  exponent;
    reg  [4:0]  largest;
    reg  [5:0]  exponent_lowered;
    reg  signed [5:0] renormalize;
    reg  [17:0] beta_factor;
    reg  [17:0] inverse_beta;
    reg  [15:0] inverted_beta;
    reg         inverse_valid;
    reg         reload;

    // 1/d stays in the reciprocal unit's output registers until the next snapshot's 1/beta
    wire        reciprocal_done;
    wire [17:0] reciprocal_mantissa;
    wire [5:0]  reciprocal_exponent;
    wire [17:0] d_inverse = reciprocal_mantissa;
    wire [5:0]  d_exponent = reciprocal_exponent;

    // issue decode, registered one step ahead so that operand selects come from flops
    wire [7:0]  next_step = start ? 8'd0 : step + 8'd1;
    wire        next_active = start || (active && (step != 8'd254));

    wire [6:0]  next_residual = next_active ? residual_slot(next_step) : 7'd0;
    wire        next_in_e = next_residual[6];
    wire [1:0]  next_e_column = next_residual[5:4];
    wire [3:0]  next_e_row = next_residual[3:0];

    reg         in_y;
    reg         in_h;
    reg         in_d;
    reg         in_g;
    reg         in_gb;
    reg         in_e;
    reg         in_w;
    reg         in_p;
    reg  [5:0]  y_index;
    reg  [3:0]  h_index;
    reg  [5:0]  w_index;
    reg  [4:0]  p_index;
    reg  [1:0]  d_row;
    reg  [1:0]  gain_index;
    reg  [3:0]  e_row;
    reg  [1:0]  e_column;
    reg         slot_conjugate;

    // Operand sources, one-hot by source and index, so that each operand is an AND-OR of
    // registered selects
    reg  [3:0]  a_basis_select;
    reg         a_matrix_select;
    reg  [3:0]  a_y_select;
    reg  [3:0]  a_h_select;
    reg  [3:0]  a_g_select;
    reg         b_sample_select;
    reg  [3:0]  b_y_select;
    reg  [3:0]  b_h_select;
    reg         b_inverse_select;
    reg         b_beta_select;
    reg         b_correction_select;
    reg  [3:0]  b_gb_select;

    // The matrix operand takes three steps: the element is decoded three steps ahead of its issue,
    // then the word is selected and its length taken, then it is rounded to 18 bits and the product
    // is shifted back. The words do not change between the matrix load and the end of the P update.
    wire [7:0]  matrix_ahead = step + 8'd3;
    wire [3:0]  ahead_h_index = matrix_ahead - H_FIRST;
    wire [4:0]  ahead_p_index = matrix_ahead - P_FIRST;
    reg  [3:0]  matrix_element;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            matrix_element <= 4'd0;
        else if (matrix_ahead >= P_FIRST)
            matrix_element <= ahead_p_index[4:1];
        else
            matrix_element <= element_of(ahead_h_index[3:2], ahead_h_index[1:0]);
    end

    // word select and length
    wire [41:0] matrix_selected = matrix[matrix_element];
    wire [4:0]  matrix_length = length21(matrix_selected[20:0], matrix_selected[41:21]);
    reg  [41:0] matrix_staged;
    reg  [1:0]  matrix_staged_shift;

    always @(posedge clk) begin
        matrix_staged <= matrix_selected;
        matrix_staged_shift <= (matrix_length > 5'd17) ? matrix_length - 5'd17 : 2'd0;
    end

    // rounding of the 21-bit mantissa to the 18-bit operand
    wire signed [21:0] matrix_half = (matrix_staged_shift == 2'd0) ? 22'sd0 : (22'sd1 <<< (matrix_staged_shift - 2'd1));
    wire signed [21:0] matrix_real_rounded = ($signed({matrix_staged[20], matrix_staged[20:0]}) + matrix_half) >>> matrix_staged_shift;
    wire signed [21:0] matrix_imag_rounded = ($signed({matrix_staged[41], matrix_staged[41:21]}) + matrix_half) >>> matrix_staged_shift;
    wire [17:0] matrix_real_operand = (matrix_real_rounded > 22'sd131071) ? 18'h1FFFF : matrix_real_rounded[17:0];
    wire [17:0] matrix_imag_operand = (matrix_imag_rounded > 22'sd131071) ? 18'h1FFFF : matrix_imag_rounded[17:0];

    reg  [41:0] matrix_word;
    reg  [35:0] matrix_operand;
    reg  [1:0]  matrix_shift;

    always @(posedge clk) begin
        matrix_word <= matrix_staged;
        matrix_operand <= {matrix_imag_operand, matrix_real_operand};
        matrix_shift <= matrix_staged_shift;
    end

    // buffer element and basis column of the next slot, so that both selects come from flops
    wire        next_in_y = next_active && (next_step >= Y_FIRST) && (next_step < Y_FIRST + 64);
    wire        next_in_w = next_active && (next_step >= W_FIRST) && (next_step < W_FIRST + 64);
    wire [5:0]  next_y_index = next_step - Y_FIRST;
    wire [5:0]  next_w_index = next_step - W_FIRST;
    wire [4:0]  next_p_index = next_step - P_FIRST;
    wire        next_in_h = next_active && (next_step >= H_FIRST) && (next_step < H_FIRST + 16);
    wire        next_in_d = next_active && (next_step >= D_FIRST) && (next_step < D_FIRST + 4);
    wire        next_in_g = next_active && (next_step >= G_FIRST) && (next_step < G_FIRST + 4);
    wire        next_in_gb = next_active && (next_step >= GB_FIRST) && (next_step < GB_FIRST + 4);
    wire        next_in_p = next_active && (next_step >= P_FIRST) && (next_step <= LAST_ISSUE);
    wire [3:0]  next_h_index = next_step - H_FIRST;
    wire        next_p_product = next_in_p && next_p_index[0];
    wire        next_p_scale = next_in_p && !next_p_index[0];
    reg  [1:0]  basis_column;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            basis_column <= 2'd0;
        else if (next_in_y)
            basis_column <= next_y_index[5:4];
        else if (next_in_e)
            basis_column <= next_e_column;
        else if (next_in_w)
            basis_column <= next_w_index[1:0];
        else
            basis_column <= 2'd0;
    end

    // The buffer element is decoded two steps ahead and its sample registered, so that the slot
    // takes the sample from a flop. A sample is never read in the step after it is written.
    wire [7:0]  following_step = next_step + 8'd1;
    wire        following_in_y = next_active && (following_step >= Y_FIRST) && (following_step < Y_FIRST + 64);
    wire        following_in_w = next_active && (following_step >= W_FIRST) && (following_step < W_FIRST + 64);
    wire [6:0]  following_residual = next_active ? residual_slot(following_step) : 7'd0;
    wire [5:0]  following_y_index = following_step - Y_FIRST;
    wire [5:0]  following_w_index = following_step - W_FIRST;
    reg  [31:0] sample_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_element <= 4'd0;
        else if (following_in_y)
            sample_element <= following_y_index[3:0];
        else if (following_residual[6])
            sample_element <= following_residual[3:0];
        else if (following_in_w)
            sample_element <= following_w_index[5:2];
        else
            sample_element <= 4'd0;
    end

    always @(posedge clk) begin
        sample_value <= sample_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_y <= 1'b0;
            in_h <= 1'b0;
            in_d <= 1'b0;
            in_g <= 1'b0;
            in_gb <= 1'b0;
            in_e <= 1'b0;
            in_w <= 1'b0;
            in_p <= 1'b0;
            y_index <= 6'd0;
            h_index <= 4'd0;
            w_index <= 6'd0;
            p_index <= 5'd0;
            d_row <= 2'd0;
            gain_index <= 2'd0;
            e_row <= 4'd0;
            e_column <= 2'd0;
            slot_conjugate <= 1'b0;
        end else begin
            in_y <= next_in_y;
            in_h <= next_in_h;
            in_d <= next_in_d;
            in_g <= next_in_g;
            in_gb <= next_in_gb;
            in_e <= next_in_e;
            in_w <= next_in_w;
            in_p <= next_in_p;
            y_index <= next_y_index;
            h_index <= next_h_index;
            w_index <= next_w_index;
            p_index <= next_p_index;
            d_row <= next_step - D_FIRST;
            gain_index <= next_step[1:0];
            e_row <= next_e_row;
            e_column <= next_e_column;
            slot_conjugate <= next_in_y || (next_in_h && (next_h_index[3:2] > next_h_index[1:0]))
                           || next_in_d || next_in_w || next_p_product;
        end
    end

    wire [1:0]  next_d_row = next_step - D_FIRST;
    wire [3:0]  next_p_row = row_of(next_p_index[4:1]);
    wire [3:0]  next_p_column = column_of(next_p_index[4:1]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_basis_select <= 4'd0;
            a_matrix_select <= 1'b0;
            a_y_select <= 4'd0;
            a_h_select <= 4'd0;
            a_g_select <= 4'd0;
            b_sample_select <= 1'b0;
            b_y_select <= 4'd0;
            b_h_select <= 4'd0;
            b_inverse_select <= 1'b0;
            b_beta_select <= 1'b0;
            b_correction_select <= 1'b0;
            b_gb_select <= 4'd0;
        end else begin
            a_basis_select <= next_in_y ? (4'd1 << next_y_index[5:4]) : next_in_e ? (4'd1 << next_e_column) : 4'd0;
            a_matrix_select <= next_in_h || next_p_scale;
            a_y_select <= next_in_d ? (4'd1 << next_d_row) : 4'd0;
            a_h_select <= next_in_g ? (4'd1 << next_step[1:0]) : next_p_product ? (4'd1 << next_p_column[1:0]) : 4'd0;
            a_g_select <= (next_in_gb || next_in_w) ? (4'd1 << next_step[1:0]) : 4'd0;
            b_sample_select <= next_in_y || next_in_w;
            b_y_select <= next_in_h ? (4'd1 << next_h_index[1:0]) : next_in_e ? (4'd1 << next_e_column) : 4'd0;
            b_h_select <= next_in_d ? (4'd1 << next_d_row) : 4'd0;
            b_inverse_select <= next_in_g;
            b_beta_select <= next_in_gb;
            b_correction_select <= next_p_scale;
            b_gb_select <= next_p_product ? (4'd1 << next_p_row[1:0]) : 4'd0;
        end
    end

    // basis element k of the row in the read registers
    reg  [31:0] basis_sample;

    always @(*) begin
        case (basis_column)
            2'd0: basis_sample = basis0_read_data[31:0];
            2'd1: basis_sample = basis0_read_data[63:32];
            2'd2: basis_sample = basis1_read_data[31:0];
            default: basis_sample = basis1_read_data[63:32];
        endcase
    end

    wire [31:0] basis_word [0:3];

    assign basis_word[0] = basis0_read_data[31:0];
    assign basis_word[1] = basis0_read_data[63:32];
    assign basis_word[2] = basis1_read_data[31:0];
    assign basis_word[3] = basis1_read_data[63:32];


    // exponents of the shifted products
    wire [1:0]  w_column = w_index[1:0];
    wire [3:0]  p_element = p_index[4:1];

    wire signed [9:0] d_shift = $signed({5'd0, h_shift[d_row]}) + $signed({4'd0, exponent_lowered}) - 10'sd38;

    // The W and P shifts are registered ahead of their slots. Their exponents are fixed once
    // g/beta is written, long before the first W slot.
    reg  [6:0]  w_shift [0:3];
    integer     gain;

    always @(posedge clk) begin
        for (gain = 0; gain < 4; gain = gain + 1)
            w_shift[gain] <= clamp_shift($signed({5'd0, g_shift[gain]}) + $signed({5'd0, h_shift[gain]})
                                         + $signed({4'd0, exponent_lowered}) - $signed({4'd0, d_exponent}) - 10'sd27);
    end

    // P shift from the element two steps ahead of its slot, in two steps
    wire [3:0]  ahead_row = row_of(matrix_element);
    wire [3:0]  ahead_column = column_of(matrix_element);
    reg  [6:0]  p_terms;
    reg  [6:0]  p_shift;

    always @(posedge clk) begin
        p_terms <= {2'd0, gb_shift[ahead_row[1:0]]} + {2'd0, g_shift[ahead_row[1:0]]}
                 + {2'd0, h_shift[ahead_row[1:0]]} + {2'd0, h_shift[ahead_column[1:0]]};
        p_shift <= clamp_shift($signed({3'd0, p_terms}) + $signed({4'd0, exponent_lowered})
                               - $signed({4'd0, d_exponent}) - 10'sd55);
    end

    // operands (a W slot takes g at the gain index, because W_FIRST is a multiple of four)
    reg  [35:0] operand_a;
    reg  [35:0] operand_b;
    integer     source;

    always @(*) begin
        operand_a = {36{a_matrix_select}} & matrix_operand;
        operand_b = ({36{b_sample_select}} & widen(sample_value))
                  | ({36{b_inverse_select}} & {18'd0, d_inverse})
                  | ({36{b_beta_select}} & {18'd0, beta_factor})
                  | ({36{b_correction_select}} & {18'd0, beta_factor - 18'd65536});
        for (source = 0; source < 4; source = source + 1) begin
            operand_a = operand_a
                      | ({36{a_basis_select[source]}} & widen(basis_word[source]))
                      | ({36{a_y_select[source]}} & y_value[source])
                      | ({36{a_h_select[source]}} & h_value[source])
                      | ({36{a_g_select[source]}} & g_value[source]);
            operand_b = operand_b
                      | ({36{b_y_select[source]}} & y_value[source])
                      | ({36{b_h_select[source]}} & h_value[source])
                      | ({36{b_gb_select[source]}} & gb_value[source]);
        end
    end

    reg         issue;
    reg         negate;
    reg  [6:0]  shift;
    reg         group_start;
    reg  [41:0] preload;
    reg  [1:0]  preload_scale;
    reg  [2:0]  tag_kind;
    reg  [5:0]  tag_index;
    reg         tag_last;

    always @(*) begin
        issue = 1'b0;
        negate = 1'b0;
        shift = 7'd0;
        group_start = 1'b1;
        preload = 42'd0;
        preload_scale = 2'd0;
        tag_kind = KIND_Y;
        tag_index = 6'd0;
        tag_last = 1'b1;

        if (in_y) begin
            // y[k] = sum over n of conj(W[n][k]) x[n]
            issue = 1'b1;
            group_start = (y_index[3:0] == 4'd0);
            tag_kind = KIND_Y;
            tag_index = {4'd0, y_index[5:4]};
            tag_last = (y_index[3:0] == 4'd15);
        end else if (in_h) begin
            // h[i] = sum over j of P[i][j] y[j]
            issue = 1'b1;
            shift = {5'd0, matrix_shift};
            group_start = (h_index[1:0] == 2'd0);
            tag_kind = KIND_H;
            tag_index = {4'd0, h_index[3:2]};
            tag_last = (h_index[1:0] == 2'd3);
        end else if (in_d) begin
            // q = sum of conj(y[i]) h[i]
            issue = 1'b1;
            shift = clamp_shift(d_shift);
            group_start = (d_row == 2'd0);
            tag_kind = KIND_D;
            tag_last = (d_row == 2'd3);
        end else if (in_g) begin
            issue = 1'b1;
            tag_kind = KIND_G;
            tag_index = {4'd0, gain_index};
        end else if (in_gb) begin
            issue = 1'b1;
            tag_kind = KIND_GB;
            tag_index = {4'd0, gain_index};
        end else if (in_e) begin
            // e[n] = x[n] - sum over k of W[n][k] y[k]
            issue = 1'b1;
            negate = 1'b1;
            group_start = (e_column == 2'd0);
            preload = {{5{sample_value[31]}}, sample_value[31:16], {5{sample_value[15]}}, sample_value[15:0]};
            preload_scale = 2'd0;
            tag_kind = KIND_E;
            tag_index = {2'd0, e_row};
            tag_last = (e_column == 2'd3);
        end else if (in_w) begin
            // W[n][k] += e[n] conj(g[k])
            issue = 1'b1;
            shift = w_shift[w_column];
            preload = {{5{basis_sample[31]}}, basis_sample[31:16], {5{basis_sample[15]}}, basis_sample[15:0]};
            preload_scale = 2'd2;
            tag_kind = KIND_W;
            tag_index = w_index;
        end else if (in_p) begin
            // P[i][j] = P + P (1/beta - 1) - conj(h[j]) gb[i]
            issue = 1'b1;
            tag_kind = KIND_P;
            tag_index = {2'd0, p_element};
            if (!p_index[0]) begin
                shift = {5'd0, matrix_shift};
                preload = matrix_word;
                preload_scale = 2'd3;
                tag_last = 1'b0;
            end else begin
                negate = 1'b1;
                shift = p_shift;
                group_start = 1'b0;
            end
        end
    end

    // multiply-accumulate
    wire        result_valid;
    wire [9:0]  result_tag;
    wire        upcoming_valid;
    wire [9:0]  upcoming_tag;
    wire [47:0] result_real;
    wire [47:0] result_imag;

    snp_complex_mac #(
        .TAG_WIDTH (10)
    ) u_complex_mac (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue         (issue),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .conjugate     (slot_conjugate),
        .negate        (negate),
        .shift         (shift),
        .start         (group_start),
        .preload       (preload),
        .preload_scale (preload_scale),
        .tag           ({tag_last, tag_kind, tag_index}),
        .result_valid  (result_valid),
        .result_tag    (result_tag),
        .upcoming_valid (upcoming_valid),
        .upcoming_tag  (upcoming_tag),
        .result_real   (result_real),
        .result_imag   (result_imag)
    );

    wire        result_last = result_valid && result_tag[9];
    wire [2:0]  result_kind = result_tag[8:6];
    wire [5:0]  result_index = result_tag[5:0];

    // result routing decoded a cycle early from the tag of the accumulate stage
    wire        upcoming_last = upcoming_valid && upcoming_tag[9];
    wire [2:0]  upcoming_kind = upcoming_tag[8:6];
    reg  [3:0]  y_capture;
    reg         w_low_capture;
    reg         write_w;
    reg         write_p;
    reg         write_e;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_capture <= 4'd0;
            w_low_capture <= 1'b0;
            write_w <= 1'b0;
            write_p <= 1'b0;
            write_e <= 1'b0;
        end else begin
            y_capture <= (upcoming_last && (upcoming_kind == KIND_Y)) ? (4'd1 << upcoming_tag[1:0]) : 4'd0;
            w_low_capture <= upcoming_last && (upcoming_kind == KIND_W) && !upcoming_tag[0];
            write_w <= upcoming_last && (upcoming_kind == KIND_W) && upcoming_tag[0];
            write_p <= upcoming_last && (upcoming_kind == KIND_P);
            write_e <= upcoming_last && (upcoming_kind == KIND_E);
        end
    end
    wire signed [48:0] real_wide = {result_real[47], result_real};
    wire signed [48:0] imag_wide = {result_imag[47], result_imag};

    // result rounding: y and W by 15, e by 13, P by 16 + renormalize (0 to 17), as a floor shift
    // with the last bit shifted out added back
    wire [17:0] y_real = round18(real_wide >>> 15, real_wide[14]);
    wire [17:0] y_imag = round18(imag_wide >>> 15, imag_wide[14]);
    wire [15:0] e_real = round16(real_wide >>> 13, real_wide[12]);
    wire [15:0] e_imag = round16(imag_wide >>> 13, imag_wide[12]);
    wire [15:0] w_real = round16(real_wide >>> 15, real_wide[14]);
    wire [15:0] w_imag = round16(imag_wide >>> 15, imag_wide[14]);

    // The P shift is registered less one, since renormalize is fixed from step D_FIRST + 10 until the
    // write-back ends. Each shifter half has its own copy of the amount (real and imaginary, bits 21
    // to 0 and 48 to 22), kept apart in synthesis, because one register fanned out to about a
    // hundred selects through four levels of placement buffers and missed setup on the P write-back
    // word (partition run 53).
    wire [4:0]  p_round = 5'd16 + renormalize[4:0];
    reg  [4:0]  real_low_less;
    reg  [4:0]  real_high_less;
    reg  [4:0]  imag_low_less;
    reg  [4:0]  imag_high_less;
    reg         real_low_zero;
    reg         real_high_zero;
    reg         imag_low_zero;
    reg         imag_high_zero;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_low_less <= 5'd15;
            real_high_less <= 5'd15;
            imag_low_less <= 5'd15;
            imag_high_less <= 5'd15;
            real_low_zero <= 1'b0;
            real_high_zero <= 1'b0;
            imag_low_zero <= 1'b0;
            imag_high_zero <= 1'b0;
        end else begin
            real_low_less <= p_round - 5'd1;
            real_high_less <= p_round - 5'd1;
            imag_low_less <= p_round - 5'd1;
            imag_high_less <= p_round - 5'd1;
            real_low_zero <= (p_round == 5'd0);
            real_high_zero <= (p_round == 5'd0);
            imag_low_zero <= (p_round == 5'd0);
            imag_high_zero <= (p_round == 5'd0);
        end
    end

    wire signed [48:0] real_low = real_low_zero ? (real_wide <<< 1) : (real_wide >>> real_low_less);
    wire signed [48:0] real_high = real_high_zero ? (real_wide <<< 1) : (real_wide >>> real_high_less);
    wire signed [48:0] imag_low = imag_low_zero ? (imag_wide <<< 1) : (imag_wide >>> imag_low_less);
    wire signed [48:0] imag_high = imag_high_zero ? (imag_wide <<< 1) : (imag_wide >>> imag_high_less);
    wire signed [48:0] real_partial = {real_high[48:22], real_low[21:0]};
    wire signed [48:0] imag_partial = {imag_high[48:22], imag_low[21:0]};
    wire [20:0] p_real = round21(real_partial >>> 1, real_partial[0]);
    wire [20:0] p_imag = round21(imag_partial >>> 1, imag_partial[0]);

    // normalization of h, g and g/beta in two steps
    wire [5:0]  result_length = length48(result_real, result_imag);

    wire [3:0]  result_select = 4'd1 << result_index[1:0];
    reg  [3:0]  h_capture;
    reg  [3:0]  g_capture;
    reg  [3:0]  gb_capture;
    reg  [4:0]  normalize_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_capture <= 4'd0;
            g_capture <= 4'd0;
            gb_capture <= 4'd0;
        end else begin
            h_capture <= (result_last && (result_kind == KIND_H)) ? result_select : 4'd0;
            g_capture <= (result_last && (result_kind == KIND_G)) ? result_select : 4'd0;
            gb_capture <= (result_last && (result_kind == KIND_GB)) ? result_select : 4'd0;
        end
    end

    // The second lowering shifts a q of 2^34 or more below 2^30, through the normalizer.
    wire [5:0]  q_length = length48(result_real, 48'd0);
    wire [4:0]  q_lower = (!result_real[47] && (q_length > 6'd34)) ? q_length - 6'd30 : 5'd0;

    // The first step already shifts by the multiple of eight in the amount, less one, decided
    // from the top bits rather than from the length. The second step shifts by the low three bits
    // of the amount, and its last bit shifted out is the round bit.
    wire [47:0] result_magnitude = (result_real ^ {48{result_real[47]}}) | (result_imag ^ {48{result_imag[47]}});
    wire        q_over = !result_real[47] && (result_real[46:45] != 2'd0);
    wire        q_above = !result_real[47] && (result_real[44:37] != 8'd0);
    wire        length_over = (result_magnitude[47:32] != 16'd0);
    wire [1:0]  coarse = (result_kind == KIND_D) ? {q_over, !q_over && q_above}
                                                 : {length_over, (result_magnitude[47:40] != 8'd0)
                                                                 || (!length_over && (result_magnitude[31:24] != 8'd0))};
    reg  signed [49:0] normalize_real;
    reg  signed [49:0] normalize_imag;

    always @(posedge clk) begin
        case (coarse)
            2'd0: normalize_real <= real_wide <<< 1;
            2'd1: normalize_real <= real_wide >>> 7;
            2'd2: normalize_real <= real_wide >>> 15;
            default: normalize_real <= real_wide >>> 23;
        endcase
        case (coarse)
            2'd0: normalize_imag <= imag_wide <<< 1;
            2'd1: normalize_imag <= imag_wide >>> 7;
            2'd2: normalize_imag <= imag_wide >>> 15;
            default: normalize_imag <= imag_wide >>> 23;
        endcase
        normalize_shift <= (result_kind == KIND_D) ? q_lower : (result_length > 6'd17) ? result_length - 6'd17 : 5'd0;
    end

    wire signed [49:0] normalize_real_partial = normalize_real >>> normalize_shift[2:0];
    wire signed [49:0] normalize_imag_partial = normalize_imag >>> normalize_shift[2:0];
    wire signed [48:0] normalize_real_floor = normalize_real_partial[49:1];
    wire signed [48:0] normalize_imag_floor = normalize_imag_partial[49:1];
    // the shift makes the floor value fit 18 bits, so only its low bits are needed
    wire [17:0] normalized_real = ((normalize_real_floor[17:0] == 18'h1FFFF) && normalize_real_partial[0])
                                ? 18'h1FFFF : normalize_real_floor[17:0] + {17'd0, normalize_real_partial[0]};
    wire [17:0] normalized_imag = ((normalize_imag_floor[17:0] == 18'h1FFFF) && normalize_imag_partial[0])
                                ? 18'h1FFFF : normalize_imag_floor[17:0] + {17'd0, normalize_imag_partial[0]};

    // Exponent lowering from a bound on y^H h, collected as the h results leave the normalizer.
    // The maximum over h[0] to h[2] and its comparisons are registered ahead of step D_FIRST - 1,
    // when the term of h[3] has just arrived. The lowered exponent is 77 - bound.
    reg  [6:0]  term;
    reg  [6:0]  bound_early;
    reg  [6:0]  lowering_limit;
    reg         early_below;
    reg         early_over;
    reg  [6:0]  lowered_early;
    wire [6:0]  bound = (h_capture[0] || (term > bound_early)) ? term : bound_early;

    always @(posedge clk) begin
        term <= {2'd0, length18(y_value[result_index[1:0]])} + {1'd0, result_length};
        if (h_capture != 4'd0)
            bound_early <= bound;
        lowering_limit <= 7'd77 - {1'b0, exponent};
        early_below <= (bound_early <= lowering_limit);
        early_over <= (bound_early > 7'd77);
        lowered_early <= 7'd77 - bound_early;
    end

    wire        below_limit = (term <= lowering_limit) && early_below;
    wire        over = (term > 7'd77) || early_over;
    wire [6:0]  lowered_late = 7'd77 - term;
    wire [6:0]  lowered = (term > bound_early) ? lowered_late : lowered_early;
    wire [5:0]  exponent_next = below_limit ? exponent
                              : over ? 6'd0
                              : lowered[5:0];

    // new exponent, with the 1/beta scaling skipped at the ceiling
    wire signed [6:0] renormalize_wanted = ($signed({2'd0, largest}) - 7'sd19 < -7'sd16) ? -7'sd16 : $signed({2'd0, largest}) - 7'sd19;
    wire signed [7:0] exponent_wanted = $signed({2'd0, exponent_lowered}) + renormalize_wanted;
    wire        ceiling = (exponent_wanted > 8'sd63);
    wire signed [7:0] to_ceiling = 8'sd63 - $signed({2'd0, exponent_lowered});
    wire signed [7:0] to_floor = -$signed({2'd0, exponent_lowered});

    // d, its reciprocal and 1/beta. The unit adds beta itself, to a q that is below 2^34 after
    // the lowering, or to zero for 1/beta and for a negative q.
    wire        d_result = result_last && (result_kind == KIND_D);
    reg         reciprocal_for_d;
    wire        reciprocal_for_beta = active && (step == 8'd0) && (!inverse_valid || (inverted_beta != beta));
    wire        q_positive = reciprocal_for_d && !normalize_real[49];
    wire [46:0] reciprocal_input = {12'd0, normalize_real_floor[34:0] & {35{q_positive}}};
    reg         reciprocal_target_d;

    snp_reciprocal u_reciprocal (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (reciprocal_for_d | reciprocal_for_beta),
        .value    (reciprocal_input),
        .beta_low (beta_effective[14:0]),
        .done     (reciprocal_done),
        .mantissa (reciprocal_mantissa),
        .exponent (reciprocal_exponent)
    );

    // matrix staging
    wire [3:0]  matrix_load_element = step - (MATRIX_READ_FIRST + 3);
    wire        matrix_load = active && (step >= MATRIX_READ_FIRST + 3) && (step < MATRIX_READ_FIRST + 13);
    wire        matrix_check = active && (step == MATRIX_READ_FIRST + 13);
    wire        matrix_lost = matrix[0][20] || (matrix[0][20:0] == 21'd0)
                            || matrix[4][20] || (matrix[4][20:0] == 21'd0)
                            || matrix[7][20] || (matrix[7][20:0] == 21'd0)
                            || matrix[9][20] || (matrix[9][20:0] == 21'd0);

    // the largest length is the length of all magnitudes ORed together
    reg  [20:0] matrix_magnitudes;
    integer     k;
    integer     word;

    always @(*) begin
        matrix_magnitudes = 21'd0;
        for (k = 0; k < 10; k = k + 1)
            matrix_magnitudes = matrix_magnitudes | (matrix[k][20:0] ^ {21{matrix[k][20]}}) | (matrix[k][41:21] ^ {21{matrix[k][41]}});
    end

    wire [4:0]  matrix_largest = length21(matrix_magnitudes, 21'd0);

    always @(posedge clk) begin
        if (matrix_load) begin
            matrix[matrix_load_element] <= matrix_read_data[41:0];
            if (matrix_load_element == 4'd0)
                exponent <= matrix_read_data[47:42];
        end else if (matrix_check && matrix_lost) begin
            for (word = 0; word < 10; word = word + 1)
                matrix[word] <= diagonal(word[3:0]) ? {21'd0, 21'h080000} : 42'd0;
            exponent <= INITIAL_EXPONENT;
        end
        if (active && (step == MATRIX_READ_FIRST + 14))
            largest <= matrix_largest;
    end

    // result capture
    reg  [15:0] w_low_real;
    reg  [15:0] w_low_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_write <= 1'b0;
            residual_element <= 4'd0;
            residual_data <= 32'd0;
            residual_done <= 1'b0;
            finish <= 1'b0;
            reload <= 1'b0;
            reciprocal_for_d <= 1'b0;
            reciprocal_target_d <= 1'b0;
            inverse_valid <= 1'b0;
            inverted_beta <= 16'd0;
            inverse_beta <= 18'd0;
            exponent_lowered <= 6'd0;
            renormalize <= 6'sd0;
            beta_factor <= 18'd0;
        end else begin
            residual_write <= write_e;
            residual_element <= result_index[3:0];
            residual_data <= {e_imag, e_real};
            residual_done <= write_e && (result_index[3:0] == 4'd15);
            finish <= write_p && (result_index[3:0] == 4'd9);

            reciprocal_for_d <= d_result;
            if (d_result)
                reload <= (real_wide < -$signed({19'd0, beta_effective, 13'd0}));

            if (reciprocal_for_d) begin
                reciprocal_target_d <= 1'b1;
            end else if (reciprocal_for_beta) begin
                reciprocal_target_d <= 1'b0;
                inverted_beta <= beta;
                inverse_valid <= 1'b1;
            end

            if (reciprocal_done && !reciprocal_target_d)
                inverse_beta <= reciprocal_mantissa;

            if (active && (step == D_FIRST - 1))
                exponent_lowered <= exponent_next;
            else if (reciprocal_for_d)
                exponent_lowered <= exponent_lowered - {1'b0, normalize_shift};

            // new exponent, after the second lowering
            if (active && (step == D_FIRST + 10)) begin
                if (ceiling) begin
                    beta_factor <= 18'd65536;
                    renormalize <= to_ceiling[5:0];
                end else if (exponent_wanted < 8'sd0) begin
                    beta_factor <= inverse_beta;
                    renormalize <= to_floor[5:0];
                end else begin
                    beta_factor <= inverse_beta;
                    renormalize <= renormalize_wanted[5:0];
                end
            end
        end
    end

    integer     column;

    always @(posedge clk) begin
        for (column = 0; column < 4; column = column + 1) begin
            if (y_capture[column])
                y_value[column] <= {y_imag, y_real};
            if (h_capture[column]) begin
                h_value[column] <= {normalized_imag, normalized_real};
                h_shift[column] <= normalize_shift;
            end
            if (g_capture[column]) begin
                g_value[column] <= reload ? 36'd0 : {normalized_imag, normalized_real};
                g_shift[column] <= normalize_shift;
            end
            if (gb_capture[column]) begin
                gb_value[column] <= {normalized_imag, normalized_real};
                gb_shift[column] <= normalize_shift;
            end
        end

        if (w_low_capture) begin
            w_low_real <= w_real;
            w_low_imag <= w_imag;
        end
    end

    // memory requests: reads three steps ahead of their issue step, write-back from results
    wire [7:0]  ahead = step + 8'd3;
    wire [7:0]  y_ahead = ahead - Y_FIRST;
    wire        read_y = active && (ahead >= Y_FIRST) && (ahead < Y_FIRST + 64);
    wire        read_e = active && ((ahead == 8'd85)
                         || ((((ahead >= 8'd96) && (ahead < 8'd108)) || (ahead == 8'd112)
                         || ((ahead >= 8'd120) && (ahead < 8'd164))) && (ahead[1:0] == 2'd0)));
    wire [3:0]  read_e_row = (ahead == 8'd85) ? 4'd0
                           : (ahead < 8'd108) ? 4'd1 + ((ahead - 8'd96) >> 2)
                           : (ahead == 8'd112) ? 4'd4
                           : 4'd5 + ((ahead - 8'd120) >> 2);
    wire        read_w = active && (ahead >= W_FIRST) && (ahead < W_FIRST + 64) && (ahead[1:0] == 2'd0);
    wire [3:0]  read_w_row = (ahead - W_FIRST) >> 2;
    wire        read_matrix = active && (step >= MATRIX_READ_FIRST) && (step < MATRIX_READ_FIRST + 10);
    wire [3:0]  read_matrix_element = step - MATRIX_READ_FIRST;

    wire [3:0]  write_p_element = result_index[3:0];
    wire [47:0] p_word = reload ? (diagonal(write_p_element) ? {INITIAL_EXPONENT, 21'd0, 21'h080000} : {INITIAL_EXPONENT, 42'd0})
                                : {exponent_lowered + renormalize, diagonal(write_p_element) ? 21'd0 : p_imag, p_real};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            basis0_enable <= 1'b0;
            basis0_write <= 1'b0;
            basis0_address <= 8'd0;
            basis1_enable <= 1'b0;
            basis1_write <= 1'b0;
            basis1_address <= 8'd0;
            matrix_enable <= 1'b0;
            matrix_write <= 1'b0;
            matrix_address <= 8'd0;
        end else begin
            basis0_enable <= 1'b0;
            basis0_write <= 1'b0;
            basis1_enable <= 1'b0;
            basis1_write <= 1'b0;
            matrix_enable <= 1'b0;
            matrix_write <= 1'b0;

            if (read_y) begin
                if (y_ahead[5]) begin
                    basis1_enable <= 1'b1;
                    basis1_address <= {slot, y_ahead[3:0]};
                end else begin
                    basis0_enable <= 1'b1;
                    basis0_address <= {slot, y_ahead[3:0]};
                end
            end else if (read_e || read_w) begin
                basis0_enable <= 1'b1;
                basis0_address <= {slot, read_e ? read_e_row : read_w_row};
                basis1_enable <= 1'b1;
                basis1_address <= {slot, read_e ? read_e_row : read_w_row};
            end

            if (write_w) begin
                if (result_index[1]) begin
                    basis1_enable <= 1'b1;
                    basis1_write <= 1'b1;
                    basis1_address <= {slot, result_index[5:2]};
                end else begin
                    basis0_enable <= 1'b1;
                    basis0_write <= 1'b1;
                    basis0_address <= {slot, result_index[5:2]};
                end
            end

            if (read_matrix) begin
                matrix_enable <= 1'b1;
                matrix_address <= {slot, read_matrix_element};
            end else if (write_p) begin
                matrix_enable <= 1'b1;
                matrix_write <= 1'b1;
                matrix_address <= {tail_slot, write_p_element};
            end
        end
    end

    reg  [63:0] basis_write_data;

    assign basis0_write_data = basis_write_data;
    assign basis1_write_data = basis_write_data;

    always @(posedge clk) begin
        if (write_w)
            basis_write_data <= {w_imag, w_real, w_low_imag, w_low_real};
        if (write_p)
            matrix_write_data <= p_word;
    end

endmodule
