// Writes the initial basis and inverse-correlation words of all 16 channels after reset
// or an init request: W is the first four identity columns, P the identity with exponent 21.
module snp_memory_init (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request,
    output reg         busy,
    output reg         enable,
    output reg  [7:0]  address,
    output wire [63:0] basis0_data,
    output wire [63:0] basis1_data,
    output wire [47:0] matrix_data
);

    reg  [8:0]  count;

    // the words follow from the address register alone
    wire [3:0]  row = address[3:0];
    wire        diagonal = (row == 4'd0) || (row == 4'd4) || (row == 4'd7) || (row == 4'd9);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
            count <= 9'd0;
            enable <= 1'b0;
            address <= 8'd0;
        end else begin
            enable <= 1'b0;
            if (request) begin
                busy <= 1'b1;
                count <= 9'd0;
            end else if (busy) begin
                if (count == 9'd256) begin
                    busy <= 1'b0;
                end else begin
                    enable <= 1'b1;
                    address <= count[7:0];
                    count <= count + 9'd1;
                end
            end
        end
    end

    assign basis0_data = (row == 4'd0) ? 64'h0000_0000_0000_4000
                       : (row == 4'd1) ? 64'h0000_4000_0000_0000 : 64'd0;
    assign basis1_data = (row == 4'd2) ? 64'h0000_0000_0000_4000
                       : (row == 4'd3) ? 64'h0000_4000_0000_0000 : 64'd0;
    assign matrix_data = diagonal ? {6'd21, 21'd0, 21'h080000}
                       : (row < 4'd10) ? {6'd21, 42'd0} : 48'd0;

endmodule
