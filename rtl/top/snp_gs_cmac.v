// Complex multiply-accumulate of the Gram-Schmidt unit.
// A slot multiplies a 16-bit complex element a by an 18-bit complex operand b (a conjugated in
// accumulate mode) in two multiply stages, then either adds the product into one of four
// accumulators or rounds it by a right shift and saturates it to 16 bits, subtracted from the
// addend in update mode. A slot issued in cycle c gives its result in the result register during
// cycle c + 6, and its accumulator holds the sum during cycle c + 5.
module snp_gs_cmac (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clear,
    input  wire               issue_valid,
    input  wire [1:0]         issue_mode,
    input  wire [1:0]         issue_index,
    input  wire               issue_first,
    input  wire [15:0]        issue_a_real,
    input  wire [15:0]        issue_a_imag,
    input  wire [17:0]        issue_b_real,
    input  wire [17:0]        issue_b_imag,
    input  wire [31:0]        issue_addend,
    input  wire [5:0]         issue_shift,
    input  wire [8:0]         issue_tag,
    output reg                result_valid,
    output reg  [31:0]        result_data,
    output reg  [31:0]        result_addend,
    output reg  [8:0]         result_tag,
    output wire               busy,
    output wire [36:0]        norm,
    output wire [36:0]        inner1_real,
    output wire [36:0]        inner1_imag,
    output wire [36:0]        inner2_real,
    output wire [36:0]        inner2_imag,
    output wire [36:0]        inner3_real,
    output wire [36:0]        inner3_imag
);

    localparam MODE_ACCUMULATE = 2'd0;
    localparam MODE_UPDATE = 2'd2;

    // operand stage, which conjugates a in accumulate mode and keeps the shift as s - 1
    reg               operand_valid;
    reg        [1:0]  operand_mode;
    reg        [1:0]  operand_index;
    reg               operand_first;
    reg signed [15:0] a_real;
    reg signed [16:0] a_imag;
    reg signed [17:0] b_real;
    reg signed [17:0] b_imag;
    reg        [31:0] operand_addend;
    reg        [5:0]  operand_shift;
    reg        [8:0]  operand_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_mode <= 2'd0;
            operand_index <= 2'd0;
            operand_first <= 1'b0;
            a_real <= 16'sd0;
            a_imag <= 17'sd0;
            b_real <= 18'sd0;
            b_imag <= 18'sd0;
            operand_addend <= 32'd0;
            operand_shift <= 6'd0;
            operand_tag <= 9'd0;
        end else begin
            operand_valid <= issue_valid & ~clear;
            operand_mode <= issue_mode;
            operand_index <= issue_index;
            operand_first <= issue_first;
            a_real <= issue_a_real;
            a_imag <= (issue_mode == MODE_ACCUMULATE) ? -{issue_a_imag[15], issue_a_imag} : {issue_a_imag[15], issue_a_imag};
            b_real <= issue_b_real;
            b_imag <= issue_b_imag;
            operand_addend <= issue_addend;
            operand_shift <= issue_shift - 6'd1;
            operand_tag <= issue_tag;
        end
    end

    // multiply stage 1: b split into a signed upper and an unsigned lower half
    wire signed [9:0] b_real_low = {1'b0, b_real[8:0]};
    wire signed [9:0] b_imag_low = {1'b0, b_imag[8:0]};
    wire signed [8:0] b_real_high = b_real[17:9];
    wire signed [8:0] b_imag_high = b_imag[17:9];

    reg               partial_valid;
    reg        [1:0]  partial_mode;
    reg        [1:0]  partial_index;
    reg               partial_first;
    reg        [31:0] partial_addend;
    reg        [5:0]  partial_shift;
    reg        [8:0]  partial_tag;
    // a_real times an unsigned low half fits in 25 bits
    reg signed [24:0] rr_low;
    reg signed [24:0] rr_high;
    reg signed [25:0] qq_low;
    reg signed [24:0] qq_high;
    reg signed [24:0] rq_low;
    reg signed [24:0] rq_high;
    reg signed [25:0] qr_low;
    reg signed [24:0] qr_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_mode <= 2'd0;
            partial_index <= 2'd0;
            partial_first <= 1'b0;
            partial_addend <= 32'd0;
            partial_shift <= 6'd0;
            partial_tag <= 9'd0;
            rr_low <= 25'sd0;
            rr_high <= 25'sd0;
            qq_low <= 26'sd0;
            qq_high <= 25'sd0;
            rq_low <= 25'sd0;
            rq_high <= 25'sd0;
            qr_low <= 26'sd0;
            qr_high <= 25'sd0;
        end else begin
            partial_valid <= operand_valid & ~clear;
            partial_mode <= operand_mode;
            partial_index <= operand_index;
            partial_first <= operand_first;
            partial_addend <= operand_addend;
            partial_shift <= operand_shift;
            partial_tag <= operand_tag;
            rr_low <= a_real * b_real_low;
            rr_high <= a_real * b_real_high;
            qq_low <= a_imag * b_imag_low;
            qq_high <= a_imag * b_imag_high;
            rq_low <= a_real * b_imag_low;
            rq_high <= a_real * b_imag_high;
            qr_low <= a_imag * b_real_low;
            qr_high <= a_imag * b_real_high;
        end
    end

    // multiply stage 2
    reg               product_valid;
    reg        [1:0]  product_mode;
    reg        [1:0]  product_index;
    reg               product_first;
    reg        [31:0] product_addend;
    reg        [5:0]  product_shift;
    reg        [8:0]  product_tag;
    reg signed [33:0] rr;
    reg signed [33:0] qq;
    reg signed [33:0] rq;
    reg signed [33:0] qr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_mode <= 2'd0;
            product_index <= 2'd0;
            product_first <= 1'b0;
            product_addend <= 32'd0;
            product_shift <= 6'd0;
            product_tag <= 9'd0;
            rr <= 34'sd0;
            qq <= 34'sd0;
            rq <= 34'sd0;
            qr <= 34'sd0;
        end else begin
            product_valid <= partial_valid & ~clear;
            product_mode <= partial_mode;
            product_index <= partial_index;
            product_first <= partial_first;
            product_addend <= partial_addend;
            product_shift <= partial_shift;
            product_tag <= partial_tag;
            rr <= (rr_high <<< 9) + rr_low;
            qq <= (qq_high <<< 9) + qq_low;
            rq <= (rq_high <<< 9) + rq_low;
            qr <= (qr_high <<< 9) + qr_low;
        end
    end

    // complex combine
    reg               sum_valid;
    reg        [1:0]  sum_mode;
    reg        [1:0]  sum_index;
    reg               sum_first;
    reg        [31:0] sum_addend;
    reg        [5:0]  sum_shift;
    reg        [8:0]  sum_tag;
    reg signed [34:0] sum_real;
    reg signed [34:0] sum_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_mode <= 2'd0;
            sum_index <= 2'd0;
            sum_first <= 1'b0;
            sum_addend <= 32'd0;
            sum_shift <= 6'd0;
            sum_tag <= 9'd0;
            sum_real <= 35'sd0;
            sum_imag <= 35'sd0;
        end else begin
            sum_valid <= product_valid & ~clear;
            sum_mode <= product_mode;
            sum_index <= product_index;
            sum_first <= product_first;
            sum_addend <= product_addend;
            sum_shift <= product_shift;
            sum_tag <= product_tag;
            sum_real <= rr - qq;
            sum_imag <= rq + qr;
        end
    end

    // Accumulators are kept as a 20-bit low part, a 17-bit high part and the carry out of the last
    // low addition, which the next addition to the same accumulator adds into the high part. This
    // splits the 37-bit carry chain for back-to-back accumulation. A zero product resolves the
    // carry, so the sequencer ends each gram pass with one zero slot per accumulator.
    wire accumulate = sum_valid & (sum_mode == MODE_ACCUMULATE);

    reg  [19:0] low_real [0:3];
    reg  [16:0] high_real [0:3];
    reg  [3:0]  carry_real;
    reg  [19:0] low_imag [0:3];
    reg  [16:0] high_imag [0:3];
    reg  [3:0]  carry_imag;

    wire [36:0] sum_real_wide = {{2{sum_real[34]}}, sum_real};
    wire [36:0] sum_imag_wide = {{2{sum_imag[34]}}, sum_imag};

    // shared adders on the selected accumulator
    wire [19:0] selected_low_real = sum_first ? 20'd0 : low_real[sum_index];
    wire [16:0] selected_high_real = sum_first ? 17'd0 : high_real[sum_index];
    wire        selected_carry_real = ~sum_first & carry_real[sum_index];
    wire [19:0] selected_low_imag = (sum_first | (sum_index == 2'd0)) ? 20'd0 : low_imag[sum_index];
    wire [16:0] selected_high_imag = (sum_first | (sum_index == 2'd0)) ? 17'd0 : high_imag[sum_index];
    wire        selected_carry_imag = ~sum_first & (sum_index != 2'd0) & carry_imag[sum_index];

    wire [20:0] next_low_real = {1'b0, selected_low_real} + {1'b0, sum_real_wide[19:0]};
    wire [16:0] next_high_real = selected_high_real + sum_real_wide[36:20] + {16'd0, selected_carry_real};
    wire [20:0] next_low_imag = {1'b0, selected_low_imag} + {1'b0, sum_imag_wide[19:0]};
    wire [16:0] next_high_imag = selected_high_imag + sum_imag_wide[36:20] + {16'd0, selected_carry_imag};

    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_real <= 4'd0;
            carry_imag <= 4'd0;
            for (n = 0; n < 4; n = n + 1) begin
                low_real[n] <= 20'd0;
                high_real[n] <= 17'd0;
                low_imag[n] <= 20'd0;
                high_imag[n] <= 17'd0;
            end
        end else if (accumulate) begin
            low_real[sum_index] <= next_low_real[19:0];
            high_real[sum_index] <= next_high_real;
            carry_real[sum_index] <= next_low_real[20];
            if (sum_index != 2'd0) begin
                low_imag[sum_index] <= next_low_imag[19:0];
                high_imag[sum_index] <= next_high_imag;
                carry_imag[sum_index] <= next_low_imag[20];
            end
        end
    end

    assign norm = {high_real[0], low_real[0]};
    assign inner1_real = {high_real[1], low_real[1]};
    assign inner1_imag = {high_imag[1], low_imag[1]};
    assign inner2_real = {high_real[2], low_real[2]};
    assign inner2_imag = {high_imag[2], low_imag[2]};
    assign inner3_real = {high_real[3], low_real[3]};
    assign inner3_imag = {high_imag[3], low_imag[3]};

    // shift right by s - 1, the last bit shifted out decides the rounding
    reg               shifted_valid;
    reg               shifted_update;
    reg        [31:0] shifted_addend;
    reg        [8:0]  shifted_tag;
    reg signed [34:0] shifted_real;
    reg signed [34:0] shifted_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid <= 1'b0;
            shifted_update <= 1'b0;
            shifted_addend <= 32'd0;
            shifted_tag <= 9'd0;
            shifted_real <= 35'sd0;
            shifted_imag <= 35'sd0;
        end else begin
            shifted_valid <= sum_valid & (sum_mode != MODE_ACCUMULATE) & ~clear;
            shifted_update <= (sum_mode == MODE_UPDATE);
            shifted_addend <= sum_addend;
            shifted_tag <= sum_tag;
            shifted_real <= sum_real >>> sum_shift;
            shifted_imag <= sum_imag >>> sum_shift;
        end
    end

    // Round half up and subtract from the addend. The rounded value is half plus the last bit
    // shifted out, taken as a carry-in, and a half outside 17 bits saturates the result by its
    // sign alone, so the carry chain is only 18 bits long.
    wire signed [33:0] half_real = shifted_real[34:1];
    wire signed [33:0] half_imag = shifted_imag[34:1];
    wire        fits_real = (half_real[33:16] == {18{half_real[16]}});
    wire        fits_imag = (half_imag[33:16] == {18{half_imag[16]}});
    wire [17:0] addend_real = {{2{shifted_addend[15]}}, shifted_addend[15:0]};
    wire [17:0] addend_imag = {{2{shifted_addend[31]}}, shifted_addend[31:16]};
    wire [17:0] term_real = shifted_update ? ~{half_real[16], half_real[16:0]} : {half_real[16], half_real[16:0]};
    wire [17:0] term_imag = shifted_update ? ~{half_imag[16], half_imag[16:0]} : {half_imag[16], half_imag[16:0]};
    wire        round_carry_real = shifted_update ? ~shifted_real[0] : shifted_real[0];
    wire        round_carry_imag = shifted_update ? ~shifted_imag[0] : shifted_imag[0];
    wire [17:0] total_real = (shifted_update ? addend_real : 18'd0) + term_real + {17'd0, round_carry_real};
    wire [17:0] total_imag = (shifted_update ? addend_imag : 18'd0) + term_imag + {17'd0, round_carry_imag};

    // a large half drives the result to the end of its own sign, or the other end when subtracted
    function [15:0] saturate;
        input        fits;
        input        negative;
        input [17:0] value;
        begin
            if (!fits) begin
                saturate = negative ? 16'h8000 : 16'h7FFF;
            end else if (!value[17] && (value[16:15] != 2'b00)) begin
                saturate = 16'h7FFF;
            end else if (value[17] && (value[16:15] != 2'b11)) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    wire negative_real = half_real[33] ^ shifted_update;
    wire negative_imag = half_imag[33] ^ shifted_update;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_data <= 32'd0;
            result_addend <= 32'd0;
            result_tag <= 9'd0;
        end else begin
            result_valid <= shifted_valid & ~clear;
            result_data <= {saturate(fits_imag, negative_imag, total_imag), saturate(fits_real, negative_real, total_real)};
            result_addend <= shifted_addend;
            result_tag <= shifted_tag;
        end
    end

    assign busy = operand_valid | partial_valid | product_valid | sum_valid | shifted_valid | result_valid;

endmodule
