// Basis swap port of the Gram-Schmidt unit. A fetch reads the channel's 32 basis words
// (memory 0 rows 0 to 15, then memory 1) on 32 consecutive cycles, a store writes them back
// in the same order as they arrive. Commands are accepted only while no snapshot computes.
module snp_swap_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        boundary,
    input  wire        command_valid,
    input  wire        command_store,
    input  wire [3:0]  command_slot,
    output reg         command_ready,
    output reg         read_valid,
    output reg  [63:0] read_data,
    input  wire        write_valid,
    input  wire [63:0] write_data,
    output wire        active,
    output reg         fetch_accepted,
    output reg         store_done,
    output reg  [3:0]  slot,
    output reg         basis0_enable,
    output reg         basis0_write,
    output reg         basis1_enable,
    output reg         basis1_write,
    output reg  [7:0]  address,
    output reg  [63:0] basis_write_data,
    input  wire [63:0] basis0_read_data,
    input  wire [63:0] basis1_read_data
);

    // pin registers
    reg         valid_pin;
    reg         store_pin;
    reg  [3:0]  slot_pin;
    reg         ready_shown;
    reg         write_valid_pin;
    reg  [63:0] write_data_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
            store_pin <= 1'b0;
            slot_pin <= 4'd0;
            ready_shown <= 1'b0;
            write_valid_pin <= 1'b0;
        end else begin
            valid_pin <= command_valid;
            store_pin <= command_store;
            slot_pin <= command_slot;
            ready_shown <= command_ready;
            write_valid_pin <= write_valid;
        end
    end

    always @(posedge clk) begin
        write_data_pin <= write_data;
    end

    reg         fetching;
    reg         storing;
    reg  [5:0]  word;
    reg  [2:0]  read_pipe;
    reg  [2:0]  read_memory;

    wire        accept = valid_pin && ready_shown;

    assign active = fetching || storing || accept || valid_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_ready <= 1'b0;
            fetching <= 1'b0;
            storing <= 1'b0;
            word <= 6'd0;
            slot <= 4'd0;
            fetch_accepted <= 1'b0;
            store_done <= 1'b0;
            read_pipe <= 3'd0;
            read_memory <= 3'd0;
            read_valid <= 1'b0;
            basis0_enable <= 1'b0;
            basis0_write <= 1'b0;
            basis1_enable <= 1'b0;
            basis1_write <= 1'b0;
            address <= 8'd0;
        end else begin
            command_ready <= valid_pin && !accept && !command_ready && boundary && !fetching && !storing;
            fetch_accepted <= 1'b0;
            store_done <= 1'b0;
            basis0_enable <= 1'b0;
            basis0_write <= 1'b0;
            basis1_enable <= 1'b0;
            basis1_write <= 1'b0;

            if (accept) begin
                slot <= slot_pin;
                word <= 6'd0;
                if (store_pin) begin
                    storing <= 1'b1;
                end else begin
                    fetching <= 1'b1;
                    fetch_accepted <= 1'b1;
                end
            end

            // fetch reads, one word a cycle
            if (fetching) begin
                address <= {slot, word[3:0]};
                if (word[4])
                    basis1_enable <= 1'b1;
                else
                    basis0_enable <= 1'b1;
                word <= word + 6'd1;
                if (word == 6'd31)
                    fetching <= 1'b0;
            end

            // store writes as words arrive
            if (storing && write_valid_pin) begin
                address <= {slot, word[3:0]};
                if (word[4]) begin
                    basis1_enable <= 1'b1;
                    basis1_write <= 1'b1;
                end else begin
                    basis0_enable <= 1'b1;
                    basis0_write <= 1'b1;
                end
                word <= word + 6'd1;
                if (word == 6'd31) begin
                    storing <= 1'b0;
                    store_done <= 1'b1;
                end
            end

            // read data leaves three cycles after the address register
            read_pipe <= {read_pipe[1:0], fetching};
            read_memory <= {read_memory[1:0], word[4]};
            read_valid <= read_pipe[2];
        end
    end

    always @(posedge clk) begin
        basis_write_data <= write_data_pin;
        read_data <= read_memory[2] ? basis1_read_data : basis0_read_data;
    end

endmodule
