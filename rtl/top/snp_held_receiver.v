// Destination half of a four-phase held-data crossing
module snp_held_receiver #(
    parameter RESET_ACKNOWLEDGE = 0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire request,
    output wire capture,
    output reg  acknowledge
);

    wire request_sync;

    // With RESET_ACKNOWLEDGE = 1 a request that is open across our reset is dropped, not taken
    snp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (RESET_ACKNOWLEDGE)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = request_sync & ~acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= RESET_ACKNOWLEDGE[0];
        end else begin
            acknowledge <= request_sync;
        end
    end

endmodule
