// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST control and status registers.
// BIST start leaves through a four-phase handshake to the core, and status arrives as a held
// word that we refresh continuously and read in Capture-DR.
module snp_tap #(
    parameter IDCODE_VALUE = 32'h15350001
) (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output wire        bist_start_request,
    input  wire        bist_start_acknowledge,
    input  wire        status_request,
    input  wire [18:0] status_data,
    output wire        status_acknowledge
);

    localparam TEST_LOGIC_RESET = 4'hF;
    localparam RUN_TEST_IDLE = 4'hC;
    localparam SELECT_DR = 4'h7;
    localparam CAPTURE_DR = 4'h6;
    localparam SHIFT_DR = 4'h2;
    localparam EXIT1_DR = 4'h1;
    localparam PAUSE_DR = 4'h3;
    localparam EXIT2_DR = 4'h0;
    localparam UPDATE_DR = 4'h5;
    localparam SELECT_IR = 4'h4;
    localparam CAPTURE_IR = 4'hE;
    localparam SHIFT_IR = 4'hA;
    localparam EXIT1_IR = 4'h9;
    localparam PAUSE_IR = 4'hB;
    localparam EXIT2_IR = 4'h8;
    localparam UPDATE_IR = 4'hD;

    localparam IR_IDCODE = 4'b0001;
    localparam IR_MBIST_CONTROL = 4'b0010;
    localparam IR_MBIST_STATUS = 4'b0011;

    // Controller
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    reg [3:0] instruction;
    reg [3:0] instruction_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
            instruction_shift <= 4'd0;
        end else begin
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IR_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end
            if (state == CAPTURE_IR) begin
                instruction_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                instruction_shift <= {tdi, instruction_shift[3:1]};
            end
        end
    end

    wire select_idcode = (instruction == IR_IDCODE);
    wire select_control = (instruction == IR_MBIST_CONTROL);
    wire select_status = (instruction == IR_MBIST_STATUS);

    // Status from the core
    wire        status_capture;
    reg  [18:0] status;
    reg  [1:0]  status_age;
    wire        start_done;
    wire        start_send;

    snp_held_receiver u_status_receiver (
        .clk         (tck),
        .rst_n       (trst_n),
        .request     (status_request),
        .capture     (status_capture),
        .acknowledge (status_acknowledge)
    );

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status <= 19'd0;
        end else if (status_capture) begin
            status <= status_data;
        end
    end

    // A start is reported as busy until two status words loaded after it have arrived
    reg start_outstanding;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            status_age <= 2'd0;
        end else if (start_send || start_done) begin
            status_age <= 2'd0;
        end else if (status_capture && status_age != 2'd2) begin
            status_age <= status_age + 2'd1;
        end
    end

    wire [18:0] status_shown = start_outstanding ? {3'b001, status[15:0]} : status;

    // Data registers share one shift register, with the length set by the instruction
    reg [31:0] data_shift;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= IDCODE_VALUE;
            end else if (select_status) begin
                data_shift <= {13'd0, status_shown};
            end else begin
                data_shift <= 32'd0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift <= {tdi, data_shift[31:1]};
            end else if (select_status) begin
                data_shift[18:0] <= {tdi, data_shift[18:1]};
            end else begin
                data_shift[0] <= tdi;
            end
        end
    end

    // BIST start
    assign start_send = (state == UPDATE_DR) & select_control & data_shift[0];
    wire start_idle;

    snp_held_sender #(
        .WIDTH (1)
    ) u_start_sender (
        .clk         (tck),
        .rst_n       (trst_n),
        .send        (start_send),
        .data        (1'b1),
        .idle        (start_idle),
        .done        (start_done),
        .loading     (),
        .request     (bist_start_request),
        .held_data   (),
        .acknowledge (bist_start_acknowledge)
    );

    // Every start counts, also one that the sender drops because the core is in reset and
    // holds the acknowledge, and the words are counted again from the start and from the end
    // of its handshake.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_outstanding <= 1'b0;
        end else if (start_send) begin
            start_outstanding <= 1'b1;
        end else if (start_idle && !start_done && status_age == 2'd2) begin
            start_outstanding <= 1'b0;
        end
    end

    // TDO changes on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
