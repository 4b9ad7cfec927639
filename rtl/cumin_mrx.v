// ---------------------------------------------------------------------------
// cumin_mrx.v  MIMO HSDPA symbol-level receiver, top level
// ---------------------------------------------------------------------------

module cumin_mrx #(
    parameter integer NUM_FINGERS = 8
) (
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         clk_bus,
    input  wire         rst_core_n,
    input  wire         rst_cfg_n,

    input  wire         ds_valid,
    output wire         ds_ready,
    input  wire [3:0]   ds_finger,
    input  wire [3:0]   ds_code,
    input  wire [9:0]   ds_rx0_i,
    input  wire [9:0]   ds_rx0_q,
    input  wire [9:0]   ds_rx1_i,
    input  wire [9:0]   ds_rx1_q,
    input  wire         ds_slot_first,
    input  wire         ds_tti_first,
    input  wire         ds_symbol_last,
    input  wire [7:0]   ds_tti,
    input  wire         ds_pilot_sign,

    output wire         so_valid,
    input  wire         so_ready,
    output wire [47:0]  so_data,
    output wire         so_stream,
    output wire [3:0]   so_code,
    output wire [7:0]   so_group,
    output wire [7:0]   so_tti,

    input  wire         re_valid,
    output wire         re_ready,
    input  wire [31:0]  re_data,
    input  wire         re_first,
    input  wire [7:0]   re_tti,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire [127:0] bus_in_data,
    input  wire [15:0]  bus_in_ctrl,
    output wire [127:0] bus_out_data,
    output wire [15:0]  bus_out_ctrl,

    input  wire         mbist_start,
    output wire         mbist_busy,
    output wire         mbist_done,
    output wire         mbist_fail,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // =======================================================================
    // Resets
    // =======================================================================

    wire core_rst_n;
    wire cfg_rst_n;

    mrx_reset_sync u_core_reset (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_sync_n  (core_rst_n)
    );

    mrx_reset_sync u_cfg_reset (
        .clk         (clk_cfg),
        .rst_async_n (rst_cfg_n),
        .scan_mode   (scan_mode),
        .rst_sync_n  (cfg_rst_n)
    );

    // Chains are stitched in the layout, which rewires these outputs.
    assign scan_out = 8'd0;

    // =======================================================================
    // Registers
    // =======================================================================

    wire [14:0] next_codes;
    wire [1:0]  next_mod1;
    wire [1:0]  next_mod2;
    wire        next_s2_enable;
    wire [1:0]  next_pci;
    wire [15:0] next_amp1;
    wire [15:0] next_amp2;
    wire        pending;
    wire        pending_clear;
    wire        event_missed;
    wire        event_overrun;
    wire        event_bist_drop;
    wire [15:0] tti_taken;
    wire        tti_taken_valid;
    wire [15:0] missed_count;
    wire [15:0] overrun_count;
    wire [15:0] tti_number;
    wire [15:0] drop_count;

    mrx_regs #(
        .NUM_FINGERS (NUM_FINGERS)
    ) u_regs (
        .clk             (clk_cfg),
        .rst_n           (cfg_rst_n),
        .scan_en         (scan_en),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .pending_clear   (pending_clear),
        .event_missed    (event_missed),
        .event_overrun   (event_overrun),
        .event_bist_drop (event_bist_drop),
        .tti_taken       (tti_taken),
        .tti_taken_valid (tti_taken_valid),
        .missed_count    (missed_count),
        .overrun_count   (overrun_count),
        .tti_number      (tti_number),
        .drop_count      (drop_count),
        .bist_busy       (mbist_busy),
        .bist_done       (mbist_done),
        .bist_fail       (mbist_fail),
        .next_codes      (next_codes),
        .next_mod1       (next_mod1),
        .next_mod2       (next_mod2),
        .next_s2_enable  (next_s2_enable),
        .next_pci        (next_pci),
        .next_amp1       (next_amp1),
        .next_amp2       (next_amp2),
        .pending         (pending)
    );

    // =======================================================================
    // Ingress
    // =======================================================================

    wire        bist_hold;
    wire        bist_drop;
    wire        tti_start;
    wire        cut_hold;
    wire        tti_scheduled;
    wire        tti_s2_enable;
    wire [15:0] tti_amp2;
    wire        tti_active;
    wire        beat_valid;
    wire        beat_pilot;
    wire        beat_data;
    wire [3:0]  beat_finger;
    wire [3:0]  beat_code;
    wire [39:0] beat_rx;
    wire        beat_last;
    wire [7:0]  beat_symbol;
    wire [1:0]  beat_slot;
    wire [7:0]  beat_group;
    wire [1:0]  beat_position;
    wire [14:0] beat_codes;
    wire        beat_s2;
    wire        beat_s2_next;
    wire [1:0]  beat_modulation;
    wire [1:0]  beat_pci;
    wire [7:0]  beat_tti;
    wire        beat_set;
    wire        beat_pilot_sign;
    wire [15:0] beat_amp1;
    wire [15:0] beat_amp2;
    wire        combiner_accept;
    wire        symbol_busy;
    wire        precoder_busy;
    wire        chest_idle;
    wire        precoder_idle;
    wire        combiner_idle;
    wire        front_idle;

    mrx_ingress u_ingress (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .ds_valid         (ds_valid),
        .ds_ready         (ds_ready),
        .ds_finger        (ds_finger),
        .ds_code          (ds_code),
        .ds_rx0_i         (ds_rx0_i),
        .ds_rx0_q         (ds_rx0_q),
        .ds_rx1_i         (ds_rx1_i),
        .ds_rx1_q         (ds_rx1_q),
        .ds_slot_first    (ds_slot_first),
        .ds_tti_first     (ds_tti_first),
        .ds_symbol_last   (ds_symbol_last),
        .ds_tti           (ds_tti),
        .ds_pilot_sign    (ds_pilot_sign),
        .next_codes       (next_codes),
        .next_mod1        (next_mod1),
        .next_mod2        (next_mod2),
        .next_s2_enable   (next_s2_enable),
        .next_pci         (next_pci),
        .next_amp1        (next_amp1),
        .next_amp2        (next_amp2),
        .pending          (pending),
        .pending_clear    (pending_clear),
        .event_missed     (event_missed),
        .tti_taken        (tti_taken),
        .tti_taken_valid  (tti_taken_valid),
        .missed_count     (missed_count),
        .tti_number       (tti_number),
        .bist_hold        (bist_hold),
        .bist_drop        (bist_drop),
        .tti_start        (tti_start),
        .cut_hold         (cut_hold),
        .tti_scheduled    (tti_scheduled),
        .tti_s2_enable    (tti_s2_enable),
        .tti_amp2         (tti_amp2),
        .tti_active       (tti_active),
        .beat_valid       (beat_valid),
        .beat_pilot       (beat_pilot),
        .beat_data        (beat_data),
        .beat_finger      (beat_finger),
        .beat_code        (beat_code),
        .beat_rx          (beat_rx),
        .beat_last        (beat_last),
        .beat_symbol      (beat_symbol),
        .beat_slot        (beat_slot),
        .beat_group       (beat_group),
        .beat_position    (beat_position),
        .beat_codes       (beat_codes),
        .beat_s2          (beat_s2),
        .beat_s2_next     (beat_s2_next),
        .beat_modulation  (beat_modulation),
        .beat_pci         (beat_pci),
        .beat_tti         (beat_tti),
        .beat_set         (beat_set),
        .beat_pilot_sign  (beat_pilot_sign),
        .beat_amp1        (beat_amp1),
        .beat_amp2        (beat_amp2),
        .combiner_accept  (combiner_accept),
        .symbol_busy      (symbol_busy),
        .precoder_busy    (precoder_busy),
        .chest_idle       (chest_idle),
        .precoder_idle    (precoder_idle),
        .combiner_idle    (combiner_idle),
        .front_idle       (front_idle)
    );

    // =======================================================================
    // Channel estimator and precoder
    // =======================================================================

    wire [143:0] pilot_sum;
    wire         noise_valid;
    wire [28:0]  noise_value;
    wire [3:0]   mf_finger;
    wire         mf_stream;
    wire [51:0]  mf_weights;
    wire         mf_valid;
    wire         g_swap;
    wire         solve_request;
    wire [1:0]   solve_slot;
    wire         solve_s2_now;
    wire         solve_s2_next;
    wire [1:0]   solve_modulation;
    wire [42:0]  power_1;
    wire [42:0]  power_2;
    wire [11:0]  power_count;
    wire         solve_done;
    wire [15:0]  m11;
    wire [15:0]  m12_re;
    wire [15:0]  m12_im;
    wire [5:0]   ms;
    wire [4:0]   b2;
    wire [4:0]   shift;
    wire         term_valid;
    wire         term_set;
    wire [1:0]   term_slot;
    wire [15:0]  term_t21_re;
    wire [15:0]  term_t21_im;
    wire [15:0]  term_c2;
    wire [4:0]   term_cs;
    wire         last_terms_busy;
    wire         scale_wait;
    wire         drain_busy;

    mrx_chest #(
        .NUM_FINGERS (NUM_FINGERS)
    ) u_chest (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .clear           (bist_drop),
        .beat_valid      (beat_valid),
        .beat_pilot      (beat_pilot),
        .beat_finger     (beat_finger),
        .beat_symbol     (beat_symbol),
        .beat_rx         (beat_rx),
        .beat_pilot_sign (beat_pilot_sign),
        .pilot_sum       (pilot_sum),
        .noise_valid     (noise_valid),
        .noise_value     (noise_value),
        .idle            (chest_idle)
    );

    mrx_precoder #(
        .NUM_FINGERS (NUM_FINGERS)
    ) u_precoder (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .clear            (bist_drop),
        .beat_valid       (beat_valid),
        .beat_pilot       (beat_pilot),
        .beat_finger      (beat_finger),
        .beat_symbol      (beat_symbol),
        .beat_last        (beat_last),
        .beat_slot        (beat_slot),
        .beat_pci         (beat_pci),
        .beat_set         (beat_set),
        .beat_amp1        (beat_amp1),
        .beat_amp2        (beat_amp2),
        .cut_hold         (cut_hold),
        .tti_start        (tti_start),
        .tti_s2_enable    (tti_s2_enable),
        .tti_amp2         (tti_amp2),
        .pilot_sum        (pilot_sum),
        .noise_valid      (noise_valid),
        .noise_value      (noise_value),
        .busy             (precoder_busy),
        .mf_finger        (mf_finger),
        .mf_stream        (mf_stream),
        .mf_weights       (mf_weights),
        .mf_valid         (mf_valid),
        .g_swap           (g_swap),
        .solve_request    (solve_request),
        .solve_slot       (solve_slot),
        .solve_s2_now     (solve_s2_now),
        .solve_s2_next    (solve_s2_next),
        .solve_modulation (solve_modulation),
        .power_1          (power_1),
        .power_2          (power_2),
        .power_count      (power_count),
        .solve_done       (solve_done),
        .m11              (m11),
        .m12_re           (m12_re),
        .m12_im           (m12_im),
        .ms               (ms),
        .b2               (b2),
        .shift            (shift),
        .term_valid       (term_valid),
        .term_set         (term_set),
        .term_slot        (term_slot),
        .term_t21_re      (term_t21_re),
        .term_t21_im      (term_t21_im),
        .term_c2          (term_c2),
        .term_cs          (term_cs),
        .last_terms_busy  (last_terms_busy),
        .scale_wait       (scale_wait),
        .drain_busy       (drain_busy),
        .idle             (precoder_idle)
    );

    // =======================================================================
    // Combiner
    // =======================================================================

    wire        s2_write_valid;
    wire [3:0]  s2_write_code;
    wire [7:0]  s2_write_group;
    wire [1:0]  s2_write_symbol;
    wire [19:0] s2_write_data;
    wire        s1_valid;
    wire        s1_ready;
    wire [47:0] s1_data;
    wire [3:0]  s1_code;
    wire [7:0]  s1_group;
    wire [7:0]  s1_tti;

    mrx_combiner u_combiner (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .clear            (bist_drop),
        .tti_start        (tti_start),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_finger      (beat_finger),
        .beat_code        (beat_code),
        .beat_rx          (beat_rx),
        .beat_last        (beat_last),
        .beat_symbol      (beat_symbol),
        .beat_slot        (beat_slot),
        .beat_group       (beat_group),
        .beat_position    (beat_position),
        .beat_codes       (beat_codes),
        .beat_s2          (beat_s2),
        .beat_s2_next     (beat_s2_next),
        .beat_modulation  (beat_modulation),
        .beat_tti         (beat_tti),
        .accept           (combiner_accept),
        .symbol_busy      (symbol_busy),
        .mf_finger        (mf_finger),
        .mf_stream        (mf_stream),
        .mf_weights       (mf_weights),
        .mf_valid         (mf_valid),
        .g_swap           (g_swap),
        .m11              (m11),
        .m12_re           (m12_re),
        .m12_im           (m12_im),
        .ms               (ms),
        .b2               (b2),
        .shift            (shift),
        .solve_request    (solve_request),
        .solve_slot       (solve_slot),
        .solve_s2_now     (solve_s2_now),
        .solve_s2_next    (solve_s2_next),
        .solve_modulation (solve_modulation),
        .solve_done       (solve_done),
        .scale_wait       (scale_wait),
        .drain_busy       (drain_busy),
        .power_1          (power_1),
        .power_2          (power_2),
        .power_count      (power_count),
        .s2_write_valid   (s2_write_valid),
        .s2_write_code    (s2_write_code),
        .s2_write_group   (s2_write_group),
        .s2_write_symbol  (s2_write_symbol),
        .s2_write_data    (s2_write_data),
        .s1_valid         (s1_valid),
        .s1_ready         (s1_ready),
        .s1_data          (s1_data),
        .s1_code          (s1_code),
        .s1_group         (s1_group),
        .s1_tti           (s1_tti),
        .idle             (combiner_idle)
    );

    // =======================================================================
    // Symbol buffer
    // =======================================================================

    wire [1:0]   state_a;
    wire [1:0]   state_b;
    wire         newer_set;
    wire [14:0]  codes_a;
    wire [14:0]  codes_b;
    wire [1:0]   mod1_a;
    wire [1:0]   mod1_b;
    wire         s2_enable_a;
    wire         s2_enable_b;
    wire [7:0]   tti_id_a;
    wire [7:0]   tti_id_b;
    wire [254:0] terms_a;
    wire [254:0] terms_b;
    wire         select_a;
    wire         select_b;
    wire         release_a;
    wire         release_b;
    wire         claim_a;
    wire         claim_b;
    wire         prefetch_ok_a;
    wire         prefetch_ok_b;
    wire         claim_hold;
    wire [7:0]   claim_tti;
    wire         fetch_valid;
    wire         fetch_set;
    wire [3:0]   fetch_code;
    wire [7:0]   fetch_group;
    wire         fetch_first;
    wire         fetch_ready;
    wire         word_valid;
    wire         word_set;
    wire         word_first;
    wire [59:0]  word_data;
    wire         bist_active;
    wire         bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire [9:0]   bist_ones;
    wire [9:0]   bist_zeros;
    wire         buffer_idle;
    wire [1:0]   held_count;

    mrx_symbuf u_symbuf (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .tti_start       (tti_start),
        .tti_scheduled   (tti_scheduled),
        .beat_valid      (beat_valid),
        .beat_last       (beat_last),
        .beat_symbol     (beat_symbol),
        .beat_slot       (beat_slot),
        .beat_codes      (beat_codes),
        .beat_s2         (beat_s2),
        .beat_modulation (beat_modulation),
        .beat_tti        (beat_tti),
        .beat_set        (beat_set),
        .solve_request   (solve_request),
        .s2_write_valid  (s2_write_valid),
        .s2_write_code   (s2_write_code),
        .s2_write_group  (s2_write_group),
        .s2_write_symbol (s2_write_symbol),
        .s2_write_data   (s2_write_data),
        .term_valid      (term_valid),
        .term_set        (term_set),
        .term_slot       (term_slot),
        .term_t21_re     (term_t21_re),
        .term_t21_im     (term_t21_im),
        .term_c2         (term_c2),
        .term_cs         (term_cs),
        .state_a         (state_a),
        .state_b         (state_b),
        .newer_set       (newer_set),
        .codes_a         (codes_a),
        .codes_b         (codes_b),
        .mod1_a          (mod1_a),
        .mod1_b          (mod1_b),
        .s2_enable_a     (s2_enable_a),
        .s2_enable_b     (s2_enable_b),
        .tti_id_a        (tti_id_a),
        .tti_id_b        (tti_id_b),
        .terms_a         (terms_a),
        .terms_b         (terms_b),
        .select_a        (select_a),
        .select_b        (select_b),
        .release_a       (release_a),
        .release_b       (release_b),
        .claim_a         (claim_a),
        .claim_b         (claim_b),
        .prefetch_ok_a   (prefetch_ok_a),
        .prefetch_ok_b   (prefetch_ok_b),
        .claim_hold      (claim_hold),
        .claim_tti       (claim_tti),
        .fetch_valid     (fetch_valid),
        .fetch_set       (fetch_set),
        .fetch_code      (fetch_code),
        .fetch_group     (fetch_group),
        .fetch_first     (fetch_first),
        .fetch_ready     (fetch_ready),
        .word_valid      (word_valid),
        .word_set        (word_set),
        .word_first      (word_first),
        .word_data       (word_data),
        .bist_active     (bist_active),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_drop       (bist_drop),
        .bist_ones       (bist_ones),
        .bist_zeros      (bist_zeros),
        .buffer_idle     (buffer_idle),
        .held_count      (held_count)
    );

    // =======================================================================
    // Canceller and egress
    // =======================================================================

    wire        cancel_valid;
    wire        cancel_open;
    wire [47:0] cancel_data;
    wire [3:0]  cancel_code;
    wire [7:0]  cancel_group;
    wire [7:0]  cancel_tti;
    wire        cancel_ready;
    wire        cancel_ready_next;
    wire        stream1_waiting;

    mrx_canceller u_canceller (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .re_valid          (re_valid),
        .re_ready          (re_ready),
        .re_data           (re_data),
        .re_first          (re_first),
        .re_tti            (re_tti),
        .state_a           (state_a),
        .state_b           (state_b),
        .newer_set         (newer_set),
        .codes_a           (codes_a),
        .codes_b           (codes_b),
        .mod1_a            (mod1_a),
        .mod1_b            (mod1_b),
        .s2_enable_a       (s2_enable_a),
        .s2_enable_b       (s2_enable_b),
        .tti_id_a          (tti_id_a),
        .tti_id_b          (tti_id_b),
        .terms_a           (terms_a),
        .terms_b           (terms_b),
        .select_a          (select_a),
        .select_b          (select_b),
        .release_a         (release_a),
        .release_b         (release_b),
        .claim_a           (claim_a),
        .claim_b           (claim_b),
        .prefetch_ok_a     (prefetch_ok_a),
        .prefetch_ok_b     (prefetch_ok_b),
        .claim_hold        (claim_hold),
        .claim_tti         (claim_tti),
        .fetch_valid       (fetch_valid),
        .fetch_set         (fetch_set),
        .fetch_code        (fetch_code),
        .fetch_group       (fetch_group),
        .fetch_first       (fetch_first),
        .fetch_ready       (fetch_ready),
        .word_valid        (word_valid),
        .word_set          (word_set),
        .word_first        (word_first),
        .word_data         (word_data),
        .cancel_valid      (cancel_valid),
        .cancel_open       (cancel_open),
        .cancel_data       (cancel_data),
        .cancel_code       (cancel_code),
        .cancel_group      (cancel_group),
        .cancel_tti        (cancel_tti),
        .cancel_ready      (cancel_ready),
        .cancel_ready_next (cancel_ready_next),
        .stream1_waiting   (stream1_waiting),
        .last_terms_busy   (last_terms_busy),
        .cut_hold          (cut_hold),
        .bist_hold         (bist_hold),
        .bist_drop         (bist_drop),
        .overrun_count     (overrun_count),
        .event_overrun     (event_overrun)
    );

    mrx_egress u_egress (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cancel_valid      (cancel_valid),
        .cancel_open       (cancel_open),
        .cancel_data       (cancel_data),
        .cancel_code       (cancel_code),
        .cancel_group      (cancel_group),
        .cancel_tti        (cancel_tti),
        .cancel_ready      (cancel_ready),
        .cancel_ready_next (cancel_ready_next),
        .stream1_waiting   (stream1_waiting),
        .s1_valid          (s1_valid),
        .s1_ready          (s1_ready),
        .s1_data           (s1_data),
        .s1_code           (s1_code),
        .s1_group          (s1_group),
        .s1_tti            (s1_tti),
        .so_valid          (so_valid),
        .so_ready          (so_ready),
        .so_data           (so_data),
        .so_stream         (so_stream),
        .so_code           (so_code),
        .so_group          (so_group),
        .so_tti            (so_tti)
    );

    // =======================================================================
    // Memory BIST
    // =======================================================================

    mrx_mbist u_mbist (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .mbist_start     (mbist_start),
        .mbist_busy      (mbist_busy),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .front_idle      (front_idle),
        .buffer_idle     (buffer_idle),
        .held_count      (held_count),
        .bist_hold       (bist_hold),
        .bist_drop       (bist_drop),
        .bist_active     (bist_active),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_ones       (bist_ones),
        .bist_zeros      (bist_zeros),
        .drop_count      (drop_count),
        .event_bist_drop (event_bist_drop)
    );

    // =======================================================================
    // Bus feedthrough
    // =======================================================================

    mrx_feedthrough u_feedthrough (
        .clk          (clk_bus),
        .bus_in_data  (bus_in_data),
        .bus_in_ctrl  (bus_in_ctrl),
        .bus_out_data (bus_out_data),
        .bus_out_ctrl (bus_out_ctrl)
    );

endmodule
