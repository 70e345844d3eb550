// Inverse square root of a column norm, and the projection factors of the other columns.
// The norm is normalized by an even shift, a 32-entry table gives the seed and two Newton-Raphson
// steps refine it, all on one 18x18 multiplier with two stages. The inner products are
// normalized to 18-bit mantissas and multiplied by the squared root to give inner / norm.
// A start pulse runs a fixed sequence of phases, and launch tells the sequencer when the
// update pass can begin.
module snp_inverse_sqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        start,
    input  wire [1:0]  count,
    input  wire [35:0] norm,
    input  wire [36:0] inner1_real,
    input  wire [36:0] inner1_imag,
    input  wire [36:0] inner2_real,
    input  wire [36:0] inner2_imag,
    input  wire [36:0] inner3_real,
    input  wire [36:0] inner3_imag,
    output wire        launch,
    output reg  [16:0] root,
    output reg  [4:0]  scale_shift,
    output reg  [17:0] factor1_real,
    output reg  [17:0] factor1_imag,
    output reg  [5:0]  factor1_shift,
    output reg  [17:0] factor2_real,
    output reg  [17:0] factor2_imag,
    output reg  [5:0]  factor2_shift,
    output reg  [17:0] factor3_real,
    output reg  [17:0] factor3_imag,
    output reg  [5:0]  factor3_shift
);

    reg        busy;
    reg [4:0]  phase;
    reg [16:0] x;
    reg [4:0]  half_shift;
    reg [16:0] root_square;

    // seed table, entry i is 2^19 / sqrt(2i + 1) rounded (1/sqrt at the interval midpoint)
    reg [16:0] seed;

    always @(*) begin
        case (x[16:12])
            5'd8:    seed = 17'd127159;
            5'd9:    seed = 17'd120280;
            5'd10:   seed = 17'd114409;
            5'd11:   seed = 17'd109322;
            5'd12:   seed = 17'd104858;
            5'd13:   seed = 17'd100899;
            5'd14:   seed = 17'd97358;
            5'd15:   seed = 17'd94165;
            5'd16:   seed = 17'd91267;
            5'd17:   seed = 17'd88621;
            5'd18:   seed = 17'd86192;
            5'd19:   seed = 17'd83953;
            5'd20:   seed = 17'd81880;
            5'd21:   seed = 17'd79953;
            5'd22:   seed = 17'd78156;
            5'd23:   seed = 17'd76475;
            5'd24:   seed = 17'd74898;
            5'd25:   seed = 17'd73415;
            5'd26:   seed = 17'd72016;
            5'd27:   seed = 17'd70695;
            5'd28:   seed = 17'd69444;
            5'd29:   seed = 17'd68256;
            5'd30:   seed = 17'd67128;
            5'd31:   seed = 17'd66054;
            default: seed = 17'd0;
        endcase
    end

    // Leading zeros of a 36-bit word, 36 for zero. Each level of the tree joins two halves and
    // takes the lower half's count where the upper half is zero. A priority loop over the bits
    // was mapped as a chain of about 40 gates, the worst path of top runs 53 to 57.
    function [5:0] leading_zeros;
        input [35:0] value;
        reg [63:0]  padded;
        reg [63:0]  zero;
        reg [383:0] count;
        reg         upper_zero;
        reg [5:0]   upper_count;
        reg [5:0]   lower_count;
        integer level;
        integer group;
        begin
            padded = {value, 28'hFFFFFFF};
            zero = ~padded;
            count = 384'd0;
            for (level = 1; level <= 6; level = level + 1) begin
                for (group = 0; group < (64 >> level); group = group + 1) begin
                    upper_zero = zero[2 * group + 1];
                    upper_count = count[(2 * group + 1) * 6 +: 6];
                    lower_count = count[2 * group * 6 +: 6];
                    zero[group] = upper_zero & zero[2 * group];
                    count[group * 6 +: 6] = upper_zero ? (lower_count | (6'd1 << (level - 1))) : upper_count;
                end
            end
            leading_zeros = count[5:0];
        end
    endfunction

    // norm normalization by an even shift
    wire [5:0]  norm_zeros = leading_zeros(norm);
    wire [5:0]  norm_shift = {norm_zeros[5:1], 1'b0};
    wire [35:0] norm_normalized = norm << norm_shift;

    // inner product normalization, shared by the three pairs. The pair of
    // phase n + 1 is selected into a register in phase n, which keeps the
    // phase decode out of the normalizing shift.
    reg  [36:0] select_real;
    reg  [36:0] select_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_real <= 37'd0;
            select_imag <= 37'd0;
        end else if (busy) begin
            case (phase[1:0])
                2'd0: begin
                    select_real <= inner1_real;
                    select_imag <= inner1_imag;
                end
                2'd1: begin
                    select_real <= inner2_real;
                    select_imag <= inner2_imag;
                end
                default: begin
                    select_real <= inner3_real;
                    select_imag <= inner3_imag;
                end
            endcase
        end
    end

    wire [35:0] magnitude_bits = (select_real[35:0] ^ {36{select_real[36]}}) | (select_imag[35:0] ^ {36{select_imag[36]}});
    wire [5:0]  sign_bits = leading_zeros(magnitude_bits);

    wire [36:0] real_normalized = select_real << sign_bits;
    wire [36:0] imag_normalized = select_imag << sign_bits;
    wire signed [7:0] shift_wide = 8'sd15 + $signed({2'b00, sign_bits}) - $signed({2'b00, half_shift, 1'b0});
    wire [5:0] factor_shift = (shift_wide < 8'sd1) ? 6'd1 : (shift_wide > 8'sd35) ? 6'd35 : shift_wide[5:0];

    // multiplier, two stages
    reg signed [17:0] operand_a;
    reg signed [17:0] operand_b;
    // operand_a times the unsigned low half fits in 27 bits
    reg signed [26:0] partial_low;
    reg signed [26:0] partial_high;
    reg signed [35:0] product;

    wire signed [9:0] operand_b_low = {1'b0, operand_b[8:0]};
    wire signed [8:0] operand_b_high = operand_b[17:9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low <= 27'sd0;
            partial_high <= 27'sd0;
            product <= 36'sd0;
        end else begin
            partial_low <= operand_a * operand_b_low;
            partial_high <= operand_a * operand_b_high;
            product <= (partial_high <<< 9) + partial_low;
        end
    end

    // Newton-Raphson terms taken from the product
    wire [16:0] product_b = product[33:17];
    wire [16:0] product_e = product[32:16];
    wire [17:0] three_less_e = 18'd196608 - {1'b0, product_e};
    wire [16:0] product_h = three_less_e[17:1];
    wire [16:0] product_root = (product[33:16] > 18'd131071) ? 17'd131071 : product[32:16];
    wire [17:0] product_factor = product[34:17];

    // phase sequence
    wire [4:0] last_phase = (count == 2'd0) ? 5'd18 : (5'd23 + {2'b00, count, 1'b0});

    // The update pass starts before the last factor is written, because its slot i of row 0
    // reaches the CMAC five cycles after launch plus i, just after root or factor i is final.
    wire [4:0] launch_phase = (count == 2'd0) ? 5'd14 : (5'd19 + {3'b000, count});

    assign launch = busy & (phase == launch_phase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase <= 5'd0;
        end else if (clear) begin
            busy <= 1'b0;
            phase <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            phase <= 5'd0;
        end else if (busy) begin
            phase <= phase + 5'd1;
            if (phase == last_phase) begin
                busy <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 17'd0;
            half_shift <= 5'd0;
            root <= 17'd0;
            root_square <= 17'd0;
            scale_shift <= 5'd0;
            operand_a <= 18'sd0;
            operand_b <= 18'sd0;
            factor1_real <= 18'd0;
            factor1_imag <= 18'd0;
            factor1_shift <= 6'd0;
            factor2_real <= 18'd0;
            factor2_imag <= 18'd0;
            factor2_shift <= 6'd0;
            factor3_real <= 18'd0;
            factor3_imag <= 18'd0;
            factor3_shift <= 6'd0;
        end else if (start) begin
            x <= norm_normalized[35:19];
            half_shift <= norm_shift[5:1];
        end else if (busy) begin
            case (phase)
                5'd0: begin
                    root <= seed;
                    scale_shift <= 5'd20 - half_shift;
                    operand_a <= {1'b0, x};
                    operand_b <= {1'b0, seed};
                end
                5'd1: begin
                    factor1_real <= real_normalized[36:19];
                    factor1_imag <= imag_normalized[36:19];
                    factor1_shift <= factor_shift;
                end
                5'd2: begin
                    factor2_real <= real_normalized[36:19];
                    factor2_imag <= imag_normalized[36:19];
                    factor2_shift <= factor_shift;
                end
                5'd3: begin
                    factor3_real <= real_normalized[36:19];
                    factor3_imag <= imag_normalized[36:19];
                    factor3_shift <= factor_shift;
                    operand_a <= {1'b0, product_b};
                    operand_b <= {1'b0, root};
                end
                5'd6, 5'd15: begin
                    operand_a <= {1'b0, root};
                    operand_b <= {1'b0, product_h};
                end
                5'd9: begin
                    root <= product_root;
                    operand_a <= {1'b0, x};
                    operand_b <= {1'b0, product_root};
                end
                5'd12: begin
                    operand_a <= {1'b0, product_b};
                    operand_b <= {1'b0, root};
                end
                5'd18: begin
                    root <= product_root;
                    operand_a <= {1'b0, product_root};
                    operand_b <= {1'b0, product_root};
                end
                5'd21: begin
                    root_square <= product_b;
                    operand_a <= factor1_real;
                    operand_b <= {1'b0, product_b};
                end
                5'd22: begin
                    operand_a <= factor1_imag;
                    operand_b <= {1'b0, root_square};
                end
                5'd23: begin
                    operand_a <= factor2_real;
                    operand_b <= {1'b0, root_square};
                end
                5'd24: begin
                    factor1_real <= product_factor;
                    operand_a <= factor2_imag;
                end
                5'd25: begin
                    factor1_imag <= product_factor;
                    operand_a <= factor3_real;
                end
                5'd26: begin
                    factor2_real <= product_factor;
                    operand_a <= factor3_imag;
                end
                5'd27: begin
                    factor2_imag <= product_factor;
                end
                5'd28: begin
                    factor3_real <= product_factor;
                end
                5'd29: begin
                    factor3_imag <= product_factor;
                end
                default: begin
                end
            endcase
        end
    end

endmodule
