// ---------------------------------------------------------------------------
// pause_tb.sv  despread pauses, cut TTIs and set races
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pause_tb;

  // ---------------------------------------------------------------------------
  // Case memories
  // ---------------------------------------------------------------------------
  localparam int DS_DEPTH    = 131072;
  localparam int RE_DEPTH    = 8192;
  localparam int EVENT_DEPTH = 1024;
  localparam int WORD_DEPTH  = 8192;
  localparam int COUNT_DEPTH = 16;

  localparam int SETTLE_CYCLES   = 12;
  localparam int RE_SETTLE       = 16;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES    = 300;
  localparam int DRAIN_LIMIT     = 5000;

  // The sequencer drives 1 ns after the clock edge. Verilator runs a
  // non-blocking assignment in an initial block as a blocking one, which
  // would race the design's flip-flops at the edge.
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [7:0] EV_WRITE          = 8'h01;
  localparam logic [7:0] EV_READ           = 8'h02;
  localparam logic [7:0] EV_SAME           = 8'h03;
  localparam logic [7:0] EV_BIST           = 8'h04;
  localparam logic [7:0] EV_CORE_RESET_ON  = 8'h05;
  localparam logic [7:0] EV_CFG_RESET      = 8'h06;
  localparam logic [7:0] EV_SO_HOLD        = 8'h07;
  localparam logic [7:0] EV_SO_RANDOM      = 8'h08;
  localparam logic [7:0] EV_WAIT_RE        = 8'h09;
  localparam logic [7:0] EV_WAIT_OUT       = 8'h0A;
  localparam logic [7:0] EV_CORE_RESET_OFF = 8'h0C;
  localparam logic [7:0] EV_IDLE           = 8'h0D;
  localparam logic [7:0] EV_READ_BLOCKS    = 8'h0E;
  localparam logic [7:0] EV_BIST_START     = 8'h0F;
  localparam logic [7:0] EV_BIST_END       = 8'h10;
  localparam logic [7:0] EV_MARK           = 8'h11;
  localparam logic [7:0] EV_WATCH          = 8'h12;

  localparam int BLOCKS = 64;
  localparam int WATCHES = 16;
  localparam int REPORT_LIMIT = 40;

  localparam logic [7:0] STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] DROP_COUNT_ADDRESS = 8'h24;

  logic [99:0]  ds_memory     [DS_DEPTH];
  logic [87:0]  re_memory     [RE_DEPTH];
  logic [123:0] event_memory  [EVENT_DEPTH];
  logic [87:0]  stream1_memory [WORD_DEPTH];
  logic [87:0]  stream2_memory [WORD_DEPTH];
  logic [31:0]  count_memory  [COUNT_DEPTH];

  int n_ds, n_re, n_events, n_stream1, n_stream2;
  int ds_phase2, re_phase2, stream1_phase2, stream2_phase2;
  int ds_gap, re_gap, latency_limit, cycle_limit;

  string test_name = "";
  bit    configured = 1'b0;
  bit    started = 1'b0;
  bit    failed = 1'b0;
  bit    report_all = 1'b0;
  int    report_limit = REPORT_LIMIT;
  int    failures = 0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real core_period = 8.680;
  real bus_period  = 10.416;
  real bus_phase   = 3.137;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_bus  = 1'b0;

  // clk_cfg is clk_core divided by two from the same process, so both rising
  // edges fall in one time step with no delta between them
  initial begin : core_clock
    wait (configured);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : bus_clock
    wait (configured);
    #(bus_phase);
    forever begin
      clk_bus = 1'b1;
      #(bus_period / 2.0);
      clk_bus = 1'b0;
      #(bus_period / 2.0);
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n  = 1'b1;

  logic         ds_valid = 1'b0;
  logic         ds_ready;
  logic [3:0]   ds_finger = '0;
  logic [3:0]   ds_code = '0;
  logic [9:0]   ds_rx0_i = '0;
  logic [9:0]   ds_rx0_q = '0;
  logic [9:0]   ds_rx1_i = '0;
  logic [9:0]   ds_rx1_q = '0;
  logic         ds_slot_first = 1'b0;
  logic         ds_tti_first = 1'b0;
  logic         ds_symbol_last = 1'b0;
  logic [7:0]   ds_tti = '0;
  logic         ds_pilot_sign = 1'b0;

  logic         so_valid;
  logic         so_ready = 1'b1;
  logic [47:0]  so_data;
  logic         so_stream;
  logic [3:0]   so_code;
  logic [7:0]   so_group;
  logic [7:0]   so_tti;

  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [31:0]  re_data = '0;
  logic         re_first = 1'b0;
  logic [7:0]   re_tti = '0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic [127:0] bus_in_data = '0;
  logic [15:0]  bus_in_ctrl = '0;
  logic [127:0] bus_out_data;
  logic [15:0]  bus_out_ctrl;

  logic         mbist_start = 1'b0;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_fail;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cumin_mrx dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_bus        (clk_bus),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .ds_valid       (ds_valid),
    .ds_ready       (ds_ready),
    .ds_finger      (ds_finger),
    .ds_code        (ds_code),
    .ds_rx0_i       (ds_rx0_i),
    .ds_rx0_q       (ds_rx0_q),
    .ds_rx1_i       (ds_rx1_i),
    .ds_rx1_q       (ds_rx1_q),
    .ds_slot_first  (ds_slot_first),
    .ds_tti_first   (ds_tti_first),
    .ds_symbol_last (ds_symbol_last),
    .ds_tti         (ds_tti),
    .ds_pilot_sign  (ds_pilot_sign),
    .so_valid       (so_valid),
    .so_ready       (so_ready),
    .so_data        (so_data),
    .so_stream      (so_stream),
    .so_code        (so_code),
    .so_group       (so_group),
    .so_tti         (so_tti),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_first       (re_first),
    .re_tti         (re_tti),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .bus_in_data    (bus_in_data),
    .bus_in_ctrl    (bus_in_ctrl),
    .bus_out_data   (bus_out_data),
    .bus_out_ctrl   (bus_out_ctrl),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // With +report_all a run goes on after a failure, so that a fault run
  // shows every miss and its counters, up to REPORT_LIMIT lines or
  // +report_limit.
  task automatic fail(input string message);
    if (!failed || report_all) begin
      failed = 1'b1;
      failures++;
      if (failures <= report_limit)
        $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
      if (!report_all)
        finish_run();
    end
  endtask

  // A run with any failed check exits with a nonzero status.
  task automatic finish_run();
    if (failed)
      $fatal(1, "%s: failed, %0d checks missed", test_name, failures);
    $finish;
  endtask

  task automatic fail_stop(input string message);
    report_all = 1'b0;
    failed = 1'b0;
    fail(message);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------
  // Each variable below has one writer: the sequencer, a driver or the checker.
  int          phase = 0;
  int          events_done = 0;
  int unsigned so_hold_until = 0;
  int          so_random_threshold = 0;
  int          stall_epoch = 0;
  int          bist_epoch = 0;
  int          bist_ended = 0;
  int          bist_cut [8];
  bit          axi_busy = 1'b0;

  // rising edges of each clock since its reset fell, while the reset is held
  int          core_reset_edges = 0;
  int          cfg_reset_edges = 0;

  int          ds_next = 0;
  int          ds_driver_phase = 0;
  int unsigned ds_first_cycle = 0;
  int unsigned ds_last_cycle = 0;
  int          ds_accepted = 0;
  int          stall_run = 0;
  int          stall_longest = 0;
  int          stall_driver_epoch = 0;

  int          stream2_zero = 0;
  int          stream2_wrong = 0;
  int          re_expected [RE_DEPTH];

  int          re_next = 0;
  int          re_driver_phase = 0;
  int unsigned re_time [RE_DEPTH];
  int unsigned re_offer [RE_DEPTH];
  int          re_words [RE_DEPTH];
  int unsigned ds_time [DS_DEPTH];

  // Blocks of re-encoded beats whose first beat races its set's FULL. Each
  // block must be cancelled and sent whole, or dropped and counted whole.
  localparam int BLOCK_OPEN      = 0;
  localparam int BLOCK_SENT      = 1;
  localparam int BLOCK_DROPPED   = 2;
  int          block_state [BLOCKS];
  int          block_first [BLOCKS];
  int          block_beats [BLOCKS];
  int          block_words [BLOCKS];
  int          block_mark [BLOCKS];
  int          mark_index = 0;

  // core reset release and the first transfers after it
  int unsigned release_cycle = 0;
  int          release_epoch = 0;
  int          release_seen = 0;
  int          release_ds = -1;
  int          release_re = -1;
  int          release_ds_offer = -1;
  int          release_re_offer = -1;

  // Despread and re-encoded beats wait at the ports through a core reset, so
  // each is offered in the first cycle after the release.
  localparam int RELEASE_DS_EDGES = 4;
  localparam int RELEASE_RE_EDGES = 5;

  always @(posedge clk_core) begin : release_monitor
    if (release_epoch != release_seen) begin
      release_seen <= release_epoch;
      release_ds <= -1;
      release_re <= -1;
      release_ds_offer <= -1;
      release_re_offer <= -1;
    end else if (release_epoch > 0) begin
      if (release_ds_offer < 0 && ds_valid)
        release_ds_offer <= int'(cycle - release_cycle);
      if (release_re_offer < 0 && re_valid)
        release_re_offer <= int'(cycle - release_cycle);
      if (release_ds < 0 && ds_valid && ds_ready) begin
        release_ds <= int'(cycle - release_cycle);
        $display("FIGURE ds_transfer_after_core_reset_edges %0d", cycle - release_cycle);
        if (release_ds_offer >= 0 && release_ds_offer <= 2
            && int'(cycle - release_cycle) > RELEASE_DS_EDGES)
          fail($sformatf("first despread transfer at edge %0d after the core reset, limit %0d",
                         cycle - release_cycle, RELEASE_DS_EDGES));
      end
      if (release_re < 0 && re_valid && re_ready) begin
        release_re <= int'(cycle - release_cycle);
        $display("FIGURE re_transfer_after_core_reset_edges %0d", cycle - release_cycle);
        if (release_re_offer >= 0 && release_re_offer <= 2
            && int'(cycle - release_cycle) > RELEASE_RE_EDGES)
          fail($sformatf("first re-encoded transfer at edge %0d after the core reset, limit %0d",
                         cycle - release_cycle, RELEASE_RE_EDGES));
      end
    end
  end

  int          stream1_next = 0;
  int          stream2_next = 0;
  int          checker_phase = 0;
  int          latency_worst = -1;
  int unsigned so_low_cycle = 0;
  int unsigned progress_cycle = 0;

  // ---------------------------------------------------------------------------
  // Despread driver
  // ---------------------------------------------------------------------------
  logic [31:0] ds_random = 32'h1234_5678;

  function automatic bit ds_gates_open(input int index);
    int re_needed;
    int events_needed;
    re_needed = int'(ds_memory[index][99:80]);
    events_needed = int'(ds_memory[index][79:68]);
    if (events_done < events_needed)
      return 1'b0;
    if (re_next < re_needed)
      return 1'b0;
    if (re_needed > 0 && cycle < re_time[re_needed - 1] + RE_SETTLE)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core) begin : ds_driver
    int index;
    bit handshake;
    bit jump;
    handshake = ds_valid && ds_ready;
    jump = phase != ds_driver_phase;
    index = ds_next;
    if (handshake) begin
      if (core_reset_edges >= 2)
        fail("despread beat accepted after the second clk_core edge of a core reset");
      if (ds_accepted == 0)
        ds_first_cycle <= cycle;
      ds_time[index] <= cycle;
      ds_last_cycle <= cycle;
      ds_accepted <= ds_accepted + 1;
      index = index + 1;
    end
    if (jump) begin
      ds_driver_phase <= phase;
      index = ds_phase2;
    end
    ds_next <= index;

    if (stall_epoch != stall_driver_epoch) begin
      stall_driver_epoch <= stall_epoch;
      stall_run <= 0;
      stall_longest <= 0;
    end else if (ds_valid && !ds_ready) begin
      stall_run <= stall_run + 1;
      if (stall_run + 1 > stall_longest)
        stall_longest <= stall_run + 1;
    end else begin
      stall_run <= 0;
    end

    ds_random <= next_random(ds_random);
    if (!ds_valid || handshake || jump) begin
      if (started && rst_core_n && index < n_ds && ds_gates_open(index)
          && !(ds_gap > 0 && int'(ds_random[7:0]) < ds_gap)) begin
        ds_valid       <= 1'b1;
        ds_finger      <= ds_memory[index][67:64];
        ds_code        <= ds_memory[index][63:60];
        ds_pilot_sign  <= ds_memory[index][59];
        ds_tti_first   <= ds_memory[index][58];
        ds_slot_first  <= ds_memory[index][57];
        ds_symbol_last <= ds_memory[index][56];
        ds_tti         <= ds_memory[index][55:48];
        ds_rx0_i       <= ds_memory[index][45:36];
        ds_rx0_q       <= ds_memory[index][33:24];
        ds_rx1_i       <= ds_memory[index][21:12];
        ds_rx1_q       <= ds_memory[index][9:0];
      end else begin
        ds_valid <= 1'b0;
      end
    end
  end

  // Despread rate over the first full TTI, from its ds_tti_first beat to the
  // beat before the next one. Every beat of it must be offered in the cycle
  // after the one before it was taken, or the figure is not the sustained rate.
  int          rate_first = -1;
  int          rate_last = -1;
  int          rate_gaps = 0;

  always @(posedge clk_core)
    if (started && ds_next > rate_first && ds_next <= rate_last && !ds_valid)
      rate_gaps <= rate_gaps + 1;

  // ---------------------------------------------------------------------------
  // Re-encoded bit driver
  // ---------------------------------------------------------------------------
  logic [31:0] re_random = 32'h8765_4321;

  always @(posedge clk_core) begin : re_driver
    int index;
    bit handshake;
    bit jump;
    handshake = re_valid && re_ready;
    jump = phase != re_driver_phase;
    index = re_next;
    if (handshake) begin
      if (core_reset_edges >= 2)
        fail("re-encoded beat accepted after the second clk_core edge of a core reset");
      re_time[index] <= cycle;
      index = index + 1;
    end
    if (jump) begin
      re_driver_phase <= phase;
      index = re_phase2;
    end
    re_next <= index;

    re_random <= next_random(re_random);
    if (!re_valid || handshake || jump) begin
      if (started && rst_core_n && index < n_re && ds_next >= int'(re_memory[index][87:68])
          && events_done >= int'(re_memory[index][67:56])
          && !(re_gap > 0 && int'(re_random[7:0]) < re_gap)) begin
        re_valid <= 1'b1;
        re_offer[index] <= cycle;
        if (int'(re_memory[index][53:48]) > 0 && block_first[int'(re_memory[index][53:48])] == index)
          block_mark[int'(re_memory[index][53:48])] <= mark_index;
        re_first <= re_memory[index][40];
        re_tti   <= re_memory[index][39:32];
        re_data  <= re_memory[index][31:0];
      end else begin
        re_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output ready
  // ---------------------------------------------------------------------------
  logic [31:0] so_random = 32'h0BAD_F00D;

  always @(posedge clk_core) begin : so_driver
    so_random <= next_random(so_random);
    so_ready <= !(cycle + 1 < so_hold_until)
                && !(so_random_threshold > 0 && int'(so_random[15:8]) < so_random_threshold);
  end

  // ---------------------------------------------------------------------------
  // Output checker
  // ---------------------------------------------------------------------------
  logic        so_held = 1'b0;
  logic [68:0] so_held_word = '0;
  int          inside_beat = -1;

  // Words of a re-encoded beat that a BIST start held off never come, so they
  // are passed over once that BIST has ended.
  function automatic bit cut_by_bist(input int index);
    int beat;
    int run;
    beat = int'(stream2_memory[index][87:68]);
    run = int'(re_memory[beat][47:44]);
    return run > 0 && bist_ended >= run && beat >= bist_cut[run - 1];
  endfunction

  function automatic int block_of(input int index);
    return int'(re_memory[int'(stream2_memory[index][87:68])][53:48]);
  endfunction

  function automatic bit block_skipped(input int index);
    int block;
    block = block_of(index);
    return block > 0 && block_state[block] == BLOCK_DROPPED;
  endfunction

  // Bits 7 and 6 of a block number ask for a dropped or a sent block, where
  // the offer lies clearly before the probe can see FULL or inside the hold.
  function automatic bit block_must(input int block, input int bit_index);
    return block > 0 && block_first[block] >= 0 && re_memory[block_first[block]][48 + bit_index];
  endfunction

  // A block whose first beat was taken with so_ready high and gave no word
  // within BLOCK_WAIT cycles was dropped at its probe.
  localparam int BLOCK_WAIT = 12;

  // Race of a cut TTI's first beat against the hold that starts at the
  // handshake of the next ds_tti_first beat, which the block's mark names.
  // A first beat taken later than window_limit cycles after that handshake
  // must be cancelled, and one taken at or before it must be dropped.
  int          window_limit = 1;
  int          race_dropped = 0;
  int          race_sent = 0;
  int          race_window = -1000000;
  int          race_dropped_offer = -1000000;
  int          race_sent_offer = 1000000;

  function automatic bit cut_race(input int block);
    return block_mark[block] >= 0 && ds_memory[block_mark[block]][58];
  endfunction

  task automatic judge_race(input int block, input bit sent);
    int first;
    int taken;
    int offered;
    string outcome;
    first = block_first[block];
    if (!cut_race(block))
      return;
    if (ds_next <= block_mark[block]) begin
      if (sent)
        fail($sformatf("block %0d was sent, but its first beat was taken before the ds_tti_first beat",
                       block));
      race_dropped++;
      return;
    end
    taken = int'(re_time[first] - ds_time[block_mark[block]]);
    offered = int'(re_offer[first] - ds_time[block_mark[block]]);
    outcome = sent ? "sent" : "dropped";
    $display("NOTE %s: block %0d first beat offered %0d and taken %0d cycles after the ds_tti_first handshake, %s",
             test_name, block, offered, taken, outcome);
    if (sent) begin
      race_sent++;
      if (offered < race_sent_offer)
        race_sent_offer = offered;
      if (taken <= 0)
        fail($sformatf("block %0d was sent, but its first beat was taken %0d cycles after the ds_tti_first handshake",
                       block, taken));
    end else begin
      race_dropped++;
      if (taken > race_window)
        race_window = taken;
      if (offered > race_dropped_offer)
        race_dropped_offer = offered;
      if (taken > window_limit)
        fail($sformatf("block %0d was dropped, but its first beat was taken %0d cycles after the ds_tti_first handshake, window %0d",
                       block, taken, window_limit));
    end
  endtask

  // The core takes a reset at its second rising edge, so words handed over at the
  // first two edges of a core reset still belong to the part before it.
  // A reset reaches the flip-flops only at its second clk_core edge, so the
  // outputs are judged from the first core reset on, not from power-up.
  bit core_powered = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n && core_reset_edges >= 2)
      core_powered <= 1'b1;

  always @(posedge clk_core) begin : output_checker
    bit before_reset;
    int beat;
    int latency;
    bit last_of_beat;
    bit in_reset;
    logic [87:0] expected;
    int s1;
    int s2;
    int limit1;
    int limit2;
    int current_phase;
    s1 = stream1_next;
    s2 = stream2_next;
    in_reset = !rst_core_n && core_reset_edges >= 2;
    before_reset = !core_powered && !in_reset;
    current_phase = checker_phase;

    if (phase != checker_phase && (rst_core_n || in_reset)) begin
      checker_phase <= phase;
      current_phase = phase;
      if (s1 > stream1_phase2 || s2 > stream2_phase2)
        fail("more words before the core reset than the model gives");
      s1 = stream1_phase2;
      s2 = stream2_phase2;
    end
    limit1 = current_phase == 0 ? stream1_phase2 : n_stream1;
    limit2 = current_phase == 0 ? stream2_phase2 : n_stream2;
    if (s2 < limit2 && block_of(s2) > 0) begin
      int block;
      int first;
      block = block_of(s2);
      first = block_first[block];
      if (block_state[block] == BLOCK_OPEN && re_next > first
          && cycle > re_time[first] + BLOCK_WAIT && so_low_cycle < re_time[first]) begin
        block_state[block] = BLOCK_DROPPED;
        if (block_must(block, 6))
          fail($sformatf("block %0d was dropped, but its first beat was offered inside the hold",
                         block));
        $display("NOTE %s: block %0d offered at cycle %0d (%0d after the mark), taken at cycle %0d, dropped",
                 test_name, block, re_offer[first], int'(re_offer[first] - ds_time[mark_index]),
                 re_time[first]);
        judge_race(block, 1'b0);
      end
    end
    while (s2 < limit2 && (cut_by_bist(s2) || block_skipped(s2)))
      s2 = s2 + 1;

    if (!so_ready)
      so_low_cycle <= cycle;

    // reset and hand-over rules
    if (in_reset) begin
      if (ds_ready || re_ready || so_valid)
        fail($sformatf("ds_ready %b re_ready %b so_valid %b after the second clk_core edge of a core reset",
                       ds_ready, re_ready, so_valid));
      so_held <= 1'b0;
      inside_beat <= -1;
    end else if (!before_reset) begin
      if (so_held && (!so_valid || {so_tti, so_stream, so_code, so_group, so_data} != so_held_word))
        fail("so_ word changed or dropped before its handshake");
      so_held <= so_valid && !so_ready;
      so_held_word <= {so_tti, so_stream, so_code, so_group, so_data};
    end

    if (so_valid && so_ready && !in_reset && !before_reset) begin
      if (!so_stream) begin
        if (s1 >= limit1)
          fail($sformatf("unexpected stream-1 word code %0d group %0d data %012h",
                         so_code, so_group, so_data));
        if (inside_beat >= 0)
          fail($sformatf("stream-1 word code %0d group %0d between two words of re beat %0d",
                         so_code, so_group, inside_beat));
        expected = stream1_memory[s1];
        if ({so_tti, so_code, so_group, so_data} != expected[67:0])
          fail($sformatf("stream-1 word %0d (TTI %0d): got tti %02h code %0d group %0d data %012h, expected tti %02h code %0d group %0d data %012h",
                         s1, expected[87:68], so_tti, so_code, so_group, so_data,
                         expected[67:60], expected[59:56], expected[55:48], expected[47:0]));
        s1 = s1 + 1;
      end else begin
        if (s2 >= limit2)
          fail($sformatf("unexpected stream-2 word code %0d group %0d data %012h",
                         so_code, so_group, so_data));
        expected = stream2_memory[s2];
        if ({so_tti, so_code, so_group, so_data} != expected[67:0])
          fail($sformatf("stream-2 word %0d (re beat %0d): got tti %02h code %0d group %0d data %012h, expected tti %02h code %0d group %0d data %012h",
                         s2, expected[87:68], so_tti, so_code, so_group, so_data,
                         expected[67:60], expected[59:56], expected[55:48], expected[47:0]));
        beat = int'(expected[87:68]);
        re_words[beat] <= re_words[beat] + 1;
        if (so_data == '0)
          stream2_zero <= stream2_zero + 1;
        if ({so_tti, so_code, so_group, so_data} != expected[67:0])
          stream2_wrong <= stream2_wrong + 1;
        if (block_of(s2) > 0 && block_state[block_of(s2)] == BLOCK_OPEN) begin
          block_state[block_of(s2)] = BLOCK_SENT;
          if (block_must(block_of(s2), 7))
            fail($sformatf("block %0d was sent, but its first beat was probed before its set could be FULL",
                           block_of(s2)));
          $display("NOTE %s: block %0d offered at cycle %0d (%0d after the mark), taken at cycle %0d, sent",
                   test_name, block_of(s2), re_offer[beat], int'(re_offer[beat] - ds_time[mark_index]),
                   re_time[beat]);
          judge_race(block_of(s2), 1'b1);
        end
        if (block_of(s2) > 0)
          block_words[block_of(s2)] <= block_words[block_of(s2)] + 1;
        last_of_beat = (s2 + 1 >= n_stream2) || (s2 + 1 == stream2_phase2)
                       || int'(stream2_memory[s2 + 1][87:68]) != beat;
        inside_beat <= last_of_beat ? -1 : beat;
        if (last_of_beat && so_low_cycle < re_time[beat]) begin
          latency = int'(cycle - re_time[beat]);
          if (latency > latency_worst)
            latency_worst <= latency;
          if (latency_limit > 0 && latency > latency_limit)
            fail($sformatf("re beat %0d: last word %0d cycles after its handshake, limit %0d",
                           beat, latency, latency_limit));
        end
        s2 = s2 + 1;
      end
    end
    stream1_next <= s1;
    stream2_next <= s2;

    if ((ds_valid && ds_ready) || (re_valid && re_ready) || (so_valid && so_ready)
        || axi_busy || mbist_busy)
      progress_cycle <= cycle;
    if (started && cycle > progress_cycle + WATCHDOG_CYCLES)
      fail_stop($sformatf("no progress for %0d cycles: despread %0d of %0d, re-encoded %0d of %0d, stream 1 %0d of %0d, stream 2 %0d of %0d, events %0d of %0d",
                     WATCHDOG_CYCLES, ds_next, n_ds, re_next, n_re, s1, n_stream1, s2, n_stream2,
                     events_done, n_events));
    if (started && cycle > cycle_limit)
      fail_stop("run exceeds its cycle limit");
  end

  // ---------------------------------------------------------------------------
  // re_ready pause while a TTI's last-slot terms are formed
  // ---------------------------------------------------------------------------
  int          pause_limit = 250;
  localparam int PAUSE_WINDOW = 200;

  int          pause_slot = 2;
  int          pause_symbol = 1000;
  int          pause_bist_epoch = 0;
  int          pause_phase = 0;
  bit          pause_armed = 1'b0;
  bit          pause_clean = 1'b1;
  int unsigned pause_arm_cycle = 0;
  bit          re_offer_open = 1'b0;
  int unsigned re_offer_cycle = 0;
  int          pause_worst = -1;
  int          pause_count = 0;
  int unsigned slot_end_cycle = 0;

  // The last beat of symbol 159 of a TTI's slot 2 starts the pause, and so
  // does the ds_tti_first beat after a TTI cut at a slot's end. After a core
  // reset or a BIST run every training slot counts as a slot 2. The first
  // re-encoded beat offered by 200 cycles after that beat's transfer, or
  // still waiting then, must be taken within 250 cycles of it, which holds
  // since the hold ends at about 220. Its transfer is timed from the
  // despread transfer, unless so_ready was low, a BIST run started or the
  // core reset acted meanwhile.
  always @(posedge clk_core) begin : pause_monitor
    bit closing;
    bit offered_early;
    int slot;
    int symbol;
    int unsigned offer;
    closing = 1'b0;
    slot = pause_slot;
    symbol = pause_symbol;

    if (bist_epoch != pause_bist_epoch || phase != pause_phase) begin
      pause_bist_epoch <= bist_epoch;
      pause_phase <= phase;
      slot = 2;
      symbol = 1000;
    end else if (ds_valid && ds_ready) begin
      if (ds_tti_first) begin
        // A TTI cut at the end of slot 0 or 1 closes with this beat.
        closing = slot < 2 && symbol == 160;
        slot = 0;
        symbol = 0;
      end else if (ds_slot_first) begin
        slot = slot < 2 ? slot + 1 : 2;
        symbol = 0;
      end
      if (ds_symbol_last) begin
        closing = closing || (slot == 2 && symbol == 159);
        if (symbol == 159)
          slot_end_cycle <= cycle;
        symbol = symbol + 1;
      end
    end
    pause_slot <= slot;
    pause_symbol <= symbol;

    offer = re_offer_open ? re_offer_cycle : cycle;
    if (re_valid && re_ready)
      re_offer_open <= 1'b0;
    else if (re_valid && !re_offer_open) begin
      re_offer_open <= 1'b1;
      re_offer_cycle <= cycle;
    end

    if (closing) begin
      pause_armed <= 1'b1;
      pause_clean <= 1'b1;
      pause_arm_cycle <= cycle;
    end else if (pause_armed) begin
      offered_early = re_valid && offer <= pause_arm_cycle + PAUSE_WINDOW;
      if (!rst_core_n || !so_ready || mbist_start || mbist_busy)
        pause_clean <= 1'b0;
      if (!offered_early && cycle > pause_arm_cycle + PAUSE_WINDOW) begin
        pause_armed <= 1'b0;
      end else if (offered_early && re_ready) begin
        pause_armed <= 1'b0;
        if (pause_clean && rst_core_n && so_ready) begin
          pause_count <= pause_count + 1;
          if (int'(cycle - pause_arm_cycle) > pause_worst)
            pause_worst <= int'(cycle - pause_arm_cycle);
          if (int'(cycle - pause_arm_cycle) > pause_limit)
            fail($sformatf("re-encoded beat offered at cycle %0d taken %0d cycles after the TTI's last despread beat, limit %0d",
                           offer, cycle - pause_arm_cycle, pause_limit));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // re_ready after a cut TTI that needs no hold
  // ---------------------------------------------------------------------------
  // A watched ds_tti_first beat cuts a TTI with stream 2 off or with no set,
  // while an older TTI's beats are offered. From its handshake on, for the
  // watch's length, no beat may wait more than hold_limit cycles for
  // re_ready. The beats must be offered at both ends of the watch.
  int          hold_limit = 12;
  int          watch_count = 0;
  int          watch_beat [WATCHES];
  int          watch_length [WATCHES];
  int          watch_next = 0;
  bit          watch_open = 1'b0;
  bit          watch_clean = 1'b1;
  int unsigned watch_start = 0;
  int          watch_run = 0;
  int          watch_longest = 0;
  int          watch_worst = -1;
  int unsigned tti_first_cycle = 0;

  always @(posedge clk_core) begin : watch_monitor
    int run;
    run = re_valid && !re_ready ? watch_run + 1 : 0;
    watch_run <= run;
    if (ds_valid && ds_ready && ds_tti_first)
      tti_first_cycle <= cycle;

    if (watch_open) begin
      if (run > watch_longest)
        watch_longest <= run;
      if (!rst_core_n || !so_ready || mbist_start || mbist_busy)
        watch_clean <= 1'b0;
      if (cycle == watch_start + watch_length[watch_next - 1]) begin
        watch_open <= 1'b0;
        if (!re_valid)
          fail($sformatf("no re-encoded beat offered at the end of the watch of despread beat %0d",
                         watch_beat[watch_next - 1]));
        else if (!watch_clean)
          fail($sformatf("watch of despread beat %0d disturbed by a reset, so_ready or a BIST run",
                         watch_beat[watch_next - 1]));
        else begin
          $display("NOTE %s: despread beat %0d cuts a TTI that needs no hold, re_ready low for at most %0d cycles with a beat offered",
                   test_name, watch_beat[watch_next - 1], watch_longest);
          if (watch_longest > watch_worst)
            watch_worst <= watch_longest;
          if (watch_longest > hold_limit)
            fail($sformatf("re_ready low for %0d cycles with a beat offered after despread beat %0d, whose cut TTI needs no hold, limit %0d",
                           watch_longest, watch_beat[watch_next - 1], hold_limit));
        end
      end
    end else if (watch_next < watch_count && ds_valid && ds_ready
                 && ds_next == watch_beat[watch_next]) begin
      watch_next <= watch_next + 1;
      if (!re_valid) begin
        fail($sformatf("no re-encoded beat offered at the handshake of watched despread beat %0d",
                       ds_next));
      end else begin
        watch_open <= 1'b1;
        watch_clean <= 1'b1;
        watch_start <= cycle;
        watch_longest <= run;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // re_ready after a BIST run
  // ---------------------------------------------------------------------------
  // A beat that waits through a BIST run must be taken within
  // bist_ready_limit cycles of mbist_done, so that no hold outlives the run.
  int          bist_ready_limit = 8;
  bit          done_before = 1'b0;
  bit          bist_waiting = 1'b0;
  int unsigned done_cycle = 0;
  int          bist_ready_worst = -1;

  always @(posedge clk_core) begin : bist_release_monitor
    done_before <= mbist_done;
    if (!rst_core_n) begin
      bist_waiting <= 1'b0;
    end else if (mbist_done && !done_before) begin
      bist_waiting <= re_valid;
      done_cycle <= cycle;
    end else if (bist_waiting) begin
      if (!re_valid) begin
        bist_waiting <= 1'b0;
      end else if (re_ready) begin
        bist_waiting <= 1'b0;
        if (int'(cycle - done_cycle) > bist_ready_worst)
          bist_ready_worst <= int'(cycle - done_cycle);
      end else if (int'(cycle - done_cycle) >= bist_ready_limit) begin
        bist_waiting <= 1'b0;
        fail($sformatf("re-encoded beat waiting through a BIST run not taken %0d cycles after mbist_done, limit %0d",
                       cycle - done_cycle, bist_ready_limit));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port and BIST monitors
  // ---------------------------------------------------------------------------
  int   busy_run = 0;
  int   axi_idle_cycles = 0;
  bit   done_seen = 1'b0;

  always @(posedge clk_core)
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;

  // the register domain takes its reset at its own second rising edge
  always @(posedge clk_cfg) begin : cfg_monitor
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;
    if (!rst_cfg_n && cfg_reset_edges >= 2
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI ready or valid output high after the second clk_cfg edge of a cfg reset");
  end

  // Every output of the two domains leaves a flip-flop, so it may change only in
  // the time step of a rising edge of its own clock, a reset included.
  realtime core_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_cfg) cfg_edge_time = $realtime;

  always @(ds_ready or re_ready or so_valid or mbist_busy or mbist_done or mbist_fail)
    if (configured && cycle > 2 && $realtime != core_edge_time)
      fail($sformatf("ds_ready %b re_ready %b so_valid %b mbist %b%b%b changed between clk_core edges",
                     ds_ready, re_ready, so_valid, mbist_busy, mbist_done, mbist_fail));

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid)
    if (configured && cycle > 2 && $realtime != cfg_edge_time)
      fail($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b changed between clk_cfg edges",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

  always @(posedge clk_core) begin : side_monitor
    axi_idle_cycles <= axi_busy ? 0 : axi_idle_cycles + 1;
    if (rst_cfg_n && axi_idle_cycles >= 4 && (s_axi_bvalid || s_axi_rvalid))
      fail("AXI response with no access outstanding");

    busy_run <= mbist_busy ? busy_run + 1 : 0;
    if (busy_run >= 3 && (ds_ready || re_ready))
      fail("ds_ready or re_ready high while the BIST runs");
    if (!rst_core_n || mbist_start || mbist_busy) begin
      done_seen <= 1'b0;
    end else begin
      if (mbist_done)
        done_seen <= 1'b1;
      if (done_seen && !mbist_done)
        fail("mbist_done fell before the next start");
    end
  end

  // ---------------------------------------------------------------------------
  // Bus feedthrough check
  // ---------------------------------------------------------------------------
  logic [143:0] bus_expected = '0;
  logic [31:0]  bus_random = 32'hC0FF_EE11;
  int           bus_edges = 0;

  always @(posedge clk_bus) begin : bus_check
    logic [31:0] value;
    if (bus_edges >= 2 && {bus_out_data, bus_out_ctrl} != bus_expected)
      fail($sformatf("bus_out %h_%h, expected %h", bus_out_data, bus_out_ctrl, bus_expected));
    bus_expected <= {bus_in_data, bus_in_ctrl};
    bus_edges <= bus_edges + 1;
    value = bus_random;
    for (int word = 0; word < 5; word++) begin
      value = next_random(value);
      if (word < 4)
        bus_in_data[32 * word +: 32] <= value;
      else
        bus_in_ctrl <= value[15:0];
    end
    bus_random <= value;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  // Offers a write, a read or both from the current time on, and returns the
  // clk_cfg cycle (from the call) at which the write and the read handshook.
  task automatic axi_access(input bit do_write, input logic [7:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input int aw_delay, input int w_delay, input int b_delay,
                            input bit do_read, input logic [7:0] read_address,
                            input int ar_delay, input int r_delay,
                            output logic [1:0] bresp, output logic [31:0] rdata,
                            output logic [1:0] rresp, output int write_cycle,
                            output int read_cycle);
    int  access_cycle;
    bit  aw_done;
    bit  w_done;
    bit  b_done;
    bit  ar_done;
    bit  r_done;
    bit  aw_now;
    bit  w_now;
    bit  ar_now;
    int  aw_cycle;
    int  w_cycle;
    int  b_wait;
    int  r_wait;
    bit  b_hold;
    bit  r_hold;
    logic [1:0]  held_bresp;
    logic [33:0] held_r;
    access_cycle = 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    aw_cycle = -1;
    w_cycle = -1;
    read_cycle = -1;
    b_wait = 0;
    r_wait = 0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    bresp = 2'b00;
    rresp = 2'b00;
    rdata = '0;
    axi_busy = 1'b1;
    #(DRIVE_DELAY);
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
    end
    if (do_read)
      s_axi_araddr = read_address;
    s_axi_awvalid = do_write && aw_delay == 0;
    s_axi_wvalid = do_write && w_delay == 0;
    s_axi_bready = do_write && b_delay == 0;
    s_axi_arvalid = do_read && ar_delay == 0;
    s_axi_rready = do_read && r_delay == 0;

    while (!(b_done && r_done)) begin
      @(posedge clk_cfg);
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      ar_now = s_axi_arvalid && s_axi_arready;
      if (b_hold && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("bvalid or bresp changed before bready");
      if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_r))
        fail("rvalid or rdata changed before rready");
      if (s_axi_bvalid) begin
        if (!(aw_done && w_done) || b_done)
          fail("write response before both address and data");
        if (s_axi_bready) begin
          b_done = 1'b1;
          bresp = s_axi_bresp;
        end
        b_wait++;
      end
      if (s_axi_rvalid) begin
        if (!ar_done || r_done)
          fail("read data before the read address");
        if (s_axi_rready) begin
          r_done = 1'b1;
          rresp = s_axi_rresp;
          rdata = s_axi_rdata;
        end
        r_wait++;
      end
      b_hold = s_axi_bvalid && !s_axi_bready;
      r_hold = s_axi_rvalid && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_r = {s_axi_rresp, s_axi_rdata};
      if (aw_now) begin
        aw_done = 1'b1;
        aw_cycle = access_cycle;
      end
      if (w_now) begin
        w_done = 1'b1;
        w_cycle = access_cycle;
      end
      if (ar_now) begin
        ar_done = 1'b1;
        read_cycle = access_cycle;
      end
      access_cycle++;
      #(DRIVE_DELAY);
      s_axi_awvalid = do_write && !aw_done && access_cycle >= aw_delay;
      s_axi_wvalid = do_write && !w_done && access_cycle >= w_delay;
      s_axi_arvalid = do_read && !ar_done && access_cycle >= ar_delay;
      s_axi_bready = do_write && !b_done && (b_delay == 0 || b_wait >= b_delay);
      s_axi_rready = do_read && !r_done && (r_delay == 0 || r_wait >= r_delay);
      if (access_cycle > 4000)
        fail_stop("AXI access timed out");
    end
    write_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;
    axi_busy = 1'b0;
  endtask

  task automatic check_write(input logic [123:0] entry, input logic [1:0] bresp);
    if (entry[83:80] != 4'hF && bresp != entry[81:80])
      fail($sformatf("write %02h data %08h strobe %h: bresp %0d, expected %0d",
                     entry[95:88], entry[79:48], entry[87:84], bresp, entry[81:80]));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input logic [1:0] expected_resp,
                            input logic [31:0] rdata, input logic [1:0] rresp);
    if (rresp != expected_resp || (rdata & mask) != (expected & mask))
      fail($sformatf("read %02h: got %08h resp %0d, expected %08h (mask %08h) resp %0d",
                     address, rdata, rresp, expected, mask, expected_resp));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  int          core_reset_cycles = 0;
  int unsigned core_reset_cycle = 0;

  // BIST run against a solve
  localparam int SOLVE_WINDOW = 8;
  localparam int SOLVE_CYCLES = 184;
  localparam int SOLVE_SLACK  = 32;

  int          bist_shortest = -1;
  int unsigned bist_begin_cycle = 0;
  logic [31:0] drop_count_seen = '0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic run_event(inout int index);
    logic [123:0] entry;
    logic [7:0]   kind;
    logic [7:0]   address;
    logic [3:0]   strobe;
    logic [1:0]   bresp;
    logic [1:0]   rresp;
    logic [31:0]  rdata;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [15:0]  argument;
    int           write_cycle;
    int           read_cycle;
    int unsigned  bist_start_cycle;
    int           bist_length;
    bit           after_slot;
    string        bist_note;
    entry = event_memory[index];
    kind = entry[103:96];
    address = entry[95:88];
    strobe = entry[87:84];
    data = entry[79:48];
    mask = entry[47:16];
    argument = entry[15:0];

    while (ds_next < int'(entry[123:104]))
      @(posedge clk_core);
    if (!argument[15] && kind inside {EV_WRITE, EV_READ, EV_SAME, EV_BIST, EV_CFG_RESET,
                                      EV_READ_BLOCKS}) begin
      core_cycles(SETTLE_CYCLES);
      @(posedge clk_cfg);
    end

    case (kind)
      EV_WRITE: begin
        axi_access(1'b1, address, data, strobe, int'(argument[3:0]), int'(argument[7:4]),
                   int'(argument[11:8]), 1'b0, 8'h00, 0, 0, bresp, rdata, rresp,
                   write_cycle, read_cycle);
        check_write(entry, bresp);
      end

      EV_READ: begin
        axi_access(1'b0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, int'(argument[3:0]),
                   int'(argument[11:8]), bresp, rdata, rresp, write_cycle, read_cycle);
        if (address == DROP_COUNT_ADDRESS && rresp == 2'b00) begin
          if (rdata != drop_count_seen)
            $display("FIGURE drop_count_change %0d", rdata - drop_count_seen);
          drop_count_seen = rdata;
        end
        check_read(address, data, mask, entry[81:80], rdata, rresp);
      end

      // the read returns the old value unless its address came after the write
      EV_SAME: begin
        axi_access(1'b1, address, data, strobe, 0, 0, 0, 1'b1, address, 0, 0,
                   bresp, rdata, rresp, write_cycle, read_cycle);
        check_write(entry, bresp);
        $display("NOTE %s: read of %02h at cycle %0d, write at cycle %0d", test_name,
                 address, read_cycle, write_cycle);
        check_read(address, read_cycle <= write_cycle ? {16'h0, mask[15:0]} : {16'h0, argument},
                   {16'h0, mask[31:16]}, 2'b00, rdata, rresp);
      end

      EV_BIST: begin
        if (bist_epoch >= $size(bist_cut))
          fail("too many BIST runs");
        bist_epoch = bist_epoch + 1;
        @(posedge clk_core);
        #(DRIVE_DELAY);
        mbist_start = 1'b1;
        bist_start_cycle = cycle;
        after_slot = slot_end_cycle > 0 && cycle <= slot_end_cycle + SOLVE_WINDOW;
        core_cycles(3);
        #(DRIVE_DELAY);
        mbist_start = 1'b0;
        for (int wait_cycles = 0; !mbist_busy; wait_cycles++) begin
          if (wait_cycles > 16)
            fail_stop("mbist_busy did not rise");
          @(posedge clk_core);
        end
        if (mbist_done || mbist_fail)
          fail("mbist_done or mbist_fail high while the BIST runs");
        @(posedge clk_cfg);
        axi_access(1'b0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 1'b1, STATUS_ADDRESS, 0, 0,
                   bresp, rdata, rresp, write_cycle, read_cycle);
        if (rdata[4:2] != 3'b001)
          fail($sformatf("STATUS %08h while the BIST runs", rdata));
        for (int wait_cycles = 0; !mbist_done; wait_cycles++) begin
          if (wait_cycles > 200000)
            fail_stop("mbist_done did not rise");
          @(posedge clk_core);
        end
        bist_cut[bist_epoch - 1] = re_next;
        bist_ended = bist_epoch;
        bist_length = int'(cycle - bist_start_cycle);
        bist_note = after_slot ? ", started after a slot's last beat" : "";
        if (so_low_cycle >= bist_start_cycle)
          bist_note = {bist_note, ", so_ready low in it"};
        $display("NOTE %s: BIST run %0d from cycle %0d takes %0d cycles%s", test_name,
                 bist_epoch, bist_start_cycle, bist_length, bist_note);

        // A run that starts at a slot's last beat finds its solve pending and
        // must let it end.
        if (so_low_cycle < bist_start_cycle) begin
          if (!after_slot && (bist_shortest < 0 || bist_length < bist_shortest))
            bist_shortest = bist_length;
          if (after_slot) begin
            if (bist_shortest < 0)
              fail("no BIST run to compare a BIST run after a slot's end with");
            if (bist_length < bist_shortest + SOLVE_CYCLES - SOLVE_SLACK)
              fail($sformatf("BIST run after a slot's last beat takes %0d cycles, expected at least %0d + %0d - %0d: its March test overlaps the solve",
                             bist_length, bist_shortest, SOLVE_CYCLES, SOLVE_SLACK));
          end
        end
        @(posedge clk_core);
        if (mbist_busy || mbist_fail)
          fail($sformatf("after the BIST: busy %b fail %b", mbist_busy, mbist_fail));
      end

      // asserted between edges: the outputs hold until the next edge and are low
      // after the second
      EV_CORE_RESET_ON: begin
        logic [2:0] outputs;
        bit         early;
        @(posedge clk_core);
        #(core_period * 0.31);
        outputs = {ds_ready, re_ready, so_valid};
        rst_core_n = 1'b0;
        phase = phase + 1;
        core_reset_cycles = int'(argument[14:0]);
        core_reset_cycle = cycle;
        $display("NOTE %s: rst_core_n falls at cycle %0d with ds_ready %b re_ready %b so_valid %b",
                 test_name, cycle, outputs[2], outputs[1], outputs[0]);
        early = 1'b0;
        fork
          @(posedge clk_core);
          begin
            @(ds_ready or re_ready or so_valid);
            early = $realtime != core_edge_time;
          end
        join_any
        disable fork;
        if (early)
          fail($sformatf("ds_ready %b re_ready %b so_valid %b changed before a clk_core edge after rst_core_n fell",
                         ds_ready, re_ready, so_valid));
        @(posedge clk_core);
        #(DRIVE_DELAY);
        if (ds_ready || re_ready || so_valid)
          fail($sformatf("ds_ready %b re_ready %b so_valid %b after the second clk_core edge of the core reset",
                         ds_ready, re_ready, so_valid));
      end

      EV_CORE_RESET_OFF: begin
        while (cycle < core_reset_cycle + core_reset_cycles)
          @(posedge clk_core);
        #(core_period * 0.37);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        release_epoch++;
      end

      // the despread stream pauses while later beats wait for this event
      EV_IDLE:
        core_cycles(int'(data));

      EV_MARK:
        mark_index = int'(data);

      // read at the start, the watch monitor follows the beat
      EV_WATCH: ;

      // OVERRUN_COUNT with the beats of every dropped block added
      EV_READ_BLOCKS: begin
        logic [31:0] expected_count;
        expected_count = data;
        for (int block = 1; block < BLOCKS; block++) begin
          if (block_beats[block] > 0 && block_first[block] < re_next
              && block_state[block] == BLOCK_OPEN)
            fail($sformatf("block %0d taken but neither sent nor dropped", block));
          if (block_state[block] == BLOCK_DROPPED)
            expected_count = expected_count + 32'(block_beats[block]);
        end
        axi_access(1'b0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, 0, 0, bresp, rdata, rresp,
                   write_cycle, read_cycle);
        $display("FIGURE overrun_count %0d", rdata);
        check_read(address, expected_count, mask, entry[81:80], rdata, rresp);
      end

      // Later beats that wait for this event are offered while the run is busy.
      EV_BIST_START: begin
        if (bist_epoch >= $size(bist_cut))
          fail("too many BIST runs");
        bist_epoch = bist_epoch + 1;
        #(DRIVE_DELAY);
        mbist_start = 1'b1;
        bist_begin_cycle = cycle;
        $display("NOTE %s: BIST run %0d starts at cycle %0d, %0d cycles after the last ds_tti_first handshake",
                 test_name, bist_epoch, cycle, cycle - tti_first_cycle);
        for (int wait_cycles = 0; !mbist_busy; wait_cycles++) begin
          if (wait_cycles > 16)
            fail_stop("mbist_busy did not rise");
          @(posedge clk_core);
        end
        #(DRIVE_DELAY);
        mbist_start = 1'b0;
      end

      // The register read is offered in the first clk_cfg cycle after the run.
      EV_BIST_END: begin
        for (int wait_cycles = 0; !mbist_done; wait_cycles++) begin
          if (wait_cycles > 200000)
            fail_stop("mbist_done did not rise");
          @(posedge clk_core);
        end
        bist_cut[bist_epoch - 1] = re_next;
        bist_ended = bist_epoch;
        $display("NOTE %s: BIST run %0d from cycle %0d takes %0d cycles", test_name, bist_epoch,
                 bist_begin_cycle, cycle - bist_begin_cycle);
        if (mbist_fail)
          fail("mbist_fail after the BIST run");
        @(posedge clk_cfg);
        axi_access(1'b0, 8'h00, 32'h0, 4'h0, 0, 0, 0, 1'b1, address, 0, 0, bresp, rdata, rresp,
                   write_cycle, read_cycle);
        if (address == DROP_COUNT_ADDRESS) begin
          $display("FIGURE drop_count_change %0d", rdata - drop_count_seen);
          drop_count_seen = rdata;
        end
        check_read(address, data, mask, entry[81:80], rdata, rresp);
      end

      // A read waits at the port through the reset, and the next event's write
      // is offered together with it in the first cycle after the release.
      EV_CFG_RESET: begin
        logic [123:0] next_entry;
        logic [4:0]   outputs;
        bit           early;
        #(core_period * 0.29);
        outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
        rst_cfg_n = 1'b0;
        $display("NOTE %s: rst_cfg_n falls at cycle %0d with awready %b wready %b arready %b bvalid %b rvalid %b",
                 test_name, cycle, outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]);
        early = 1'b0;
        fork
          @(posedge clk_cfg);
          begin
            @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid);
            early = $realtime != cfg_edge_time;
          end
        join_any
        disable fork;
        if (early)
          fail($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b changed before a clk_cfg edge after rst_cfg_n fell",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        @(posedge clk_cfg);
        #(DRIVE_DELAY);
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI ready or valid output high after the second clk_cfg edge of the cfg reset");
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        repeat (int'(argument[14:0])) @(posedge clk_cfg);
        #(core_period * 0.41);
        rst_cfg_n = 1'b1;
        next_entry = event_memory[index + 1];
        if (next_entry[103:96] != EV_WRITE)
          fail("cfg reset is not followed by a write");
        axi_access(1'b1, next_entry[95:88], next_entry[79:48], next_entry[87:84], 0, 0, 0,
                   1'b1, address, 0, 0, bresp, rdata, rresp, write_cycle, read_cycle);
        check_read(address, data, mask, entry[81:80], rdata, rresp);
        check_write(next_entry, bresp);
        index = index + 1;
      end

      EV_SO_HOLD: begin
        stall_epoch = stall_epoch + 1;
        so_hold_until = cycle + int'(argument[14:0]);
        while (!argument[15] && cycle < so_hold_until)
          @(posedge clk_core);
        if (!argument[15] && stall_longest < int'(mask))
          fail($sformatf("longest ds_ready stall %0d cycles under so_ready low, expected %0d",
                         stall_longest, mask));
      end

      EV_SO_RANDOM:
        so_random_threshold = int'(argument);

      EV_WAIT_RE:
        while (re_next < int'(data)) begin
          if (cycle > progress_cycle + DRAIN_LIMIT) begin
            fail($sformatf("re-encoded beats not taken: %0d of %0d", re_next, data));
            break;
          end
          @(posedge clk_core);
        end

      EV_WAIT_OUT:
        while (stream1_next < int'(data) || stream2_next < int'(mask)) begin
          if (cycle > progress_cycle + DRAIN_LIMIT) begin
            fail($sformatf("outputs missing: stream 1 %0d of %0d, stream 2 %0d of %0d",
                           stream1_next, data, stream2_next, mask));
            break;
          end
          @(posedge clk_core);
        end

      default:
        fail($sformatf("unknown event kind %02h", kind));
    endcase
    core_cycles(4);
  endtask

  initial begin : sequencer
    string period_text;
    string folder;
    for (int i = 0; i < COUNT_DEPTH; i++)
      count_memory[i] = '0;
    for (int i = 0; i < RE_DEPTH; i++)
      re_time[i] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      failed = 1'b1;
      finish_run();
    end
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    report_all = $test$plusargs("report_all");
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = REPORT_LIMIT;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "counts.hex"}, count_memory);
    n_ds = int'(count_memory[0]);
    n_re = int'(count_memory[1]);
    n_events = int'(count_memory[2]);
    n_stream1 = int'(count_memory[3]);
    n_stream2 = int'(count_memory[4]);
    ds_phase2 = int'(count_memory[5]);
    re_phase2 = int'(count_memory[6]);
    stream1_phase2 = int'(count_memory[7]);
    stream2_phase2 = int'(count_memory[8]);
    ds_gap = int'(count_memory[9]);
    re_gap = int'(count_memory[10]);
    latency_limit = int'(count_memory[11]);

    // tighter limits for the checks' own bad-input runs
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("pause_limit=%d", pause_limit));
    void'($value$plusargs("window_limit=%d", window_limit));
    void'($value$plusargs("hold_limit=%d", hold_limit));
    void'($value$plusargs("bist_ready_limit=%d", bist_ready_limit));
    cycle_limit = int'(count_memory[12]);
    if (n_ds == 0 || n_ds > DS_DEPTH || n_re > RE_DEPTH || n_events > EVENT_DEPTH
        || n_stream1 > WORD_DEPTH || n_stream2 > WORD_DEPTH) begin
      $display("BENCH FAIL: case %s missing or too large", test_name);
      failed = 1'b1;
      finish_run();
    end
    $readmemh({folder, "ds.hex"}, ds_memory, 0, n_ds - 1);
    if (n_re > 0)
      $readmemh({folder, "re.hex"}, re_memory, 0, n_re - 1);
    $readmemh({folder, "events.hex"}, event_memory, 0, n_events - 1);
    if (n_stream1 > 0)
      $readmemh({folder, "stream1.hex"}, stream1_memory, 0, n_stream1 - 1);
    if (n_stream2 > 0)
      $readmemh({folder, "stream2.hex"}, stream2_memory, 0, n_stream2 - 1);
    for (int i = 0; i < BLOCKS; i++) begin
      block_state[i] = BLOCK_OPEN;
      block_first[i] = -1;
      block_beats[i] = 0;
      block_words[i] = 0;
      block_mark[i] = -1;
    end
    for (int i = 0; i < n_events; i++)
      if (event_memory[i][103:96] == EV_WATCH) begin
        if (watch_count >= WATCHES) begin
          $display("BENCH FAIL: case %s has more than %0d watches", test_name, WATCHES);
          failed = 1'b1;
          finish_run();
        end
        watch_beat[watch_count] = int'(event_memory[i][79:48]);
        watch_length[watch_count] = int'(event_memory[i][14:0]);
        watch_count++;
      end
    for (int i = 0; i < n_re; i++) begin
      int block;
      block = int'(re_memory[i][53:48]);
      re_expected[i] = 0;
      re_words[i] = 0;
      if (block > 0) begin
        if (block_first[block] < 0)
          block_first[block] = i;
        block_beats[block]++;
      end
    end
    for (int i = 0; i < n_stream2; i++)
      re_expected[int'(stream2_memory[i][87:68])]++;
    if (test_name == "pause_full") begin
      for (int i = 0; i < n_ds && rate_last < 0; i++)
        if (ds_memory[i][58]) begin
          if (rate_first < 0)
            rate_first = i;
          else
            rate_last = i - 1;
        end
      if (rate_first < 0 || rate_last < rate_first + 1) begin
        $display("BENCH FAIL: case %s has no full TTI to measure the despread rate on", test_name);
        failed = 1'b1;
        finish_run();
      end
    end
    $display("%s: %0d despread beats, %0d re-encoded beats, %0d events, clk_core %0.3f ns",
             test_name, n_ds, n_re, n_events, core_period);

    // reset, asserted with an edge so that it acts from any start state
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1;
    configured = 1'b1;
    core_cycles(6);
    #(core_period * 0.23);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(8);
    if (mbist_busy || mbist_done || mbist_fail)
      fail("BIST outputs high after reset");
    started = 1'b1;

    // events in stream order
    for (int index = 0; index < n_events; index++) begin
      run_event(index);
      events_done = index + 1;
    end

    // drain
    while ((ds_next < n_ds || re_next < n_re || stream1_next < n_stream1
            || stream2_next < n_stream2) && cycle < progress_cycle + DRAIN_LIMIT)
      @(posedge clk_core);
    if (ds_next < n_ds || re_next < n_re || stream1_next < n_stream1 || stream2_next < n_stream2)
      fail($sformatf("outputs missing after the drain: despread %0d of %0d, re-encoded %0d of %0d, stream 1 %0d of %0d, stream 2 %0d of %0d",
                     ds_next, n_ds, re_next, n_re, stream1_next, n_stream1, stream2_next,
                     n_stream2));
    core_cycles(DRAIN_CYCLES);

    // re-encoded beats and their words
    begin
      int received;
      int silent;
      int silent_first;
      int silent_last;
      int first_wait;
      int sent_blocks;
      int dropped_blocks;
      received = 0;
      silent = 0;
      silent_first = -1;
      silent_last = -1;
      first_wait = -1;
      for (int i = 0; i < re_next; i++) begin
        received += re_words[i];
        if (re_expected[i] > 0 && re_words[i] == 0) begin
          silent++;
          if (silent_first < 0)
            silent_first = i;
          silent_last = i;
        end
        if (re_memory[i][40]) begin
          $display("NOTE %s: re_first beat %0d (re_tti %02h) offered at cycle %0d, taken %0d cycles later, %0d words",
                   test_name, i, re_memory[i][39:32], re_offer[i], re_time[i] - re_offer[i],
                   re_words[i]);
          if (int'(re_time[i] - re_offer[i]) > first_wait)
            first_wait = int'(re_time[i] - re_offer[i]);
        end
      end
      sent_blocks = 0;
      dropped_blocks = 0;
      for (int block = 1; block < BLOCKS; block++) begin
        sent_blocks += block_state[block] == BLOCK_SENT;
        dropped_blocks += block_state[block] == BLOCK_DROPPED;
      end
      $display("FIGURE stream2_words %0d", received);
      $display("FIGURE stream2_zero_words %0d", stream2_zero);
      $display("FIGURE stream2_wrong_words %0d", stream2_wrong);
      $display("FIGURE silent_beats %0d", silent);
      if (silent > 0)
        $display("NOTE %s: %0d taken beats with expected words gave none, beats %0d to %0d",
                 test_name, silent, silent_first, silent_last);
      if (first_wait >= 0)
        $display("FIGURE re_first_wait_cycles %0d", first_wait);
      if (sent_blocks + dropped_blocks > 0) begin
        $display("FIGURE blocks_sent %0d", sent_blocks);
        $display("FIGURE blocks_dropped %0d", dropped_blocks);
      end
    end

    // despread rate
    if (rate_first >= 0) begin
      if (ds_next <= rate_last)
        fail("the TTI of the despread rate was not taken");
      else if (rate_gaps > 0)
        fail($sformatf("despread beats %0d to %0d not offered in %0d cycles, so the rate is not sustained",
                       rate_first, rate_last, rate_gaps));
      else
        $display("FIGURE cycles_per_beat %0.3f",
                 real'(ds_time[rate_last] - ds_time[rate_first]) / real'(rate_last - rate_first));
    end

    if (race_dropped + race_sent > 0) begin
      if (race_dropped > 0 && race_window > -1000000)
        $display("FIGURE race_first_window_cycles %0d", race_window);
      if (race_dropped_offer > -1000000)
        $display("NOTE %s: %0d cut races dropped, the latest offered %0d cycles after the ds_tti_first handshake",
                 test_name, race_dropped, race_dropped_offer);
      if (race_sent > 0)
        $display("NOTE %s: %0d cut races sent, the earliest offered %0d cycles after the ds_tti_first handshake",
                 test_name, race_sent, race_sent_offer);
    end
    if ((test_name == "race_first" || test_name == "race_slot2")
        && (race_window == -1000000 || race_sent == 0))
      fail($sformatf("the cut races do not bracket the window: %0d dropped after the ds_tti_first handshake, %0d sent",
                     race_window == -1000000 ? 0 : race_dropped, race_sent));
    if (watch_next < watch_count)
      fail($sformatf("%0d of %0d watched despread beats not reached", watch_count - watch_next,
                     watch_count));
    if (watch_open)
      fail($sformatf("watch of despread beat %0d still open at the end of the run",
                     watch_beat[watch_next - 1]));
    if (watch_worst >= 0)
      $display("FIGURE cut_no_hold_low_cycles %0d", watch_worst);
    if (bist_ready_worst >= 0)
      $display("FIGURE re_transfer_after_bist_cycles %0d", bist_ready_worst);

    if (latency_worst < 0 && n_stream2 > 0)
      fail("no re-encoded beat was measured");
    if (latency_worst >= 0)
      $display("FIGURE cancel_latency_cycles %0d", latency_worst);
    if (pause_count == 0 && n_re > 0)
      fail("no re_ready pause was measured");
    if (pause_count > 0) begin
      $display("FIGURE re_ready_pause_cycles %0d", pause_worst);
      $display("%s: %0d re_ready pauses measured", test_name, pause_count);
    end
    $display("%s: %0d despread beats in %0d cycles, %0d + %0d words checked", test_name,
             ds_accepted, ds_last_cycle - ds_first_cycle, stream1_next, stream2_next);
    if (!failed)
      $display("BENCH PASS");
    finish_run();
  end

endmodule
