// One snapshot buffer: 16 complex samples, loaded by beats and overwritten by the residual.
// Every sample has its own clock gate, so a sample register needs no hold multiplexer.
module snp_snapshot_buffer (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        load,
    input  wire [2:0]  load_beat,
    input  wire [63:0] load_data,
    input  wire        write,
    input  wire [3:0]  write_element,
    input  wire [31:0] write_data,
    input  wire [3:0]  read_element,
    output wire [31:0] read_data,
    input  wire [2:0]  output_beat,
    output wire [63:0] output_data
);

    wire [31:0] samples [0:15];

    genvar element;
    generate
        for (element = 0; element < 16; element = element + 1) begin : sample
            wire        gated_clk;
            reg  [31:0] value;

            snp_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((load && (load_beat == element / 2)) || (write && (write_element == element))),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (load)
                    value <= (element % 2) ? load_data[63:32] : load_data[31:0];
                else
                    value <= write_data;
            end

            assign samples[element] = value;
        end
    endgenerate

    assign read_data = samples[read_element];
    assign output_data = {samples[{output_beat, 1'b1}], samples[{output_beat, 1'b0}]};

endmodule
