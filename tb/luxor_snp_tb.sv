// Self-checking top-level testbench of luxor_snp, driven by tests/cases/<test>.commands.hex
`timescale 1ns / 1ps

module luxor_snp_tb;

  // command codes, as written by model/make_vectors.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RING_WRITE = 8'h03;
  localparam logic [7:0] OP_RING_READ = 8'h04;
  localparam logic [7:0] OP_APPLIED_MARK = 8'h05;
  localparam logic [7:0] OP_APPLIED_WAIT = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_DRAINED = 8'h08;
  localparam logic [7:0] OP_BIST_START = 8'h09;
  localparam logic [7:0] OP_BIST_WAIT = 8'h0A;
  localparam logic [7:0] OP_IDCODE = 8'h0C;
  localparam logic [7:0] OP_MODE = 8'h0D;
  localparam logic [7:0] OP_WINDOW = 8'h0E;
  localparam logic [7:0] OP_RING_HIT = 8'h10;
  localparam logic [7:0] OP_RING_POLL = 8'h12;
  localparam logic [7:0] OP_RING_RAW = 8'h13;
  localparam logic [7:0] OP_RING_CUT = 8'h14;
  localparam logic [7:0] OP_BYPASS = 8'h15;
  localparam logic [7:0] OP_ENERGY = 8'h16;
  localparam logic [7:0] OP_BIST_CYCLES_RING = 8'h18;
  localparam logic [7:0] OP_RING_FIRST = 8'h19;
  localparam logic [7:0] OP_TAP_PAUSED = 8'h1A;
  localparam logic [7:0] OP_TAP_SHIFT_RESET = 8'h1B;
  localparam logic [7:0] OP_RING_QUEUE = 8'h1C;
  localparam logic [7:0] OP_RING_BURST = 8'h1D;
  localparam logic [7:0] OP_ALIGN = 8'h1E;
  localparam logic [7:0] OP_FILL = 8'h1F;
  localparam logic [7:0] OP_READY_WATCH = 8'h20;
  localparam logic [7:0] OP_STALL_START = 8'h21;
  localparam logic [7:0] OP_CUT_REPORT = 8'h22;
  localparam logic [7:0] OP_RACE_CHECK = 8'h23;
  localparam logic [7:0] OP_TAP_START_IN_RESET = 8'h24;

  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_SEGMENT = 4'h1;
  localparam logic [3:0] KIND_OPTION = 4'h2;
  localparam logic [3:0] KIND_MAYBE = 4'h3;
  localparam logic [3:0] KIND_END = 4'hF;

  localparam int COMMAND_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int SNAPSHOT_RECORDS = 8192;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam real RUN_LIMIT_NS = 8.0e6;

  localparam logic [6:0] NODE_ADDRESS = 7'h15;
  localparam logic [7:0] REG_BETA = 8'h00;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h06;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h07;
  localparam logic [7:0] REG_SHORT_COUNT = 8'h08;
  localparam logic [7:0] REG_APPLIED_COUNT = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h0A;
  localparam logic [31:0] IDCODE_VALUE = 32'h15350001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clocks: the ring and TCK periods are 0.34% off their nominal 50 ns and 100 ns so that
  // no clock stays phase-locked to clk (50 ns is almost exactly seven clk periods)
  real clk_period = 7.142;
  real ring_period = 50.17;
  real tck_period = 100.37;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.142;
    #(0.9);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(11.3);
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic in_valid = 1'b0;
  logic [63:0] in_data = 64'd0;
  logic [5:0] in_channel = 6'd0;
  wire in_ready;

  wire out_valid;
  logic out_ready = 1'b1;
  wire [63:0] out_data;
  wire [5:0] out_channel;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  luxor_snp dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_channel(in_channel),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_channel(out_channel),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure and progress
  longint cycle = 0;
  longint last_progress = 0;
  string test_name = "";

  bit failed = 1'b0;

  // $finish ends the run only at the end of the time step, so the caller is parked here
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

  initial begin
    #(RUN_LIMIT_NS);
    fail("run time limit reached");
  end

  // vectors
  logic [95:0] commands [COMMAND_DEPTH];
  logic [95:0] expected [EXPECTED_DEPTH];

  // output checker
  bit checking = 1'b0;
  int expected_index = 0;
  bit hold_pending = 1'b0;
  logic [69:0] hold_beat = 70'd0;
  longint snapshot_cycle [SNAPSHOT_RECORDS];
  int window_first = -1;
  int window_last = -1;
  int window_maximum = 0;
  int energy_first = -1;
  int energy_last = -1;
  real output_energy = 0.0;
  real input_energy = 0.0;
  int input_snapshot = 0;
  int input_beat = 0;
  int fill_in_beats = 0;
  int fill_out_beats = 0;

  function automatic real beat_energy(input logic [63:0] beat);
    real sum;
    sum = 0.0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + $itor($signed(beat[16 * k +: 16])) * $itor($signed(beat[16 * k +: 16]));
    end
    return sum;
  endfunction

  int mismatches = 0;

  // A snapshot that may run with either of two configuration words has both outcomes in the
  // vectors, eight beats each. The first snapshot of a group picks one, and later snapshots of
  // that group must follow the same one.
  logic [1:0] option_choice [256];
  bit option_first_ok = 1'b0;
  bit option_second_ok = 1'b0;

  task automatic check_option_beat();
    logic [95:0] first;
    logic [95:0] second;
    int group;
    first = expected[expected_index];
    second = expected[expected_index + 8];
    group = int'(first[77:70]);
    if (first[91:88] == 4'd0) begin
      option_first_ok = (option_choice[group] != 2'd2);
      option_second_ok = (option_choice[group] != 2'd1);
    end
    if (first[69:64] != out_channel || first[63:0] != out_data)
      option_first_ok = 1'b0;
    if (second[69:64] != out_channel || second[63:0] != out_data)
      option_second_ok = 1'b0;
    if (!option_first_ok && !option_second_ok)
      fail($sformatf("output beat %0d of channel %0d, data %016h, matches neither allowed outcome of group %0d (%016h or %016h)",
                     first[91:88], out_channel, out_data, group, first[63:0], second[63:0]));
    if (first[91:88] == 4'd7) begin
      if (option_first_ok != option_second_ok)
        option_choice[group] = option_first_ok ? 2'd1 : 2'd2;
      expected_index = expected_index + 9;
    end else begin
      expected_index = expected_index + 1;
    end
    last_progress = cycle;
  endtask

  // A snapshot that BIST entry may end short leaves whole or not at all. It is taken as cut
  // when the next output beat has another tag, so the vectors put a snapshot of another channel
  // behind it.
  int cut_snapshots = 0;
  bit last_maybe_cut = 1'b0;

  // a wrong snapshot is shown whole before the run fails
  task automatic check_beat();
    logic [95:0] entry;
    int snapshot;
    entry = expected[expected_index];
    if (entry[95:92] == KIND_OPTION) begin
      check_option_beat();
      return;
    end
    if (entry[95:92] == KIND_MAYBE && entry[91:88] == 4'd0) begin
      last_maybe_cut = (entry[69:64] != out_channel);
      if (last_maybe_cut) begin
        cut_snapshots = cut_snapshots + 1;
        expected_index = expected_index + 8;
        check_beat();
        return;
      end
    end
    if (entry[95:92] != KIND_BEAT && entry[95:92] != KIND_MAYBE)
      fail($sformatf("output beat channel %0d data %016h where the expected stream has none (line %0d)",
                     out_channel, out_data, expected_index));
    snapshot = int'(entry[87:70]);
    if (entry[69:64] != out_channel || entry[63:0] != out_data) begin
      $display("output snapshot %0d beat %0d: channel %0d data %016h, expected channel %0d data %016h",
               snapshot, entry[91:88], out_channel, out_data, entry[69:64], entry[63:0]);
      mismatches = mismatches + 1;
    end
    if (mismatches != 0 && (entry[91:88] == 4'd7 || entry[69:64] != out_channel))
      fail($sformatf("%0d output beats differ from the expected stream", mismatches));
    if (entry[91:88] == 4'd7 && snapshot < SNAPSHOT_RECORDS)
      snapshot_cycle[snapshot] = cycle;
    if (snapshot >= energy_first && snapshot < energy_last)
      output_energy = output_energy + beat_energy(out_data);
    expected_index = expected_index + 1;
    last_progress = cycle;
  endtask

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (hold_pending && (!out_valid || {out_channel, out_data} != hold_beat))
        fail("output beat changed or withdrawn while out_ready was low");
      hold_pending = out_valid && !out_ready;
      hold_beat = {out_channel, out_data};
      if (out_valid && out_ready) begin
        check_beat();
        fill_out_beats = fill_out_beats + 1;
      end
    end else begin
      hold_pending = 1'b0;
    end

    if (checking && !rst_n && (in_ready || out_valid))
      fail("in_ready or out_valid high while rst_n is asserted");
  end

  // Each reset reaches its ports at once, before any clock edge. The first trst_n falls at
  // time 0, where the design may see no edge, so the TAP is watched only from its release.
  bit tap_watch = 1'b0;

  always @(negedge rst_n) begin
    #(0.5);
    if (checking && !rst_n && (in_ready || out_valid))
      fail("in_ready or out_valid still high just after rst_n fell");
  end

  always @(negedge ring_rst_n) begin
    #(0.5);
    if (ring_watch && !ring_rst_n && ring_out_valid)
      fail("ring_out_valid still high just after ring_rst_n fell");
  end

  always @(negedge trst_n) begin
    #(0.5);
    if (tap_watch && !trst_n && tdo !== 1'b0)
      fail("tdo still high just after trst_n fell");
  end

  always @(posedge tck) begin
    if (tap_watch && !trst_n && tdo !== 1'b0)
      fail("tdo high while trst_n is asserted");
  end

  // a core reset loses what is in flight: skip to the segment after the next marker
  always @(negedge rst_n) begin
    if (checking) begin
      while (expected[expected_index][95:92] == KIND_BEAT || expected[expected_index][95:92] == KIND_OPTION
             || expected[expected_index][95:92] == KIND_MAYBE)
        expected_index = expected_index + 1;
      if (expected[expected_index][95:92] != KIND_SEGMENT)
        fail("core reset where the vectors expect none");
      expected_index = expected_index + 1;
    end
  end

  // output back-pressure, random or in low and high stretches, and input gaps
  int out_ready_low_percent = 0;
  int out_ready_low_cycles = 0;
  int out_ready_high_cycles = 0;
  int out_ready_phase = 0;
  int in_gap_percent = 0;
  bit fill_hold = 1'b0;
  bit stall_hold = 1'b0;

  always @(negedge clk) begin
    if (out_ready_low_cycles != 0) begin
      out_ready = (out_ready_phase >= out_ready_low_cycles);
      out_ready_phase = (out_ready_phase + 1) % (out_ready_low_cycles + out_ready_high_cycles);
    end else if (out_ready_low_percent == 0) begin
      out_ready = 1'b1;
    end else begin
      out_ready = ($urandom_range(99) >= out_ready_low_percent);
    end
    if (fill_hold || stall_hold)
      out_ready = 1'b0;
  end

  // input driver
  task automatic drop_input();
    if (in_valid) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // A partition admits the next snapshot only from step 233 of the one it computes, so that
  // snapshot's first beat reaches it at step 234 or later. Counted from the first beat of the
  // snapshot ahead at in_*: 3 cycles through the pin, buffer and launch registers, 10 to load and
  // start, then 234. The distributor holds at most four beats (launch register and three buffer
  // entries), so the fifth beat can be taken at the pins only in the cycle after the first has
  // left, at least 3 + 10 + 234 + 1 cycles after the first beat of the snapshot ahead.
  localparam longint ADMISSION_CYCLES = 248;

  longint first_beat_cycle = -1;
  longint previous_first_beat_cycle = -1;
  bit admission_check = 1'b0;
  int beat_of_snapshot = 0;

  // BIST entry and in_ready. After a standstill lowers in_ready, it must stay low through the
  // March run, exit and initialization. Under hold a snapshot with seven beats in sees in_ready
  // low for one cycle at a time, where its eighth beat could have come, until the distributor
  // has seen that beat. The watch also notes the cycle of the last fall and of the acceptance
  // of a marked beat, in its own count so that both are taken at one edge.
  int ready_watch_minimum = 0;
  bit ready_seen_high = 1'b0;
  int ready_low_cycles = 0;
  longint watch_cycle = 0;
  longint ready_fall_cycle = -1;
  longint race_accept_cycle = -1;
  bit race_offer = 1'b0;

  always @(posedge clk) begin
    watch_cycle = watch_cycle + 1;
    if (race_offer && in_valid && in_ready && rst_n) begin
      race_accept_cycle = watch_cycle;
      race_offer = 1'b0;
    end
    if (ready_watch_minimum != 0) begin
      if (in_ready) begin
        if (ready_low_cycles > 1 || (ready_low_cycles == 1 && beat_of_snapshot < 7))
          fail($sformatf("in_ready rose again %0d clk cycles after BIST entry lowered it", ready_low_cycles));
        ready_seen_high = 1'b1;
        ready_low_cycles = 0;
      end else if (ready_seen_high) begin
        if (ready_low_cycles == 0)
          ready_fall_cycle = watch_cycle;
        ready_low_cycles = ready_low_cycles + 1;
        if (ready_low_cycles >= ready_watch_minimum)
          ready_watch_minimum = 0;
      end
    end
  end

  task automatic ready_watch(input int minimum);
    ready_seen_high = 1'b0;
    ready_low_cycles = 0;
    ready_fall_cycle = -1;
    race_accept_cycle = -1;
    ready_watch_minimum = minimum;
  endtask

  task automatic send_beat(input logic [5:0] channel, input logic [63:0] data, input logic [2:0] flags);
    bit race;
    race = flags[2];
    @(negedge clk);
    while (in_gap_percent != 0 && $urandom_range(99) < in_gap_percent) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_channel = channel;
    in_data = data;
    if (race)
      race_offer = 1'b1;
    do
      @(posedge clk);
    while (!(in_ready && rst_n));
    if (flags[0]) begin
      previous_first_beat_cycle = first_beat_cycle;
      first_beat_cycle = cycle;
      admission_check = flags[1];
      beat_of_snapshot = 0;
    end
    if (admission_check && beat_of_snapshot == 4 && cycle - previous_first_beat_cycle < ADMISSION_CYCLES)
      fail($sformatf("beat 4 of a channel %0d snapshot taken %0d cycles after the first beat of the snapshot ahead in its partition, at least %0d expected",
                     channel, cycle - previous_first_beat_cycle, ADMISSION_CYCLES));
    beat_of_snapshot = beat_of_snapshot + 1;
    if (input_snapshot >= energy_first && input_snapshot < energy_last)
      input_energy = input_energy + beat_energy(data);
    input_beat = input_beat + 1;
    fill_in_beats = fill_in_beats + 1;
    if (input_beat == 8) begin
      input_beat = 0;
      input_snapshot = input_snapshot + 1;
    end
    last_progress = cycle;
  endtask

  // Order FIFO fill. The order FIFO holds one entry for every snapshot that has completed at
  // in_* and whose last residual beat the merge has not yet taken from its partition. Each
  // partition holds SNAPSHOT_DEPTH snapshots, and the partition at the head of the FIFO hands
  // its buffer back once its last residual beat is in its output register, so one more can
  // come in: 4 * SNAPSHOT_DEPTH + 1 entries at most. The bench cannot read the parameter, so
  // +snapshot_depth=N must match the build (1 as in the RTL).
  //
  // With out_ready low the merge holds three beats, the output register and two buffer
  // entries, because it counts its buffer as if no beat left. We stop the output after four
  // beats of the first residual, so its eighth beat waits in the partition's output register
  // and that partition takes another snapshot. No residual has then been taken whole, and the
  // snapshots in flight at the ports are exactly the FIFO's entries.
  localparam int FILL_OUT_BEATS = 4;
  localparam int FILL_QUIET_CYCLES = 400;
  localparam int ORDER_FIFO_DEPTH = 13;

  int snapshot_depth = 1;
  bit fill_watch = 1'b0;
  bit fill_pending = 1'b0;

  function automatic int fill_in_flight();
    return fill_in_beats / 8 - fill_out_beats / 8;
  endfunction

  always @(posedge clk) begin
    if (fill_watch && fill_in_flight() > 4 * snapshot_depth + 1)
      fail($sformatf("%0d snapshots in flight, more than the %0d order FIFO entries that %0d snapshot buffers a partition need",
                     fill_in_flight(), 4 * snapshot_depth + 1, snapshot_depth));
  end

  // Called with the output drained. Holds out_ready low until in_ready has stayed low for
  // FILL_QUIET_CYCLES, checks the count, then lets the output go.
  task automatic fill_order_fifo();
    int target;
    int quiet;
    int extra;
    target = 4 * snapshot_depth + 1;
    fill_in_beats = 0;
    fill_out_beats = 0;
    fill_watch = 1'b1;
    wait (fill_out_beats == FILL_OUT_BEATS);
    fill_hold = 1'b1;
    quiet = 0;
    while (quiet < FILL_QUIET_CYCLES) begin
      @(posedge clk);
      quiet = in_ready ? 0 : quiet + 1;
    end
    extra = fill_in_beats % 8;
    $display("order FIFO filled: %0d snapshots in flight of %0d, %0d beats of the next taken",
             fill_in_flight(), target, extra);
    if (fill_in_flight() != target)
      fail($sformatf("order FIFO filled to %0d entries, %0d expected with %0d snapshot buffers a partition",
                     fill_in_flight(), target, snapshot_depth));
    // in_ready comes from a register and the pin register sits behind it, so two beats can
    // still be taken after the push that fills the FIFO
    if (target >= ORDER_FIFO_DEPTH && extra > 2)
      fail($sformatf("%0d beats taken with the order FIFO full, at most 2 expected", extra));
    fill_hold = 1'b0;
    fill_pending = 1'b0;
  endtask

  // ring monitor: collects forwarded frames
  logic [31:0] ring_frames [$];
  logic [31:0] ring_partial = 32'd0;
  int ring_fill = 0;
  bit ring_watch = 1'b0;
  int ring_awake = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_awake < 3)
      ring_awake = ring_awake + 1;
    if (!ring_rst_n) begin
      ring_fill = 0;
      if (ring_watch && ring_out_valid)
        fail("ring_out_valid high while ring_rst_n is asserted");
    end else if (ring_watch) begin
      if (ring_out_valid) begin
        ring_partial = {ring_partial[23:0], ring_out_data};
        ring_fill = ring_fill + 1;
        if (ring_fill == 4) begin
          ring_frames.push_back(ring_partial);
          ring_fill = 0;
        end
      end else if (ring_fill != 0) begin
        fail("forwarded ring frame cut short");
      end
    end
  end

  always @(negedge ring_rst_n) begin
    ring_fill = 0;
    ring_awake = 0;
  end

  // Frames of a burst go out with no gap. The task returns at the ring_clk edge that samples the
  // last byte, so that the next command can be timed from it, and the forwarded copies are
  // checked before the next frame is sent.
  logic [31:0] ring_queue [$];
  logic [31:0] ring_returns [$];

  task automatic ring_collect();
    logic [31:0] returned;
    while (ring_returns.size() != 0) begin
      for (int i = 0; i < 40 && ring_frames.size() == 0; i++)
        @(posedge ring_clk);
      if (ring_frames.size() == 0)
        fail($sformatf("ring frame %08h of a burst was not forwarded", ring_returns[0]));
      returned = ring_frames.pop_front();
      if (returned != ring_returns[0])
        fail($sformatf("ring frame %08h of a burst came back as %08h", ring_returns[0], returned));
      void'(ring_returns.pop_front());
    end
  endtask

  task automatic ring_burst();
    logic [31:0] frame;
    wait (ring_rst_n && ring_awake == 3);
    ring_collect();
    while (ring_queue.size() != 0) begin
      frame = ring_queue.pop_front();
      ring_returns.push_back(frame);
      for (int i = 0; i < 4; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame[31 - 8 * i -: 8];
      end
    end
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
      end
    join_none
    last_progress = cycle;
  endtask

  // frames start once the node's reset synchronizer has let go
  task automatic ring_send(input logic [31:0] frame, input int bytes);
    wait (ring_rst_n && ring_awake == 3);
    ring_collect();
    for (int i = 0; i < bytes; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // byte 0 on the first ring_clk edge after ring_rst_n ends, while the synchronizer still holds the node,
  // then two more copies with no gap, which must be dropped as well
  task automatic ring_send_first(input logic [31:0] frame);
    wait (ring_rst_n);
    if (ring_clk)
      @(negedge ring_clk);
    for (int i = 0; i < 12; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * (i % 4) -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic ring_transact(input logic [31:0] frame, output logic [31:0] returned);
    ring_send(frame, 4);
    for (int i = 0; i < 40 && ring_frames.size() == 0; i++)
      @(posedge ring_clk);
    if (ring_frames.size() == 0)
      fail($sformatf("ring frame %08h was not forwarded", frame));
    returned = ring_frames.pop_front();
    last_progress = cycle;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [31:0] frame;
    logic [31:0] returned;
    frame = {1'b1, NODE_ADDRESS, address, value};
    ring_transact(frame, returned);
    if (returned != frame)
      fail($sformatf("ring write %08h came back as %08h", frame, returned));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] frame;
    logic [31:0] returned;
    frame = {1'b0, NODE_ADDRESS, address, 16'h0000};
    ring_transact(frame, returned);
    if (returned[31:16] != frame[31:16])
      fail($sformatf("ring read %08h came back as %08h", frame, returned));
    value = returned[15:0];
  endtask

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    wait (trst_n);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  bit tap_idle = 1'b0;

  // to Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset(input int preamble);
    logic unused;
    for (int i = 0; i < preamble; i++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_idle = 1'b1;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic bit_out;
    if (!tap_idle)
      tap_reset(5);
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = 64'd0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    last_progress = cycle;
  endtask

  // the same scan with a stop in Pause-IR or Pause-DR halfway
  task automatic tap_shift_paused(input bit instruction, input int length, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    logic bit_out;
    if (!tap_idle)
      tap_reset(5);
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = 64'd0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == length / 2 - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == length / 2 - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    last_progress = cycle;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %04b, IEEE 1149.1 needs xx01", captured[3:0]));
  endtask

  // BIST through the TAP
  int bist_cycles_max = -1;
  logic [15:0] bist_cycles_last = 16'd0;

  task automatic bist_start();
    logic [63:0] unused;
    tap_instruction(IR_MBIST_CONTROL);
    tap_shift(1'b0, 1, 64'd1, unused);
  endtask

  // The same start with the Update-DR timed against clk. The scan waits in Pause-DR until the
  // tck edge that raises the request will come mid-way between two clk edges, so that the
  // request reaches the core a fixed number of clk cycles after the scan ends.
  realtime clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  task automatic bist_start_aligned();
    logic unused;
    real phase;
    tap_instruction(IR_MBIST_CONTROL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    for (int i = 0; ; i++) begin
      if (i == 100)
        fail("no tck edge found at the wanted phase of clk");
      tap_step(1'b0, 1'b0, unused);
      phase = ($realtime - clk_edge_time + 4.0 * tck_period) / clk_period;
      phase = phase - $floor(phase);
      if (phase > 0.4 && phase < 0.6)
        break;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    last_progress = cycle;
  endtask

  task automatic bist_status(output logic [18:0] status);
    logic [63:0] captured;
    tap_shift(1'b0, 19, 64'd0, captured);
    status = captured[18:0];
  endtask

  // stage 0 waits until the run is seen busy, stage 1 until it is done, in at most maximum
  // clk cycles when that is given
  task automatic bist_wait(input int stage, input int maximum);
    logic [18:0] status;
    tap_instruction(IR_MBIST_STATUS);
    for (int i = 0; ; i++) begin
      if (i == 200)
        fail("memory BIST did not finish");
      bist_status(status);
      if (stage == 0 && status[16])
        break;
      if (stage == 1 && !status[16] && status[17])
        break;
    end
    if (stage == 1) begin
      if (status[18])
        fail("memory BIST reports a failure");

      // March C- with back-to-back reads alone takes 15 cycles for each of the 256 addresses
      if (status[15:0] < 16'd3840)
        fail($sformatf("memory BIST reports %0d clk cycles, fewer than its 3840 operations", status[15:0]));
      if (maximum != 0 && int'(status[15:0]) > maximum)
        fail($sformatf("memory BIST took %0d clk cycles, more than the %0d allowed here", status[15:0], maximum));
      bist_cycles_last = status[15:0];
      $display("memory BIST run passed in %0d clk cycles", status[15:0]);
      if (int'(status[15:0]) > bist_cycles_max)
        bist_cycles_max = int'(status[15:0]);
    end
  endtask

  // Output held low from before a burst until in_ready has been low for quiet cycles, then a
  // BIST start, and out_ready low for after cycles more. The input goes on meanwhile.
  bit stall_pending = 1'b0;

  task automatic stall_start(input int quiet_cycles, input int after);
    int quiet;
    stall_hold = 1'b1;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = in_ready ? 0 : quiet + 1;
    end
    bist_start();
    repeat (after)
      @(posedge clk);
    stall_hold = 1'b0;
    stall_pending = 1'b0;
  endtask

  // A trial whose snapshot BIST entry may cut, after its run: SHORT_COUNT counts the cut ones
  // on top of the short snapshots that the vectors know of, and a cut run takes cut_cycles.
  int race_hits = 0;
  int sweep_kept = 0;
  int sweep_cut = 0;

  task automatic cut_report(input int offset, input logic [15:0] shorts, input logic [15:0] cut_cycles);
    logic [15:0] value;
    string taken;
    string outcome;
    ring_read(REG_SHORT_COUNT, value);
    outcome = last_maybe_cut ? "cut" : "kept";
    if (race_accept_cycle < 0 || ready_fall_cycle < 0 || race_accept_cycle >= ready_fall_cycle)
      taken = "after the run";
    else
      taken = $sformatf("%0d cycles before in_ready fell", ready_fall_cycle - race_accept_cycle);
    $display("standstill trial, offered %0d clk cycles after the start: first beat taken %s, snapshot %s, SHORT_COUNT %0d, BIST_CYCLES %0d",
             offset, taken, outcome, value, bist_cycles_last);
    if (race_accept_cycle >= 0 && ready_fall_cycle - race_accept_cycle == 1)
      race_hits = race_hits + 1;
    if (last_maybe_cut)
      sweep_cut = sweep_cut + 1;
    else
      sweep_kept = sweep_kept + 1;
    if (value != shorts + 16'(cut_snapshots))
      fail($sformatf("SHORT_COUNT reads %0d, expected %0d", value, shorts + 16'(cut_snapshots)));
    if (last_maybe_cut && bist_cycles_last != cut_cycles)
      fail($sformatf("a run that cut the open snapshot took %0d clk cycles, %0d expected", bist_cycles_last, cut_cycles));
  endtask

  // A TAP start made while rst_n is low, which the core drops. rst_n rises between tck edges,
  // and MBIST_STATUS is captured at the given tck edge after that.
  task automatic tap_start_in_reset(input int capture_edge);
    logic [18:0] status;
    logic unused;
    drop_input();
    @(negedge clk);
    rst_n = 1'b0;
    bist_start();
    tap_instruction(IR_MBIST_STATUS);
    repeat (10)
      tap_step(1'b0, 1'b0, unused);
    #(tck_period / 4.0);
    rst_n = 1'b1;
    repeat (capture_edge - 3)
      tap_step(1'b0, 1'b0, unused);
    bist_status(status);
    $display("MBIST_STATUS captured at tck edge %0d after rst_n rose: fail %0d, done %0d, busy %0d, cycles %0d",
             capture_edge, status[18], status[17], status[16], status[15:0]);
    if (!status[16] || status[17] || status[18])
      fail("MBIST_STATUS does not read busy alone right after a start made during the core reset");
    for (int i = 0; status[16]; i++) begin
      if (i == 20)
        fail("MBIST_STATUS stays busy after a start that the core reset dropped");
      bist_status(status);
    end
    $display("MBIST_STATUS then reads fail %0d, done %0d, busy %0d, cycles %0d", status[18], status[17], status[16],
             status[15:0]);
    if (status[17] || status[18])
      fail("MBIST_STATUS reads done or fail after a start that the core reset dropped");
  endtask

  // resets
  real core_reset_minimum;
  real ring_reset_minimum;
  real tap_reset_minimum;
  bit first_core_reset = 1'b1;

  task automatic apply_resets(input logic [95:0] command);
    bit core;
    bit ring;
    bit tap;
    bit blocking;
    real core_length;
    real ring_length;
    real tap_length;
    real offset;
    core = command[64];
    ring = command[65];
    tap = command[66];
    blocking = command[67];
    core_length = command[15:0] == 0 ? core_reset_minimum : $itor(command[15:0]);
    ring_length = command[31:16] == 0 ? ring_reset_minimum : $itor(command[31:16]);
    tap_length = command[47:32] == 0 ? tap_reset_minimum : $itor(command[47:32]);
    offset = $itor(command[55:48]) * clk_period / 256.0;
    drop_input();
    if (cycle != 0) begin
      @(negedge clk);
      #(offset);
    end
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    if (tap) begin
      tms = 1'b1;
      trst_n = 1'b0;
      tap_idle = 1'b0;
    end
    if (ring)
      ring_frames.delete();
    fork
      if (core) begin
        #(core_length);
        rst_n = 1'b1;
        if (first_core_reset) begin
          first_core_reset = 1'b0;
          checking = 1'b1;
        end
      end
      if (ring) begin
        #(ring_length);
        ring_rst_n = 1'b1;
        ring_watch = 1'b1;
      end
      if (tap) begin
        #(tap_length);
        trst_n = 1'b1;
        tap_watch = 1'b1;
      end
    join_none
    if (blocking)
      wait (rst_n && ring_rst_n && trst_n);
    last_progress = cycle;
  endtask

  // trst_n while IDCODE bit 0 (a one) is on tdo in Shift-DR, between two tck edges
  task automatic tap_shift_reset();
    logic bit_out;
    if (!tap_idle)
      tap_reset(5);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    @(negedge tck);
    #(tck_period / 4.0);
    if (tdo !== 1'b1)
      fail("tdo does not show IDCODE bit 0 in Shift-DR");
    tms = 1'b1;
    trst_n = 1'b0;
    tap_idle = 1'b0;
    #(tap_reset_minimum);
    trst_n = 1'b1;
    last_progress = cycle;
  endtask

  // a ring write whose crossing is cut by ring_rst_n some clk cycles after its last byte
  task automatic ring_hit(input logic [95:0] command);
    logic [31:0] frame;
    frame = {1'b1, NODE_ADDRESS, command[71:64], command[15:0]};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * i -: 8];
    end
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join_none
    repeat (int'(command[87:72]))
      @(posedge clk);
    #(clk_period / 3.0);
    ring_rst_n = 1'b0;
    #(ring_reset_minimum);
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    ring_frames.delete();
    last_progress = cycle;
  endtask

  task automatic ring_poll(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask);
    logic [15:0] read_value;
    for (int i = 0; ; i++) begin
      if (i == 200)
        fail($sformatf("ring register %02h never read %04h under mask %04h", address, value, mask));
      ring_read(address, read_value);
      if ((read_value & mask) == value)
        break;
    end
  endtask

  // interpreter
  logic [15:0] applied_mark = 16'd0;
  int suppression_minimum_db = 0;

  task automatic run_commands();
    logic [95:0] command;
    logic [7:0] op;
    logic [15:0] value;
    logic [31:0] frame;
    logic [31:0] returned;
    logic [63:0] captured;
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      command = commands[index];
      op = command[95:88];
      if (op != OP_BEAT && op != OP_RESET)
        drop_input();
      case (op)
        OP_END: return;
        OP_BEAT: send_beat(command[69:64], command[63:0], command[74:72]);
        OP_IDLE: repeat (int'(command[87:64])) @(posedge clk);
        OP_RING_WRITE: ring_write(command[71:64], command[15:0]);
        OP_RING_READ: begin
          ring_read(command[71:64], value);
          if ((value & command[31:16]) != (command[15:0] & command[31:16]))
            fail($sformatf("ring register %02h reads %04h, expected %04h under mask %04h",
                           command[71:64], value, command[15:0], command[31:16]));
        end
        OP_RING_POLL: ring_poll(command[71:64], command[15:0], command[31:16]);
        OP_APPLIED_MARK: ring_read(REG_APPLIED_COUNT, applied_mark);
        OP_APPLIED_WAIT: begin
          for (int i = 0; ; i++) begin
            if (i == 200)
              fail("APPLIED_COUNT did not change after a configuration write");
            ring_read(REG_APPLIED_COUNT, value);
            if (value != applied_mark)
              break;
          end
          ring_poll(REG_STATUS, 16'h0001, 16'h0003);
        end
        OP_RING_RAW: begin
          ring_transact(command[31:0], returned);
          if (returned != command[31:0])
            fail($sformatf("ring frame %08h for another node came back as %08h", command[31:0], returned));
        end
        OP_RING_CUT: begin
          ring_send(command[31:0], 2);
          repeat (12)
            @(posedge ring_clk);
          if (ring_frames.size() != 0)
            fail("a ring frame cut short was forwarded");
        end
        OP_RING_HIT: ring_hit(command);
        OP_RING_FIRST: begin
          ring_send_first(command[31:0]);
          repeat (12)
            @(posedge ring_clk);
          if (ring_frames.size() != 0)
            fail("a ring frame that started while the node was held by its reset synchronizer, or one right behind it, was forwarded");
        end
        OP_RESET: apply_resets(command);
        OP_DRAINED: begin
          for (int i = 0; i < 20000 && expected_index < int'(command[87:64]); i++)
            @(posedge clk);
          if (expected_index < int'(command[87:64]))
            fail($sformatf("output stream at line %0d where line %0d was due", expected_index, command[87:64]));
        end
        OP_BIST_START: begin
          if (command[64])
            bist_start_aligned();
          else
            bist_start();
        end
        OP_BIST_WAIT: bist_wait(int'(command[64]), int'(command[15:0]));
        OP_BIST_CYCLES_RING: begin
          ring_read(REG_BIST_CYCLES, value);
          if (value != bist_cycles_last)
            fail($sformatf("BIST_CYCLES reads %0d over the ring and %0d through the TAP", value, bist_cycles_last));
          ring_read(REG_BIST_CONTROL, value);
          if (value[2:0] != 3'b010)
            fail($sformatf("BIST_CONTROL reads %04h after a passing run", value));
        end
        OP_IDCODE: begin
          tap_reset(int'(command[71:64]));
          tap_shift(1'b0, 32, 64'd0, captured);
          if (captured[31:0] != IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h", captured[31:0]));
        end
        OP_TAP_PAUSED: begin
          tap_shift_paused(1'b1, 4, {60'd0, IR_IDCODE}, captured);
          if (captured[1:0] != 2'b01)
            fail($sformatf("instruction register captured %04b in a paused scan", captured[3:0]));
          tap_shift_paused(1'b0, 32, 64'd0, captured);
          if (captured[31:0] != IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h in a paused scan", captured[31:0]));
        end
        OP_TAP_SHIFT_RESET: tap_shift_reset();
        OP_RING_QUEUE: ring_queue.push_back({1'b1, NODE_ADDRESS, command[71:64], command[15:0]});
        OP_RING_BURST: ring_burst();
        OP_FILL: begin
          fill_pending = 1'b1;
          fork
            fill_order_fifo();
          join_none
        end
        OP_ALIGN: begin
          repeat (int'(command[71:64]))
            @(posedge ring_clk);
          repeat (int'(command[79:72]))
            @(posedge clk);
        end
        OP_READY_WATCH: ready_watch(int'(command[15:0]));
        OP_STALL_START: begin
          stall_pending = 1'b1;
          fork
            stall_start(int'(command[15:0]), int'(command[31:16]));
          join_none
        end
        OP_CUT_REPORT: cut_report(int'(command[87:64]), command[15:0], command[31:16]);
        OP_RACE_CHECK: begin
          if (sweep_kept == 0 || sweep_cut == 0)
            fail($sformatf("the sweep kept %0d snapshots and cut %0d, so it did not cross the standstill time-out",
                           sweep_kept, sweep_cut));
          if (command[64] && race_hits == 0)
            fail("no trial had its first offered beat taken in the last cycle before in_ready fell");
          race_hits = 0;
          sweep_kept = 0;
          sweep_cut = 0;
        end
        OP_TAP_START_IN_RESET: tap_start_in_reset(int'(command[71:64]));
        OP_BYPASS: begin
          tap_instruction(IR_BYPASS);
          tap_shift(1'b0, 8, 64'hA5, captured);
          if (captured[7:0] != 8'h4A)
            fail($sformatf("BYPASS shifted A5 out as %02h", captured[7:0]));
        end
        OP_MODE: begin
          out_ready_low_percent = int'(command[71:64]);
          in_gap_percent = int'(command[79:72]);
          out_ready_low_cycles = int'(command[15:0]);
          out_ready_high_cycles = int'(command[31:16]);
          out_ready_phase = 0;
        end
        OP_WINDOW: begin
          window_first = int'(command[87:64]);
          window_last = int'(command[23:0]);
          window_maximum = int'(command[47:32]);
        end
        OP_ENERGY: begin
          energy_first = int'(command[87:64]);
          energy_last = int'(command[23:0]);
          suppression_minimum_db = int'(command[31:24]);
        end
        default: fail($sformatf("unknown command %02h at line %0d", op, index));
      endcase
    end
    fail("command list has no end");
  endtask

  task automatic finish_run();
    real interval;
    real suppression;
    ring_collect();
    for (int i = 0; i < 40000 && expected[expected_index][95:92] != KIND_END; i++)
      @(posedge clk);
    if (expected[expected_index][95:92] != KIND_END)
      fail($sformatf("output stream stopped at line %0d", expected_index));
    if (fill_pending)
      fail("the order FIFO fill did not finish");
    if (stall_pending)
      fail("the output stall around a BIST start did not finish");
    repeat (300)
      @(posedge clk);
    if (window_last > window_first && window_first >= 0) begin
      interval = $itor(snapshot_cycle[window_last] - snapshot_cycle[window_first]) /
                 $itor(window_last - window_first);
      $display("FIGURE snapshot_interval_cycles %0.2f", interval);
      if (window_maximum != 0 && interval * 100.0 > $itor(window_maximum))
        fail($sformatf("%0.2f cycles a snapshot, more than the %0.2f allowed here", interval,
                       $itor(window_maximum) / 100.0));
    end
    if (energy_last > energy_first && energy_first >= 0) begin
      suppression = 10.0 * $log10(input_energy / (output_energy + 1.0));
      $display("suppression over output snapshots %0d to %0d: %0.1f dB", energy_first, energy_last - 1,
               suppression);
      if (suppression < $itor(suppression_minimum_db))
        fail($sformatf("suppression %0.1f dB is below %0d dB", suppression, suppression_minimum_db));
    end
    // Sign-off takes the figure from the first run that prints it, which must be the mbist run
    // and not a run whose BIST starts serve another check.
    if (bist_cycles_max >= 0 && test_name == "mbist")
      $display("FIGURE mbist_cycles %0d", bist_cycles_max);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("snapshot_depth=%d", snapshot_depth));
    foreach (option_choice[group])
      option_choice[group] = 2'd0;
    core_reset_minimum = 2.0 * clk_period;
    ring_reset_minimum = 2.0 * ring_period;
    tap_reset_minimum = 2.0 * tck_period;
    $readmemh({"tests/cases/", test_name, ".commands.hex"}, commands);
    $readmemh({"tests/cases/", test_name, ".expected.hex"}, expected);
    run_commands();
    finish_run();
    $display("%s: %0d output beats checked in %0d clk cycles", test_name, expected_index, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
