// Product alignment: left shift saturating to 48 bits, or floor right shift whose last bit shifted
// out is returned as round, for the accumulator to add as its carry (round half up)
module snp_product_align (
    input  wire signed [36:0] value,
    input  wire        [6:0]  shift,
    output reg  signed [47:0] aligned,
    output wire               round
);

    // significant bits besides the sign
    wire [36:0] magnitude = value ^ {37{value[36]}};
    reg  [5:0]  length;
    integer     i;

    always @(*) begin
        length = 6'd0;
        for (i = 0; i < 37; i = i + 1) begin
            if (magnitude[i])
                length = i + 1;
        end
    end

    // left shift by at most 48, saturating when length + shift passes 47
    wire signed [47:0] extended = {{11{value[36]}}, value};
    wire signed [47:0] shifted_left = extended <<< shift[5:0];
    wire               overflow = ({1'b0, length} + {1'b0, shift[5:0]}) > 7'd47;

    // right shift by n = -shift, 1 to 40: a floor shift by n - 1, which is ~shift, then one more
    wire signed [36:0] shifted_right = value >>> (~shift[5:0]);
    wire signed [36:0] floor = shifted_right >>> 1;

    assign round = shift[6] & shifted_right[0];

    always @(*) begin
        if (!shift[6]) begin
            if (!overflow)
                aligned = shifted_left;
            else if (value[36])
                aligned = {1'b1, 47'd0};
            else
                aligned = {1'b0, {47{1'b1}}};
        end else begin
            aligned = {{11{floor[36]}}, floor};
        end
    end

endmodule
