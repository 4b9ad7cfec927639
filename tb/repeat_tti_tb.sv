// ---------------------------------------------------------------------------
// repeat_tti_tb.sv  two buffered TTIs sharing one ds_tti number
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module repeat_tti_tb;

  localparam int SLOT_SYMBOLS   = 160;
  localparam int BEATS          = 3;
  localparam int TAIL_SYMBOLS   = 3;
  localparam int COMMIT_SYMBOLS = 3;
  localparam int GROUPS         = 160;
  localparam int RE_BEATS       = 32;
  localparam int WATCHDOG       = 5000;
  localparam int SETTLE_CYCLES  = 20;

  localparam logic [7:0] SHARED_TTI = 8'h07;
  localparam logic [7:0] LAST_TTI   = 8'h08;

  localparam logic [7:0] NEXT_CODES     = 8'h04;
  localparam logic [7:0] NEXT_MODE      = 8'h08;
  localparam logic [7:0] COMMIT         = 8'h0C;
  localparam logic [7:0] MISSED_COUNT   = 8'h18;
  localparam logic [7:0] OVERRUN_COUNT  = 8'h1C;
  localparam logic [7:0] NEXT_AMPLITUDE = 8'h28;

  // QPSK on both streams with stream 2 on
  localparam logic [31:0] MODE_S2_QPSK = 32'h0000_0100;

  localparam real DRIVE_DELAY = 1.0;

  string test_name = "repeat_tti";
  bit    started = 1'b0;
  bit    failed = 1'b0;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  core_period = 8.680;
  real  bus_period  = 10.416;
  bit   configured  = 1'b0;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_bus  = 1'b0;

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
    forever begin
      clk_bus = 1'b1;
      #(bus_period / 2.0);
      clk_bus = 1'b0;
      #(bus_period / 2.0);
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // ===========================================================================
  // Design
  // ===========================================================================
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

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ===========================================================================
  // Despread beats
  // ===========================================================================
  // One finger sends its pilot and codes 1 and 2 in every symbol period. A
  // training slot comes first, then TTIs 0 and 1 with the same ds_tti and
  // the start of TTI 2, which has no set.
  typedef struct packed {
    logic [3:0] code;
    logic       pilot_sign;
    logic       tti_first;
    logic       slot_first;
    logic       symbol_last;
    logic [7:0] tti;
    logic [9:0] rx0_i;
    logic [9:0] rx0_q;
    logic [9:0] rx1_i;
    logic [9:0] rx1_q;
  } beat_t;

  beat_t beats [$];
  int    tti_start [3];

  // 2x2 channel, {antenna 0 from tx 1, antenna 0 from tx 2, antenna 1 from
  // tx 1, antenna 1 from tx 2}, real and imaginary parts
  real channel_re [4] = '{0.80, 0.30, -0.20, 0.70};
  real channel_im [4] = '{0.10, -0.20, 0.40, 0.20};

  logic [31:0] beat_random = 32'h5EED_0042;

  function automatic logic [9:0] sample(input real value);
    int level;
    level = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
    if (level > 511)
      level = 511;
    if (level < -512)
      level = -512;
    return 10'(level);
  endfunction

  function automatic real noise();
    beat_random = next_random(beat_random);
    return real'(int'(beat_random[2:0])) - 3.5;
  endfunction

  task automatic add_beat(input logic [3:0] code, input int pattern_symbol,
                          input bit tti_first, input bit slot_first, input bit symbol_last,
                          input logic [7:0] tti);
    beat_t beat;
    real   tx1_re;
    real   tx1_im;
    real   tx2_re;
    real   tx2_im;
    real   rx_re [2];
    real   rx_im [2];
    bit    minus;
    minus = 1'b0;
    if (code == 4'd0) begin
      // Antenna 2 sends A, -A, -A, A over SF256 symbols.
      minus = (pattern_symbol % 4 == 1) || (pattern_symbol % 4 == 2);
      tx1_re = 80.0;
      tx1_im = 80.0;
      tx2_re = minus ? -80.0 : 80.0;
      tx2_im = minus ? -80.0 : 80.0;
    end else begin
      beat_random = next_random(beat_random);
      tx1_re = beat_random[0] ? -50.0 : 50.0;
      tx1_im = beat_random[1] ? -50.0 : 50.0;
      tx2_re = beat_random[2] ? -50.0 : 50.0;
      tx2_im = beat_random[3] ? -50.0 : 50.0;
    end
    for (int antenna = 0; antenna < 2; antenna++) begin
      rx_re[antenna] = channel_re[2 * antenna] * tx1_re - channel_im[2 * antenna] * tx1_im
                     + channel_re[2 * antenna + 1] * tx2_re - channel_im[2 * antenna + 1] * tx2_im
                     + noise();
      rx_im[antenna] = channel_re[2 * antenna] * tx1_im + channel_im[2 * antenna] * tx1_re
                     + channel_re[2 * antenna + 1] * tx2_im + channel_im[2 * antenna + 1] * tx2_re
                     + noise();
    end
    beat.code        = code;
    beat.pilot_sign  = minus;
    beat.tti_first   = tti_first;
    beat.slot_first  = slot_first;
    beat.symbol_last = symbol_last;
    beat.tti         = tti;
    beat.rx0_i       = sample(rx_re[0]);
    beat.rx0_q       = sample(rx_im[0]);
    beat.rx1_i       = sample(rx_re[1]);
    beat.rx1_q       = sample(rx_im[1]);
    beats.push_back(beat);
  endtask

  int frame_slot = 0;

  task automatic add_slot(input int symbols, input bit tti_first, input logic [7:0] tti);
    for (int symbol = 0; symbol < symbols; symbol++)
      for (int code = 0; code < BEATS; code++)
        add_beat(4'(code), 10 * frame_slot + symbol / 16,
                 tti_first && symbol == 0 && code == 0, symbol == 0 && code == 0,
                 code == BEATS - 1, tti);
    frame_slot = (frame_slot + 1) % 15;
  endtask

  task automatic build_beats();
    add_slot(SLOT_SYMBOLS, 1'b0, 8'h00);
    for (int tti = 0; tti < 2; tti++) begin
      tti_start[tti] = beats.size();
      for (int slot = 0; slot < 3; slot++)
        add_slot(SLOT_SYMBOLS, slot == 0, SHARED_TTI);
    end
    tti_start[2] = beats.size();
    add_slot(TAIL_SYMBOLS, 1'b1, LAST_TTI);
  endtask

  // ===========================================================================
  // Link drivers
  // ===========================================================================
  int ds_next  = 0;
  int ds_limit = 0;
  int re_next  = 0;
  int re_limit = 0;

  logic [31:0] re_random = 32'h8765_4321;

  always @(posedge clk_core) begin : ds_driver
    int index;
    index = ds_next;
    if (ds_valid && ds_ready)
      index = index + 1;
    ds_next <= index;
    if (!ds_valid || ds_ready) begin
      if (index < ds_limit && index < beats.size()) begin
        ds_valid       <= 1'b1;
        ds_finger      <= 4'd0;
        ds_code        <= beats[index].code;
        ds_pilot_sign  <= beats[index].pilot_sign;
        ds_tti_first   <= beats[index].tti_first;
        ds_slot_first  <= beats[index].slot_first;
        ds_symbol_last <= beats[index].symbol_last;
        ds_tti         <= beats[index].tti;
        ds_rx0_i       <= beats[index].rx0_i;
        ds_rx0_q       <= beats[index].rx0_q;
        ds_rx1_i       <= beats[index].rx1_i;
        ds_rx1_q       <= beats[index].rx1_q;
      end else begin
        ds_valid <= 1'b0;
      end
    end
  end

  // Two streams of 32 QPSK beats, one code of 160 groups each, both named
  // by the shared TTI number
  always @(posedge clk_core) begin : re_driver
    int index;
    index = re_next;
    if (re_valid && re_ready)
      index = index + 1;
    re_next <= index;
    re_random <= next_random(re_random);
    if (!re_valid || re_ready) begin
      if (index < re_limit) begin
        re_valid <= 1'b1;
        re_first <= index % RE_BEATS == 0;
        re_tti   <= SHARED_TTI;
        re_data  <= {2'b00, re_random[29:0]};
      end else begin
        re_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Output checker
  // ===========================================================================
  // Stream 1 gives code 1 of TTI 0, then code 2 of TTI 1. The first re_first
  // must take the older set, TTI 0 with code 1, and the second TTI 1.
  int          stream1_words = 0;
  int          stream2_words = 0;
  int unsigned progress_cycle = 0;

  always @(posedge clk_core) begin : output_checker
    int       index;
    int       expected_code;
    int       expected_group;
    if (started && so_valid && so_ready) begin
      index = so_stream ? stream2_words : stream1_words;
      expected_code = index < GROUPS ? 1 : 2;
      expected_group = index % GROUPS;
      if (index >= 2 * GROUPS)
        fail($sformatf("unexpected stream-%0d word code %0d group %0d", so_stream + 1,
                       so_code, so_group));
      else if (so_tti != SHARED_TTI || so_code != 4'(expected_code)
               || so_group != 8'(expected_group))
        fail($sformatf("stream-%0d word %0d: got tti %02h code %0d group %0d, expected tti %02h code %0d group %0d",
                       so_stream + 1, index, so_tti, so_code, so_group, SHARED_TTI,
                       expected_code, expected_group));
      if (so_stream)
        stream2_words <= stream2_words + 1;
      else
        stream1_words <= stream1_words + 1;
    end

    if ((ds_valid && ds_ready) || (re_valid && re_ready) || (so_valid && so_ready))
      progress_cycle <= cycle;
    if (started && cycle > progress_cycle + WATCHDOG)
      fail($sformatf("no progress for %0d cycles: despread %0d of %0d, re-encoded %0d of %0d, stream 1 %0d, stream 2 %0d",
                     WATCHDOG, ds_next, ds_limit, re_next, re_limit, stream1_words,
                     stream2_words));
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    forever begin
      @(posedge clk_cfg);
      if (s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wready)
        w_done = 1'b1;
      if (s_axi_bvalid) begin
        if (s_axi_bresp != 2'b00)
          fail($sformatf("write %02h data %08h: bresp %0d", address, data, s_axi_bresp));
        break;
      end
      #(DRIVE_DELAY);
      s_axi_awvalid = !aw_done;
      s_axi_wvalid  = !w_done;
    end
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axi_arready) begin
        #(DRIVE_DELAY);
        s_axi_arvalid = 1'b0;
      end
      if (s_axi_rvalid)
        break;
    end
    data = s_axi_rdata;
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic commit_set(input logic [14:0] codes);
    axi_write(NEXT_CODES, {17'd0, codes});
    axi_write(NEXT_MODE, MODE_S2_QPSK);
    axi_write(NEXT_AMPLITUDE, 32'h4000_4000);
    axi_write(COMMIT, 32'h0000_0001);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic send_up_to(input int limit);
    ds_limit = limit;
    while (ds_next < limit)
      @(posedge clk_core);
    core_cycles(SETTLE_CYCLES);
  endtask

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  initial begin : sequencer
    string       period_text;
    logic [31:0] value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    build_beats();

    // reset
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
    started = 1'b1;

    // TTI 0 on code 1 takes set A, TTI 1 on code 2 set B, TTI 2 none
    commit_set(15'h0001);
    send_up_to(tti_start[0] + COMMIT_SYMBOLS * BEATS);
    commit_set(15'h0002);
    send_up_to(tti_start[1] + COMMIT_SYMBOLS * BEATS);
    send_up_to(beats.size());

    // both sets FULL with the same TTI number, set B the newer
    re_limit = 2 * RE_BEATS;
    while (re_next < re_limit || stream2_words < 2 * GROUPS || stream1_words < 2 * GROUPS)
      @(posedge clk_core);
    core_cycles(SETTLE_CYCLES);

    axi_read(OVERRUN_COUNT, value);
    if (value != 32'd0)
      fail($sformatf("OVERRUN_COUNT %0d, expected 0", value));
    axi_read(MISSED_COUNT, value);
    if (value != 32'd1)
      fail($sformatf("MISSED_COUNT %0d, expected 1", value));

    $display("%s: %0d despread beats, %0d re-encoded beats, %0d + %0d words checked",
             test_name, ds_next, re_next, stream1_words, stream2_words);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
