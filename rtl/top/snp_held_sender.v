// Source half of a four-phase held-data crossing
module snp_held_sender #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             send,
    input  wire [WIDTH-1:0] data,
    output wire             idle,
    output reg              done,
    output wire             loading,
    output reg              request,
    output reg  [WIDTH-1:0] held_data,
    input  wire             acknowledge
);

    wire acknowledge_sync;
    reg  start;
    reg  awaiting_release;

    // Reset to busy, so after our reset we wait for the far side's real acknowledge to be low
    snp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    assign idle = ~request & ~acknowledge_sync & ~start & ~awaiting_release;
    assign loading = start;

    // Handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            request <= 1'b0;
            awaiting_release <= 1'b0;
            done <= 1'b0;
        end else begin
            start <= send & idle;
            done <= awaiting_release & ~acknowledge_sync;
            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
            if (request & acknowledge_sync) begin
                awaiting_release <= 1'b1;
            end else if (~acknowledge_sync) begin
                awaiting_release <= 1'b0;
            end
        end
    end

    // Held data has no reset and loads only from a flop that is high while request and
    // acknowledge are both low, so a reset here never moves bits the far side may be sampling.
    always @(posedge clk) begin
        if (start) begin
            held_data <= data;
        end
    end

endmodule
