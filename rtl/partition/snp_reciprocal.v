// Reciprocal unit: 1/d from a normalized mantissa, a table seed and one Newton-Raphson step.
// The input d = value + beta * 2^14 is summed in the first stage, beside the leading-one search.
// beta is at least 2^15 (the sequencer's beta itself or 2^15), so only its low 15 bits come in.
// For 2^29 <= d < 2^47 it gives mantissa and exponent with d * 2^-30 close to
// 2^(t - 13) / mantissa. The result is in the output registers eight cycles after start.
module snp_reciprocal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [46:0] value,
    input  wire [14:0] beta_low,
    output reg         done,
    output reg  [17:0] mantissa,
    output reg  [5:0]  exponent
);

    reg  [7:0]  valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 8'd0;
        else
            valid <= {valid[6:0], start};
    end

    // input registers. A register for beta's top bit, constant after its
    // first load, was removed by synthesis and left its power-up value to
    // differ between the RTL and the netlist, so the bit is a constant here.
    reg  [46:0] value1;
    reg  [14:0] beta1;

    always @(posedge clk) begin
        if (start) begin
            value1 <= value;
            beta1 <= beta_low;
        end
    end

    // sum and leading one
    wire [46:0] sum = {value1[46:14] + {17'd0, 1'b1, beta1}, value1[13:0]};
    reg  [5:0]  lead;
    integer     bit_index;

    always @(*) begin
        lead = 6'd0;
        for (bit_index = 0; bit_index < 47; bit_index = bit_index + 1) begin
            if (sum[bit_index])
                lead = bit_index[5:0];
        end
    end

    reg  [46:0] value2;
    reg  [5:0]  lead2;

    always @(posedge clk) begin
        value2 <= sum;
        lead2 <= lead;
    end

    // normalize to 2^17 <= dn < 2^18
    reg  [17:0] normalized3;
    reg  [5:0]  lead3;
    wire [46:0] normalized_wide = value2 >> (lead2 - 6'd17);

    always @(posedge clk) begin
        normalized3 <= normalized_wide[17:0];
        lead3 <= lead2;
    end

    // seed
    wire [10:0] seed_value;

    snp_reciprocal_seed u_seed (
        .index (normalized3[16:10]),
        .seed  (seed_value)
    );

    reg  [17:0] normalized4;
    reg  [10:0] seed4;
    reg  [5:0]  lead4;

    always @(posedge clk) begin
        normalized4 <= normalized3;
        seed4 <= seed_value;
        lead4 <= lead3;
    end

    // Newton-Raphson: u = 2^29 - dn * seed, r = seed * (u >> 11). The product dn * seed is
    // registered as two partial products and summed with the subtraction in the next step.
    reg  [19:0] low_product5;
    reg  [19:0] high_product5;
    reg  [10:0] seed5;
    reg  [5:0]  lead5;

    always @(posedge clk) begin
        low_product5 <= normalized4[8:0] * seed4;
        high_product5 <= normalized4[17:9] * seed4;
        seed5 <= seed4;
        lead5 <= lead4;
    end

    wire [28:0] product5 = {high_product5, 9'd0} + {9'd0, low_product5};
    wire [29:0] correction = 30'd536870912 - {1'b0, product5};
    reg  [17:0] correction6;
    reg  [10:0] seed6;
    reg  [5:0]  lead6;

    always @(posedge clk) begin
        correction6 <= correction[28:11];
        seed6 <= seed5;
        lead6 <= lead5;
    end

    // the refined value is registered as two partial products as well
    reg  [19:0] low_refined7;
    reg  [19:0] high_refined7;
    reg  [5:0]  lead7;

    always @(posedge clk) begin
        low_refined7 <= seed6 * correction6[8:0];
        high_refined7 <= seed6 * correction6[17:9];
        lead7 <= lead6;
    end

    // round, limit to 2^17 - 1
    wire [28:0] refined7 = {high_refined7, 9'd0} + {9'd0, low_refined7};
    wire [18:0] rounded = (refined7 + 29'd1024) >> 11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            mantissa <= 18'd0;
            exponent <= 6'd0;
        end else begin
            done <= valid[6];
            if (valid[6]) begin
                mantissa <= (rounded > 19'd131071) ? 18'd131071 : rounded[17:0];
                exponent <= lead7;
            end
        end
    end

endmodule
