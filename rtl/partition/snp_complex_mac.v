// Pipelined complex multiply-accumulate with 18-bit operands and 48-bit accumulators.
// The last slot of a group issued in cycle c has its accumulator value in the result register
// during cycle c + 5: operand register, two multiply stages (partial products of three real
// products, then the complex sum), product alignment by a signed shift, and a saturating accumulate.
// The first slot of a group starts from a preload (zero, x, W, P mantissa or beta) instead of the
// accumulator. A tag travels with every slot so that the sequencer can route the result, and its
// top bit marks the last slot of a group.
module snp_complex_mac #(
    parameter TAG_WIDTH = 9
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 issue,
    input  wire [35:0]          operand_a,
    input  wire [35:0]          operand_b,
    input  wire                 conjugate,
    input  wire                 negate,
    input  wire [6:0]           shift,
    input  wire                 start,
    input  wire [41:0]          preload,
    input  wire [1:0]           preload_scale,
    input  wire [TAG_WIDTH-1:0] tag,

    output reg                  result_valid,
    output reg  [TAG_WIDTH-1:0] result_tag,
    output wire                 upcoming_valid,
    output wire [TAG_WIDTH-1:0] upcoming_tag,
    output wire [47:0]          result_real,
    output wire [47:0]          result_imag
);

    localparam signed [48:0] ACC_MAX = 49'sh0_7FFF_FFFF_FFFF;
    localparam signed [48:0] ACC_MIN = -49'sh0_8000_0000_0000;

    // Operand stage, with the sums of the three-product form formed ahead of the register. The
    // factor a_i of the third product is inverted here unless the slot is conjugated, and
    // b_r + b_i is added back in the second multiply stage, so that the third product is
    // always added.
    wire signed [17:0]  a_real = operand_a[17:0];
    wire signed [17:0]  a_imag = operand_a[35:18];
    wire signed [17:0]  b_real = operand_b[17:0];
    wire signed [17:0]  b_imag = operand_b[35:18];

    reg                 valid1;
    reg signed [17:0]   a_real1;
    reg signed [18:0]   a_imag1;
    reg signed [17:0]   b_real1;
    reg signed [18:0]   sum_a1;
    reg signed [18:0]   difference_b1;
    reg signed [18:0]   sum_b1;
    reg                 conjugate1;
    reg                 negate1;
    reg        [6:0]    shift1;
    reg                 start1;
    reg        [41:0]   preload1;
    reg        [1:0]    scale1;
    reg [TAG_WIDTH-1:0] tag1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            tag1 <= {TAG_WIDTH{1'b0}};
        end else begin
            valid1 <= issue;
            tag1 <= tag;
        end
    end

    always @(posedge clk) begin
        a_real1 <= a_real;
        a_imag1 <= conjugate ? {a_imag[17], a_imag} : ~{a_imag[17], a_imag};
        b_real1 <= b_real;
        sum_a1 <= conjugate ? ({a_real[17], a_real} - {a_imag[17], a_imag}) : ({a_real[17], a_real} + {a_imag[17], a_imag});
        difference_b1 <= {b_imag[17], b_imag} - {b_real[17], b_real};
        sum_b1 <= {b_real[17], b_real} + {b_imag[17], b_imag};
        conjugate1 <= conjugate;
        negate1 <= negate;
        shift1 <= shift;
        start1 <= start;
        preload1 <= preload;
        scale1 <= preload_scale;
    end

    // multiply stage 1: three real products (a_r + a_i) b_r, a_r (b_i - b_r) and a_i (b_r + b_i),
    // each with one factor split into a signed high and an unsigned low part
    wire signed [9:0]  b_real_low = {1'b0, b_real1[8:0]};
    wire signed [8:0]  b_real_high = b_real1[17:9];
    wire signed [9:0]  a_real_low = {1'b0, a_real1[8:0]};
    wire signed [8:0]  a_real_high = a_real1[17:9];
    wire signed [9:0]  a_imag_low = {1'b0, a_imag1[8:0]};
    wire signed [9:0]  a_imag_high = a_imag1[18:9];

    reg                 valid2;
    reg signed [28:0]   first_low2;
    reg signed [27:0]   first_high2;
    reg signed [28:0]   second_low2;
    reg signed [27:0]   second_high2;
    reg signed [28:0]   third_low2;
    reg signed [28:0]   third_high2;
    reg signed [18:0]   third_carry2;
    reg                 negate2;
    reg        [6:0]    shift2;
    reg                 start2;
    reg        [41:0]   preload2;
    reg        [1:0]    scale2;
    reg [TAG_WIDTH-1:0] tag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            tag2 <= {TAG_WIDTH{1'b0}};
        end else begin
            valid2 <= valid1;
            tag2 <= tag1;
        end
    end

    always @(posedge clk) begin
        first_low2 <= sum_a1 * b_real_low;
        first_high2 <= sum_a1 * b_real_high;
        second_low2 <= difference_b1 * a_real_low;
        second_high2 <= difference_b1 * a_real_high;
        third_low2 <= sum_b1 * a_imag_low;
        third_high2 <= sum_b1 * a_imag_high;
        third_carry2 <= conjugate1 ? 19'sd0 : sum_b1;
        negate2 <= negate1;
        shift2 <= shift1;
        start2 <= start1;
        preload2 <= preload1;
        scale2 <= scale1;
    end

    // multiply stage 2: real = first + third, imag = first + second
    wire signed [38:0] first = ({{11{first_high2[27]}}, first_high2} <<< 9) + {{10{first_low2[28]}}, first_low2};
    wire signed [38:0] second = ({{11{second_high2[27]}}, second_high2} <<< 9) + {{10{second_low2[28]}}, second_low2};
    wire signed [38:0] third = ({{10{third_high2[28]}}, third_high2} <<< 9) + {{10{third_low2[28]}}, third_low2}
                             + {{20{third_carry2[18]}}, third_carry2};
    wire signed [38:0] product_real = first + third;
    wire signed [38:0] product_imag = first + second;

    reg                 valid3;
    reg signed [36:0]   real3;
    reg signed [36:0]   imag3;
    reg                 negate3;
    reg        [6:0]    shift3;
    reg                 start3;
    reg        [41:0]   preload3;
    reg        [1:0]    scale3;
    reg [TAG_WIDTH-1:0] tag3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
            tag3 <= {TAG_WIDTH{1'b0}};
        end else begin
            valid3 <= valid2;
            tag3 <= tag2;
        end
    end

    always @(posedge clk) begin
        real3 <= product_real[36:0];
        imag3 <= product_imag[36:0];
        negate3 <= negate2;
        shift3 <= shift2;
        start3 <= start2;
        preload3 <= preload2;
        scale3 <= scale2;
    end

    // Alignment. A subtracting slot registers the inverted product with the inverted round bit as
    // its carry, so that the accumulator subtracts the rounded product as a whole.
    wire signed [47:0] aligned_real;
    wire signed [47:0] aligned_imag;
    wire               round_real;
    wire               round_imag;

    snp_product_align u_align_real (
        .value   (real3),
        .shift   (shift3),
        .aligned (aligned_real),
        .round   (round_real)
    );

    snp_product_align u_align_imag (
        .value   (imag3),
        .shift   (shift3),
        .aligned (aligned_imag),
        .round   (round_imag)
    );

    reg                 valid4;
    reg signed [48:0]   real4;
    reg signed [48:0]   imag4;
    reg                 carry_real4;
    reg                 carry_imag4;
    reg [TAG_WIDTH-1:0] tag4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
            tag4 <= {TAG_WIDTH{1'b0}};
        end else begin
            valid4 <= valid3;
            tag4 <= tag3;
        end
    end

    always @(posedge clk) begin
        real4 <= negate3 ? ~{aligned_real[47], aligned_real} : {aligned_real[47], aligned_real};
        imag4 <= negate3 ? ~{aligned_imag[47], aligned_imag} : {aligned_imag[47], aligned_imag};
        carry_real4 <= negate3 ^ round_real;
        carry_imag4 <= negate3 ^ round_imag;
    end

    // preload scales: x << 13, beta << 14, W << 15, P mantissa << 16
    wire signed [20:0] preload_real3 = preload3[20:0];
    wire signed [20:0] preload_imag3 = preload3[41:21];
    wire signed [47:0] preload_real_wide = {{27{preload_real3[20]}}, preload_real3};
    wire signed [47:0] preload_imag_wide = {{27{preload_imag3[20]}}, preload_imag3};
    wire signed [47:0] preload_real_scaled = preload_real_wide <<< (5'd13 + {3'd0, scale3});
    wire signed [47:0] preload_imag_scaled = preload_imag_wide <<< (5'd13 + {3'd0, scale3});

    // Saturating accumulate. The accumulator is loaded with the preload when the first slot of a
    // group enters the accumulate stage, so that the add sees no select in front of it.
    reg signed [47:0] acc_real;
    reg signed [47:0] acc_imag;

    wire signed [48:0] sum_real = {acc_real[47], acc_real} + real4 + {48'd0, carry_real4};
    wire signed [48:0] sum_imag = {acc_imag[47], acc_imag} + imag4 + {48'd0, carry_imag4};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            result_valid <= valid4;
            result_tag <= tag4;
        end
    end

    // a 49-bit sum of two 48-bit values has overflowed when its two top bits differ
    wire [47:0] saturated_real = (sum_real[48] != sum_real[47]) ? (sum_real[48] ? ACC_MIN[47:0] : ACC_MAX[47:0]) : sum_real[47:0];
    wire [47:0] saturated_imag = (sum_imag[48] != sum_imag[47]) ? (sum_imag[48] ? ACC_MIN[47:0] : ACC_MAX[47:0]) : sum_imag[47:0];

    // The result register is a copy loaded only by the last slot of a group, so that the
    // accumulator feedback does not carry the load of every result consumer.
    reg  [47:0] final_real;
    reg  [47:0] final_imag;

    always @(posedge clk) begin
        if (valid3 && start3) begin
            acc_real <= preload_real_scaled;
            acc_imag <= preload_imag_scaled;
        end else if (valid4) begin
            acc_real <= saturated_real;
            acc_imag <= saturated_imag;
        end
        if (valid4 && tag4[TAG_WIDTH-1]) begin
            final_real <= saturated_real;
            final_imag <= saturated_imag;
        end
    end

    // tag of the result in the next cycle, so that its handling can be registered
    assign upcoming_valid = valid4;
    assign upcoming_tag = tag4;

    assign result_real = final_real;
    assign result_imag = final_imag;

endmodule
