// Two-flop synchronizer for level signals
module snp_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= {WIDTH{RESET_VALUE[0]}};
            stable <= {WIDTH{RESET_VALUE[0]}};
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
