// Reset synchronizer: asynchronous assertion, release after two clock edges
module snp_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // Scan drives the reset straight from the pin
    assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
