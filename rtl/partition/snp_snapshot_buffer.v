// One snapshot buffer: 16 complex samples, loaded by beats and overwritten by the residual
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

    wire gated_clk;

    snp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load | write),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    reg  [31:0] samples [0:15];
    integer     element;

    always @(posedge gated_clk) begin
        for (element = 0; element < 16; element = element + 1) begin
            if (load && (load_beat == element[3:1])) begin
                if (element[0])
                    samples[element] <= load_data[63:32];
                else
                    samples[element] <= load_data[31:0];
            end else if (write && (write_element == element[3:0])) begin
                samples[element] <= write_data;
            end
        end
    end

    assign read_data = samples[read_element];
    assign output_data = {samples[{output_beat, 1'b1}], samples[{output_beat, 1'b0}]};

endmodule
