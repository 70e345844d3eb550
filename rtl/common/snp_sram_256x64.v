// 256x64 single-port SRAM with read register and BIST compare
module snp_sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data,
    input  wire        bist_enable,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_address,
    input  wire        bist_pattern,
    input  wire        bist_clear,
    output reg         bist_fail
);

    wire [63:0] macro_data;
    reg         bist_read_issued;
    reg         bist_pattern_issued;
    reg         bist_compare;
    reg         bist_expected;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({64{bist_pattern}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // A_DOUT has this flop as its only load, placed at the macro pins
    always @(posedge clk) begin
        read_data <= macro_data;
    end

    // BIST compare on the read register, one cycle after the macro output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_issued <= 1'b0;
            bist_pattern_issued <= 1'b0;
            bist_compare <= 1'b0;
            bist_expected <= 1'b0;
        end else begin
            bist_read_issued <= bist_enable & bist_men & bist_ren & ~bist_wen;
            bist_pattern_issued <= bist_pattern;
            bist_compare <= bist_read_issued;
            bist_expected <= bist_pattern_issued;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_compare && (read_data != {64{bist_expected}})) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
