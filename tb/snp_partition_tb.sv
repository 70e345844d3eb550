// Port-level testbench of snp_partition: counters, Gram-Schmidt requests and the swap port
`timescale 1ns / 1ps

module snp_partition_tb;

  localparam int WATCHDOG_CYCLES = 5000;
  localparam int INIT_CYCLES = 257;
  localparam int READ_DELAY = 6;
  localparam int WORDS = 32;

  real clk_period = 7.142;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.142;
    #(0.9);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // ports
  logic rst_n = 1'b0;

  logic snap_in_valid = 1'b0;
  wire snap_in_ready;
  logic [63:0] snap_in_data = 64'd0;
  logic [5:0] snap_in_channel = 6'd0;
  logic snap_in_abort = 1'b0;
  wire snap_out_valid;
  logic snap_out_ready = 1'b1;
  wire [63:0] snap_out_data;
  wire [5:0] snap_out_channel;

  logic [15:0] cfg_beta = 16'hFD71;
  logic [10:0] cfg_interval = 11'd1024;
  logic [15:0] cfg_enable = 16'hFFFF;

  wire gs_request;
  wire [3:0] gs_request_slot;
  wire gs_urgent;
  logic gs_command_valid = 1'b0;
  logic gs_command_store = 1'b0;
  logic [3:0] gs_command_slot = 4'd0;
  wire gs_command_ready;
  wire gs_read_valid;
  wire [63:0] gs_read_data;
  logic gs_write_valid = 1'b0;
  logic [63:0] gs_write_data = 64'd0;

  wire bist_fail;
  wire idle;
  wire init_busy;
  wire [3:0] scan_out;

  snp_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .snap_in_valid(snap_in_valid),
    .snap_in_ready(snap_in_ready),
    .snap_in_data(snap_in_data),
    .snap_in_channel(snap_in_channel),
    .snap_in_abort(snap_in_abort),
    .snap_out_valid(snap_out_valid),
    .snap_out_ready(snap_out_ready),
    .snap_out_data(snap_out_data),
    .snap_out_channel(snap_out_channel),
    .cfg_beta(cfg_beta),
    .cfg_interval(cfg_interval),
    .cfg_enable(cfg_enable),
    .gs_request(gs_request),
    .gs_request_slot(gs_request_slot),
    .gs_urgent(gs_urgent),
    .gs_command_valid(gs_command_valid),
    .gs_command_store(gs_command_store),
    .gs_command_slot(gs_command_slot),
    .gs_command_ready(gs_command_ready),
    .gs_read_valid(gs_read_valid),
    .gs_read_data(gs_read_data),
    .gs_write_valid(gs_write_valid),
    .gs_write_data(gs_write_data),
    .bist_enable(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_address(8'd0),
    .bist_pattern(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .init_request(1'b0),
    .idle(idle),
    .init_busy(init_busy)
  );

  // failure and progress
  string test_name = "";
  int cycle = 0;
  int last_progress = 0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s: %s (%0.3f ns, clk cycle %0d)", test_name, message, $realtime, cycle);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d clk cycles", WATCHDOG_CYCLES));
  end

  // swap port monitor: a transfer is the cycle with valid and ready, ready lasts one cycle,
  // and no command is taken while the memories initialize
  bit ready_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (gs_command_ready && init_busy)
        fail("gs_command_ready high while init_busy is high");
      if (gs_command_ready && ready_before)
        fail("gs_command_ready high for two cycles in a row");
    end
    ready_before = gs_command_ready;
  end

  // residual beats leaving
  int beats_out = 0;

  always @(posedge clk) begin
    if (rst_n && snap_out_valid && snap_out_ready) begin
      beats_out = beats_out + 1;
      last_progress = cycle;
    end
  end

  // one snapshot, with cfg_interval set to new_interval between beats 4 and 5 when given
  int snapshots_in = 0;

  task automatic send_snapshot(input logic [5:0] channel, input int new_interval = -1);
    for (int b = 0; b < 8; b++) begin
      @(negedge clk);
      if (b == 4 && new_interval >= 0)
        cfg_interval = new_interval[10:0];
      snap_in_valid = 1'b1;
      snap_in_channel = channel;
      snap_in_data = {$urandom, $urandom} & 64'h0FFF_0FFF_0FFF_0FFF;
      do
        @(posedge clk);
      while (!snap_in_ready);
      last_progress = cycle;
    end
    @(negedge clk);
    snap_in_valid = 1'b0;
    snapshots_in = snapshots_in + 1;
  endtask

  task automatic wait_outputs();
    for (int i = 0; i < 2000 && beats_out < 8 * snapshots_in; i++)
      @(posedge clk);
    if (beats_out != 8 * snapshots_in)
      fail($sformatf("%0d residual beats out of %0d snapshots, %0d expected", beats_out, snapshots_in, 8 * snapshots_in));
  endtask

  task automatic expect_request(input logic request, input logic urgent, input logic [3:0] slot);
    @(negedge clk);
    if (gs_request !== request || (request && (gs_urgent !== urgent || gs_request_slot !== slot)))
      fail($sformatf("gs_request %b gs_urgent %b gs_request_slot %0d, expected %b %b %0d",
                     gs_request, gs_urgent, gs_request_slot, request, urgent, slot));
  endtask

  // command, held until its transfer
  task automatic command(input logic store, input logic [3:0] slot);
    @(negedge clk);
    gs_command_valid = 1'b1;
    gs_command_store = store;
    gs_command_slot = slot;
    do
      @(posedge clk);
    while (!gs_command_ready);
    @(negedge clk);
    gs_command_valid = 1'b0;
    last_progress = cycle;
  endtask

  // fetch and store back of one slot, words unchanged
  logic [63:0] words [WORDS];

  task automatic swap(input logic [3:0] slot);
    int count;
    int first;
    command(1'b0, slot);
    count = 0;
    first = -1;
    for (int i = 1; i <= 3 * WORDS && count < WORDS; i++) begin
      @(posedge clk);
      if (gs_read_valid) begin
        if (first < 0)
          first = i;
        if (i != first + count)
          fail("fetch words not on consecutive cycles");
        words[count] = gs_read_data;
        count = count + 1;
      end
    end
    if (count != WORDS)
      fail($sformatf("fetch of slot %0d gave %0d words", slot, count));
    if (first != READ_DELAY)
      fail($sformatf("first fetch word %0d cycles after the transfer, %0d expected", first, READ_DELAY));
    command(1'b1, slot);
    for (int k = 0; k < WORDS; k++) begin
      gs_write_valid = 1'b1;
      gs_write_data = words[k];
      @(negedge clk);
    end
    gs_write_valid = 1'b0;
    last_progress = cycle;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // a fetch held from reset may not be taken before initialization ends
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    swap(4'd3);

    // Channel 60 counts from its stagger 960 at interval 1024. The interval changes to 16
    // inside a snapshot of channel 0, so the counts restart at the next snapshot, and
    // channel 60 (stagger 15) falls due at once.
    send_snapshot(6'd60);
    send_snapshot(6'd0, 16);
    wait_outputs();
    expect_request(1'b0, 1'b0, 4'd0);
    send_snapshot(6'd60);
    wait_outputs();
    expect_request(1'b1, 1'b0, 4'd15);

    // channel 56 (stagger 14) falls due at its second snapshot; the lowest slot is named
    send_snapshot(6'd56);
    send_snapshot(6'd56);
    wait_outputs();
    expect_request(1'b1, 1'b0, 4'd14);

    // a snapshot of away slot 15 waits, and its slot is named as urgent
    send_snapshot(6'd60);
    repeat (20)
      @(posedge clk);
    if (beats_out != 8 * (snapshots_in - 1))
      fail("a snapshot of an away slot left before its store");
    expect_request(1'b1, 1'b1, 4'd15);

    swap(4'd15);
    wait_outputs();
    expect_request(1'b1, 1'b0, 4'd14);
    swap(4'd14);
    repeat (20)
      @(posedge clk);
    expect_request(1'b0, 1'b0, 4'd0);
    send_snapshot(6'd56);
    wait_outputs();

    $display("%s: %0d snapshots, %0d residual beats in %0d clk cycles", test_name, snapshots_in, beats_out, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
