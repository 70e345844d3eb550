// Partition arbiter of the Gram-Schmidt unit.
// Partitions with both a request and an urgent snapshot go first, otherwise every requesting
// partition is a candidate. Among candidates the search starts after the partition served last,
// and the pointer moves only when the sequencer takes the grant.
module snp_gs_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire [3:0] request,
    input  wire [3:0] urgent,
    input  wire       take,
    output wire       grant_valid,
    output reg  [1:0] grant_index
);

    reg [1:0] last;

    wire [3:0] urgent_request = request & urgent;
    wire [3:0] candidates = (urgent_request != 4'd0) ? urgent_request : request;

    // first candidate after the last one served
    reg [1:0] offset;
    reg       found;
    integer   i;

    always @(*) begin
        found = 1'b0;
        grant_index = 2'd0;
        for (i = 1; i <= 4; i = i + 1) begin
            offset = last + i[1:0];
            if (!found && candidates[offset]) begin
                found = 1'b1;
                grant_index = offset;
            end
        end
    end

    assign grant_valid = found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 2'd3;
        end else if (clear) begin
            last <= 2'd3;
        end else if (take && found) begin
            last <= grant_index;
        end
    end

endmodule
