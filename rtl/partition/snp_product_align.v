// Product alignment: left shift saturating to 48 bits, or right shift with round-half-up
module snp_product_align (
    input  wire signed [36:0] value,
    input  wire        [6:0]  shift,
    output reg  signed [47:0] aligned
);

    wire               left = ~shift[6];
    wire        [6:0]  right_amount = -shift;

    // left shift by at most 48
    wire signed [85:0] wide = {{49{value[36]}}, value} <<< shift[5:0];
    wire               fits = (wide[85:47] == {39{1'b0}}) || (wide[85:47] == {39{1'b1}});

    // right shift by at most 40 with the rounding bit added first
    wire signed [41:0] extended = {{5{value[36]}}, value};
    wire signed [41:0] half = 42'sd1 <<< (right_amount[5:0] - 6'd1);
    wire signed [41:0] rounded = (extended + half) >>> right_amount[5:0];

    always @(*) begin
        if (left) begin
            if (fits)
                aligned = wide[47:0];
            else if (value[36])
                aligned = {1'b1, 47'd0};
            else
                aligned = {1'b0, {47{1'b1}}};
        end else begin
            aligned = {{6{rounded[41]}}, rounded};
        end
    end

endmodule
