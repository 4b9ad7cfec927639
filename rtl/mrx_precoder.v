// ---------------------------------------------------------------------------
// mrx_precoder.v  effective channel, Gram sums and slot solve
// ---------------------------------------------------------------------------

module mrx_precoder #(
    parameter integer NUM_FINGERS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         beat_valid,
    input  wire         beat_pilot,
    input  wire [3:0]   beat_finger,
    input  wire [7:0]   beat_symbol,
    input  wire         beat_last,
    input  wire [1:0]   beat_slot,
    input  wire [1:0]   beat_pci,
    input  wire         beat_set,
    input  wire [15:0]  beat_amp1,
    input  wire [15:0]  beat_amp2,
    input  wire         cut_hold,
    input  wire         tti_start,
    input  wire         tti_s2_enable,
    input  wire [15:0]  tti_amp2,
    input  wire         drain_busy,
    input  wire [143:0] pilot_sum,
    input  wire         noise_valid,
    input  wire [28:0]  noise_value,
    output wire         busy,
    input  wire [3:0]   mf_finger,
    input  wire         mf_stream,
    output wire [51:0]  mf_weights,
    output wire         mf_valid,
    input  wire         g_swap,
    input  wire         solve_request,
    input  wire [1:0]   solve_slot,
    input  wire         solve_s2_now,
    input  wire         solve_s2_next,
    input  wire [1:0]   solve_modulation,
    input  wire [42:0]  power_1,
    input  wire [42:0]  power_2,
    input  wire [11:0]  power_count,
    output reg          solve_done,
    output wire [15:0]  m11,
    output wire [15:0]  m12_re,
    output wire [15:0]  m12_im,
    output wire [5:0]   ms,
    output wire [4:0]   b2,
    output reg  [4:0]   shift,
    output reg          term_valid,
    output reg          term_set,
    output reg  [1:0]   term_slot,
    output wire [15:0]  term_t21_re,
    output wire [15:0]  term_t21_im,
    output wire [15:0]  term_c2,
    output wire [4:0]   term_cs,
    output reg          last_terms_busy,
    output wire         scale_wait,
    output wire         idle
);

    // =======================================================================
    // Effective channel
    // =======================================================================

    wire last_pilot = beat_valid && beat_pilot && (beat_symbol == 8'd159);

    // Fingers whose Gram terms entered this slot's sums, and fingers whose
    // weights for the running slot are still to be formed
    reg  [NUM_FINGERS-1:0] estimated;
    reg  [NUM_FINGERS-1:0] unformed;
    wire [NUM_FINGERS-1:0] beat_select;
    wire                   discard_now;

    // A finger's weights for the new slot are formed at its first beat, from
    // the pilot sums that its symbol-159 pilot left. The sums stay frozen
    // from symbol 128 until that beat, so they equal the symbol-159 values.
    wire form_now = beat_valid && |((g_swap ? estimated : unformed) & beat_select);

    // H = rshr(P, 5)
    function [12:0] round_5;
        input [17:0] value;
        reg   [18:0] rounded;
        begin
            rounded = {value[17], value} + 19'd16;
            round_5 = rounded[17:5];
        end
    endfunction

    reg        h_valid;
    reg        form_valid;
    reg        gram_late;
    reg [3:0]  h_finger;
    reg [1:0]  h_pci;
    reg [1:0]  form_pci;
    reg [103:0] h;
    wire        h_clock;

    mrx_clock_gate u_h_gate (
        .clk     (clk),
        .enable  (form_now || last_pilot),
        .scan_en (scan_en),
        .gclk    (h_clock)
    );

    always @(posedge h_clock) begin
        h_finger <= beat_finger;
        h_pci    <= beat_pci;
        h        <= {round_5(pilot_sum[143:126]), round_5(pilot_sum[125:108]),
                     round_5(pilot_sum[107:90]),  round_5(pilot_sum[89:72]),
                     round_5(pilot_sum[71:54]),   round_5(pilot_sum[53:36]),
                     round_5(pilot_sum[35:18]),   round_5(pilot_sum[17:0])};
    end

    // G = H W with w1 = 181/256 and w2 = (+-1 +-j)/2
    function [12:0] saturate_13;
        input [13:0] value;
        begin
            if (value[13] && !value[12]) begin
                saturate_13 = 13'h1000;
            end else if (!value[13] && value[12]) begin
                saturate_13 = 13'h0FFF;
            end else begin
                saturate_13 = value[12:0];
            end
        end
    endfunction

    function [21:0] times_181;
        input [12:0] value;
        reg   [21:0] wide;
        begin
            wide      = {{9{value[12]}}, value};
            times_181 = (wide << 7) + (wide << 5) + (wide << 4) + (wide << 2) + wide;
        end
    endfunction

    // Both streams of one antenna: {stream 2 im, re, stream 1 im, re}
    function [51:0] antenna_weights;
        input [51:0] antenna;
        input [1:0]  pci;
        reg   [21:0] a_re;
        reg   [21:0] a_im;
        reg   [21:0] h1_re;
        reg   [21:0] h1_im;
        reg   [21:0] b_re;
        reg   [21:0] b_im;
        reg   [21:0] plus_re;
        reg   [21:0] plus_im;
        reg   [21:0] minus_re;
        reg   [21:0] minus_im;
        begin
            a_re     = times_181(antenna[12:0]);
            a_im     = times_181(antenna[25:13]);
            h1_re    = {{9{antenna[38]}}, antenna[38:26]};
            h1_im    = {{9{antenna[51]}}, antenna[51:39]};
            b_re     = ((pci[1] ? 22'd0 - h1_re : h1_re) - (pci[0] ? 22'd0 - h1_im : h1_im)) << 7;
            b_im     = ((pci[1] ? 22'd0 - h1_im : h1_im) + (pci[0] ? 22'd0 - h1_re : h1_re)) << 7;
            plus_re  = a_re + b_re + 22'd128;
            plus_im  = a_im + b_im + 22'd128;
            minus_re = a_re - b_re + 22'd128;
            minus_im = a_im - b_im + 22'd128;
            antenna_weights = {saturate_13(minus_im[21:8]), saturate_13(minus_re[21:8]),
                               saturate_13(plus_im[21:8]),  saturate_13(plus_re[21:8])};
        end
    endfunction

    // A symbol-159 pilot that is also the finger's first beat of the slot
    // forms its weights first and its Gram terms one cycle later.
    wire [1:0]  weight_pci = form_valid ? form_pci : h_pci;
    wire [51:0] antenna0   = antenna_weights(h[51:0], weight_pci);
    wire [51:0] antenna1   = antenna_weights(h[103:52], weight_pci);

    // Bank layout per finger: stream s, antenna r, im at [52s + 26r + 13 +: 13]
    wire [103:0] g_new = {antenna1[51:26], antenna0[51:26], antenna1[25:0], antenna0[25:0]};

    // =======================================================================
    // Weight bank
    // =======================================================================

    wire [104*NUM_FINGERS-1:0] active_bank;
    reg  [NUM_FINGERS-1:0]     active_valid;
    wire [NUM_FINGERS-1:0]     mf_select;

    genvar finger;
    generate
        for (finger = 0; finger < NUM_FINGERS; finger = finger + 1) begin : g_finger
            wire        active_clock;
            reg [103:0] active_weights;

            mrx_clock_gate u_active_gate (
                .clk     (clk),
                .enable  (form_valid && (h_finger == finger)),
                .scan_en (scan_en),
                .gclk    (active_clock)
            );

            always @(posedge active_clock) begin
                active_weights <= g_new;
            end

            assign beat_select[finger]            = (beat_finger == finger);
            assign mf_select[finger]              = (mf_finger == finger);
            assign active_bank[104*finger +: 104] = active_weights;
        end
    endgenerate

    wire [NUM_FINGERS-1:0] formed_mask = form_now ? beat_select : {NUM_FINGERS{1'b0}};
    wire [NUM_FINGERS-1:0] pilot_mask  = last_pilot ? beat_select : {NUM_FINGERS{1'b0}};
    wire                   finger_clock;

    mrx_clock_gate u_finger_gate (
        .clk     (clk),
        .enable  (clear || g_swap || last_pilot || form_now || discard_now),
        .scan_en (scan_en),
        .gclk    (finger_clock)
    );

    always @(posedge finger_clock or negedge rst_n) begin
        if (!rst_n) begin
            estimated    <= {NUM_FINGERS{1'b0}};
            unformed     <= {NUM_FINGERS{1'b0}};
            active_valid <= {NUM_FINGERS{1'b0}};
            form_pci     <= 2'd0;
        end else if (clear) begin
            estimated    <= {NUM_FINGERS{1'b0}};
            unformed     <= {NUM_FINGERS{1'b0}};
            active_valid <= {NUM_FINGERS{1'b0}};
        end else begin
            estimated <= ((g_swap || discard_now) ? {NUM_FINGERS{1'b0}} : estimated) | pilot_mask;
            unformed  <= (g_swap ? estimated : unformed) & ~formed_mask;
            if (g_swap) begin
                active_valid <= estimated;
                form_pci     <= h_pci;
            end
        end
    end

    reg [103:0] mf_finger_weights;
    integer     read_finger;
    always @(*) begin
        mf_finger_weights = 104'd0;
        for (read_finger = 0; read_finger < NUM_FINGERS; read_finger = read_finger + 1) begin
            mf_finger_weights = mf_finger_weights | ({104{mf_select[read_finger]}} & active_bank[104*read_finger +: 104]);
        end
    end

    // G read for the matched filter, turned from the index it was formed with
    // to the slot's own. Both differ only in slot 0 after a cut slot.
    function [1:0] quarter;
        input [1:0] index;
        begin
            quarter = {index[0], index[1] ^ index[0]};
        end
    endfunction

    function [12:0] turned_part;
        input [13:0] total;
        input [13:0] term;
        input        negate;
        reg   [14:0] wide;
        reg   [14:0] rounded;
        begin
            wide        = negate ? ({total[13], total} - {term[13], term}) :
                                   ({total[13], total} + {term[13], term});
            rounded     = wide + 15'd1;
            turned_part = saturate_13(rounded[14:1]);
        end
    endfunction

    function [25:0] turned_antenna;
        input [25:0] first;
        input [25:0] second;
        input [1:0]  turn;
        reg   [13:0] total_re;
        reg   [13:0] total_im;
        reg   [13:0] difference_re;
        reg   [13:0] difference_im;
        begin
            total_re       = {first[12], first[12:0]} + {second[12], second[12:0]};
            total_im       = {first[25], first[25:13]} + {second[25], second[25:13]};
            difference_re  = {first[12], first[12:0]} - {second[12], second[12:0]};
            difference_im  = {first[25], first[25:13]} - {second[25], second[25:13]};
            turned_antenna = {turned_part(total_im, turn[0] ? difference_re : difference_im, turn[1]),
                              turned_part(total_re, turn[0] ? difference_im : difference_re, turn[1] ^ turn[0])};
        end
    endfunction

    reg  [1:0] slot_pci;
    wire [1:0] read_turn = quarter(slot_pci) - quarter(form_pci) + {mf_stream, 1'b0};

    assign mf_weights = {turned_antenna(mf_finger_weights[51:26], mf_finger_weights[103:78], read_turn),
                         turned_antenna(mf_finger_weights[25:0],  mf_finger_weights[77:52],  read_turn)};
    assign mf_valid   = |(active_valid & mf_select);

    // =======================================================================
    // Gram sums
    // =======================================================================

    // One multiplier takes the 16 products of a finger in turn.
    reg [103:0] gram_weights;
    reg         gram_running;
    reg [3:0]   gram_step;
    reg         product_valid;
    reg [1:0]   product_target;
    reg         product_negate;
    reg [25:0]  product;
    reg [31:0]  r11_next;
    reg [31:0]  r22_next;
    reg [31:0]  r21_re_next;
    reg [31:0]  r21_im_next;
    reg [31:0]  r11_current;
    reg [31:0]  r22_current;
    reg [31:0]  r21_re_current;
    reg [31:0]  r21_im_current;
    reg [32:0]  noise_sum;
    reg [3:0]   noise_fingers;
    reg         factors_moved;
    wire        weights_clock;

    mrx_clock_gate u_weights_gate (
        .clk     (clk),
        .enable  (h_valid),
        .scan_en (scan_en),
        .gclk    (weights_clock)
    );

    always @(posedge weights_clock) begin
        gram_weights <= g_new;
    end

    // Step order per antenna: G1re G1re, G1im G1im, G2re G2re, G2im G2im,
    // G2re G1re, G2im G1im, G2re G1im, -G2im G1re
    wire [51:0] gram_antenna = gram_step[3] ? {gram_weights[103:78], gram_weights[51:26]} :
                                              {gram_weights[77:52],  gram_weights[25:0]};
    wire [12:0] g1_re = gram_antenna[12:0];
    wire [12:0] g1_im = gram_antenna[25:13];
    wire [12:0] g2_re = gram_antenna[38:26];
    wire [12:0] g2_im = gram_antenna[51:39];

    reg [12:0] factor_a;
    reg [12:0] factor_b;
    reg [1:0]  step_target;
    always @(*) begin
        case (gram_step[2:0])
            3'd0: begin factor_a = g1_re; factor_b = g1_re; step_target = 2'd0; end
            3'd1: begin factor_a = g1_im; factor_b = g1_im; step_target = 2'd0; end
            3'd2: begin factor_a = g2_re; factor_b = g2_re; step_target = 2'd1; end
            3'd3: begin factor_a = g2_im; factor_b = g2_im; step_target = 2'd1; end
            3'd4: begin factor_a = g2_re; factor_b = g1_re; step_target = 2'd2; end
            3'd5: begin factor_a = g2_im; factor_b = g1_im; step_target = 2'd2; end
            3'd6: begin factor_a = g2_re; factor_b = g1_im; step_target = 2'd3; end
            default: begin factor_a = g2_im; factor_b = g1_re; step_target = 2'd3; end
        endcase
    end

    wire signed [25:0] step_product = $signed(factor_a) * $signed(factor_b);

    // The factors move only at an edge after h_valid or gram_running. A clear
    // can move gram_step only while gram_running is set, because the step
    // rests at 0 otherwise. The flag resets high so that the product
    // registers still track their inputs through reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factors_moved <= 1'b1;
        end else begin
            factors_moved <= h_valid || gram_running;
        end
    end

    wire product_clock;

    mrx_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (factors_moved),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    always @(posedge product_clock) begin
        product        <= step_product;
        product_target <= step_target;
        product_negate <= (gram_step[2:0] == 3'd7);
    end

    wire [31:0] product_wide = {{6{product[25]}}, product};
    wire [31:0] product_term = product_negate ? (32'd0 - product_wide) : product_wide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_valid       <= 1'b0;
            form_valid    <= 1'b0;
            gram_late     <= 1'b0;
            gram_running  <= 1'b0;
            gram_step     <= 4'd0;
            product_valid <= 1'b0;
        end else if (clear) begin
            h_valid       <= 1'b0;
            form_valid    <= 1'b0;
            gram_late     <= 1'b0;
            gram_running  <= 1'b0;
            gram_step     <= 4'd0;
            product_valid <= 1'b0;
        end else begin
            form_valid    <= form_now;
            gram_late     <= form_now && last_pilot;
            h_valid       <= (last_pilot && !form_now) || gram_late;
            product_valid <= gram_running;
            if (h_valid) begin
                gram_running <= 1'b1;
                gram_step    <= 4'd0;
            end else if (gram_running) begin
                gram_step <= gram_step + 4'd1;
                if (gram_step == 4'd15) begin
                    gram_running <= 1'b0;
                end
            end
        end
    end

    // =======================================================================
    // Solve
    // =======================================================================

    reg        solve_waiting;
    reg        solve_running;
    reg        slot_solve_open;
    reg [1:0]  context_slot;
    reg        context_s2_now;
    reg        context_s2_next;
    reg [1:0]  context_modulation;
    reg        closing_set;
    reg [15:0] closing_amp1;
    reg [15:0] closing_amp2;

    wire solver_done;
    wire solver_busy;
    wire [4:0] shift_next;

    assign busy = last_pilot || gram_late || h_valid || gram_running || product_valid;

    wire solve_start = solve_waiting && !busy && !noise_valid && !solver_busy;

    wire closing_beat = beat_valid && beat_last && (beat_symbol == 8'd159) && (beat_slot == 2'd2);

    // A TTI cut short after slot 0 or 1 is closed by the next TTI's first
    // beat while that slot's solve may still be open, and its set turns
    // FULL then, so re_ready is held until the slot's terms are stored.
    // The ingress's cut hold, high with that beat, limits this to a cut TTI
    // with stream 2 on and a set.
    wire slot_closing = beat_valid && beat_last && (beat_symbol == 8'd159) && (beat_slot != 2'd2);
    wire cut_closing  = beat_valid && cut_hold && slot_solve_open && (beat_slot == 2'd0) && !solve_done;

    // The beats of symbol 159 give the set of the closing slot's TTI and
    // the amplitude settings of the slot that follows.
    wire closing_clock;

    mrx_clock_gate u_closing_gate (
        .clk     (clk),
        .enable  (beat_valid && (beat_symbol == 8'd159)),
        .scan_en (scan_en),
        .gclk    (closing_clock)
    );

    always @(posedge closing_clock) begin
        closing_set  <= beat_set;
        closing_amp1 <= beat_amp1;
        closing_amp2 <= beat_amp2;
    end

    always @(posedge clk) begin
        if (solve_request) begin
            context_slot       <= solve_slot;
            context_s2_now     <= solve_s2_now;
            context_s2_next    <= solve_s2_next;
            context_modulation <= solve_modulation;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_waiting   <= 1'b0;
            solve_running   <= 1'b0;
            solve_done      <= 1'b0;
            term_valid      <= 1'b0;
            last_terms_busy <= 1'b0;
            slot_solve_open <= 1'b0;
        end else if (clear) begin
            solve_waiting   <= 1'b0;
            solve_running   <= 1'b0;
            solve_done      <= 1'b0;
            term_valid      <= 1'b0;
            last_terms_busy <= 1'b0;
            slot_solve_open <= 1'b0;
        end else begin
            solve_done <= solver_done;
            term_valid <= solver_done && context_s2_now;

            // The last slot's terms are stored some hundreds of cycles
            // after the TTI's last beat, so the canceller holds re_ready low
            // from that beat until they are in the context.
            if (closing_beat || cut_closing) begin
                last_terms_busy <= 1'b1;
            end else if (solve_done) begin
                last_terms_busy <= 1'b0;
            end

            if (slot_closing) begin
                slot_solve_open <= 1'b1;
            end else if (solve_done) begin
                slot_solve_open <= 1'b0;
            end

            if (solve_request) begin
                solve_waiting <= 1'b1;
            end else if (solve_start) begin
                solve_waiting <= 1'b0;
                solve_running <= 1'b1;
            end

            if (solver_done) begin
                solve_running <= 1'b0;
            end
        end
    end

    // A ds_tti_first that cuts a slot after its symbol-159 pilots discards
    // the slot's Gram and noise sums and its fingers once the last term is
    // in. Before those pilots the sums can still be the last solved slot's,
    // which its solve reads.
    reg slot_open;
    reg discard_pending;

    assign discard_now = discard_pending && !busy && !noise_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open       <= 1'b0;
            discard_pending <= 1'b0;
        end else if (clear) begin
            slot_open       <= 1'b0;
            discard_pending <= 1'b0;
        end else begin
            if (beat_valid) begin
                slot_open <= !(beat_last && (beat_symbol == 8'd159));
            end
            if (tti_start && slot_open && (estimated != {NUM_FINGERS{1'b0}})) begin
                discard_pending <= 1'b1;
            end else if (discard_now) begin
                discard_pending <= 1'b0;
            end
        end
    end

    // Slot 0 of a TTI that follows a cut slot takes its weights and buffer
    // scale from a program on the new TTI's settings, run once every solve
    // still due for the cut TTI has ended and the combiner has drained the
    // cut TTI's symbols. tti_closed marks the last beat as the end of a TTI's
    // last slot, and solved a solve due since the clear, which the program's
    // kept registers need.
    reg  tti_closed;
    reg  solved;
    reg  cut_pending;
    wire scale_running = solver_busy && !solve_running;
    wire scale_start   = cut_pending && !slot_solve_open && !last_terms_busy && !drain_busy &&
                         !solve_waiting && !solve_running && !solver_busy && !solve_done;

    assign scale_wait = cut_pending || scale_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tti_closed  <= 1'b0;
            solved      <= 1'b0;
            cut_pending <= 1'b0;
        end else if (clear) begin
            tti_closed  <= 1'b0;
            solved      <= 1'b0;
            cut_pending <= 1'b0;
        end else begin
            if (beat_valid) begin
                tti_closed <= closing_beat;
            end
            if (beat_valid && beat_last && (beat_symbol == 8'd159)) begin
                solved <= 1'b1;
            end
            if (tti_start && solved && !tti_closed) begin
                cut_pending <= 1'b1;
            end else if (scale_start) begin
                cut_pending <= 1'b0;
            end
        end
    end

    // Precoding indices of the slot and of the current Gram sums. A
    // ds_tti_first sets the slot's to the new TTI's, and the program after a
    // cut turns the Gram sums to it.
    reg [1:0] gram_pci;
    reg       shift_due;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_pci  <= 2'd0;
            gram_pci  <= 2'd0;
            shift_due <= 1'b0;
        end else if (clear) begin
            slot_pci  <= 2'd0;
            gram_pci  <= 2'd0;
            shift_due <= 1'b0;
        end else begin
            if (tti_start) begin
                slot_pci <= beat_pci;
            end else if (g_swap) begin
                slot_pci <= h_pci;
            end
            if (scale_start) begin
                gram_pci <= slot_pci;
            end else if (solver_done) begin
                gram_pci <= form_pci;
            end
            shift_due <= scale_start;
        end
    end

    // Gram and noise sums of the slot being estimated
    wire       handover     = clear || solver_done;
    wire       sums_restart = handover || discard_now;
    wire [3:0] sum_select   = product_valid ? (4'd1 << product_target) : 4'd0;
    wire       r11_clock;
    wire       r22_clock;
    wire       r21_re_clock;
    wire       r21_im_clock;
    wire       noise_clock;

    mrx_clock_gate u_r11_gate (
        .clk     (clk),
        .enable  (sums_restart || sum_select[0]),
        .scan_en (scan_en),
        .gclk    (r11_clock)
    );

    mrx_clock_gate u_r22_gate (
        .clk     (clk),
        .enable  (sums_restart || sum_select[1]),
        .scan_en (scan_en),
        .gclk    (r22_clock)
    );

    mrx_clock_gate u_r21_re_gate (
        .clk     (clk),
        .enable  (sums_restart || sum_select[2]),
        .scan_en (scan_en),
        .gclk    (r21_re_clock)
    );

    mrx_clock_gate u_r21_im_gate (
        .clk     (clk),
        .enable  (sums_restart || sum_select[3]),
        .scan_en (scan_en),
        .gclk    (r21_im_clock)
    );

    mrx_clock_gate u_noise_gate (
        .clk     (clk),
        .enable  (sums_restart || noise_valid),
        .scan_en (scan_en),
        .gclk    (noise_clock)
    );

    always @(posedge r11_clock or negedge rst_n) begin
        if (!rst_n) begin
            r11_next <= 32'd0;
        end else if (sums_restart) begin
            r11_next <= 32'd0;
        end else begin
            r11_next <= r11_next + product_term;
        end
    end

    always @(posedge r22_clock or negedge rst_n) begin
        if (!rst_n) begin
            r22_next <= 32'd0;
        end else if (sums_restart) begin
            r22_next <= 32'd0;
        end else begin
            r22_next <= r22_next + product_term;
        end
    end

    always @(posedge r21_re_clock or negedge rst_n) begin
        if (!rst_n) begin
            r21_re_next <= 32'd0;
        end else if (sums_restart) begin
            r21_re_next <= 32'd0;
        end else begin
            r21_re_next <= r21_re_next + product_term;
        end
    end

    always @(posedge r21_im_clock or negedge rst_n) begin
        if (!rst_n) begin
            r21_im_next <= 32'd0;
        end else if (sums_restart) begin
            r21_im_next <= 32'd0;
        end else begin
            r21_im_next <= r21_im_next + product_term;
        end
    end

    always @(posedge noise_clock or negedge rst_n) begin
        if (!rst_n) begin
            noise_sum     <= 33'd0;
            noise_fingers <= 4'd0;
        end else if (sums_restart) begin
            noise_sum     <= 33'd0;
            noise_fingers <= 4'd0;
        end else begin
            noise_sum     <= noise_sum + {4'd0, noise_value};
            noise_fingers <= noise_fingers + 4'd1;
        end
    end

    // The current Gram sums are held doubled, with one fraction bit, which
    // keeps every turn exact: k = j^t takes R11 + R22 as it is and
    // (R11 - R22) / 2 and Im R21 into each other.
    wire [1:0]  gram_turn       = quarter(slot_pci) - quarter(gram_pci);
    wire [32:0] diagonal_sum    = {1'b0, r11_current} + {1'b0, r22_current};
    wire [32:0] diagonal_spread = {1'b0, r11_current} - {1'b0, r22_current};
    wire [31:0] half_sum        = diagonal_sum[32:1];
    wire [31:0] half_spread     = diagonal_spread[32:1];
    wire [31:0] diagonal_offset = gram_turn[0] ? r21_im_current : half_spread;
    wire [31:0] cross_term      = gram_turn[0] ? half_spread : r21_im_current;
    wire [31:0] diagonal_plus   = half_sum + diagonal_offset;
    wire [31:0] diagonal_minus  = half_sum - diagonal_offset;
    wire        offset_negated  = gram_turn[1] ^ gram_turn[0];

    // Shift of the turned sums, as shift_next of sums without the fraction bit
    wire [5:0] turned_length = bit_length_32(r11_current | r22_current);
    wire [4:0] turned_shift  = (turned_length > 6'd16) ? (turned_length[4:0] - 5'd16) : 5'd0;

    function [5:0] bit_length_32;
        input [31:0] value;
        integer      index;
        begin
            bit_length_32 = 6'd0;
            for (index = 0; index < 32; index = index + 1) begin
                if (value[index]) begin
                    bit_length_32 = index[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // Hand over to the next slot
    wire handover_clock;

    mrx_clock_gate u_handover_gate (
        .clk     (clk),
        .enable  (handover || scale_start || shift_due),
        .scan_en (scan_en),
        .gclk    (handover_clock)
    );

    always @(posedge handover_clock or negedge rst_n) begin
        if (!rst_n) begin
            term_set       <= 1'b0;
            term_slot      <= 2'd0;
            shift          <= 5'd0;
            r11_current    <= 32'd0;
            r22_current    <= 32'd0;
            r21_re_current <= 32'd0;
            r21_im_current <= 32'd0;
        end else if (clear) begin
            shift          <= 5'd0;
            r11_current    <= 32'd0;
            r22_current    <= 32'd0;
            r21_re_current <= 32'd0;
            r21_im_current <= 32'd0;
        end else if (scale_start) begin
            r11_current    <= offset_negated ? diagonal_minus : diagonal_plus;
            r22_current    <= offset_negated ? diagonal_plus : diagonal_minus;
            r21_im_current <= gram_turn[1] ? (32'd0 - cross_term) : cross_term;
        end else if (shift_due) begin
            shift          <= turned_shift;
        end else begin
            term_set       <= closing_set;
            term_slot      <= context_slot;
            shift          <= shift_next;
            r11_current    <= {r11_next[30:0], 1'b0};
            r22_current    <= {r22_next[30:0], 1'b0};
            r21_re_current <= {r21_re_next[30:0], 1'b0};
            r21_im_current <= {r21_im_next[30:0], 1'b0};
        end
    end

    mrx_solver u_solver (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .clear          (clear),
        .start          (solve_start),
        .scale_start    (scale_start),
        .r11_current    (r11_current),
        .r22_current    (r22_current),
        .r21_re_current (r21_re_current),
        .r21_im_current (r21_im_current),
        .r11_next       (r11_next),
        .r22_next       (r22_next),
        .r21_re_next    (r21_re_next),
        .r21_im_next    (r21_im_next),
        .noise_sum      (noise_sum),
        .noise_fingers  (noise_fingers),
        .power_1        (power_1),
        .power_2        (power_2),
        .power_count    (power_count),
        .shift_current  (shift),
        .s2_now         (context_s2_now),
        .s2_next        (scale_running ? tti_s2_enable : context_s2_next),
        .last_slot      (context_slot == 2'd2),
        .modulation     (context_modulation),
        .amp1           (closing_amp1),
        .amp2           (scale_running ? tti_amp2 : closing_amp2),
        .done           (solver_done),
        .busy           (solver_busy),
        .m11            (m11),
        .m12_re         (m12_re),
        .m12_im         (m12_im),
        .ms             (ms),
        .b2             (b2),
        .shift_next     (shift_next),
        .t21_re         (term_t21_re),
        .t21_im         (term_t21_im),
        .c2             (term_c2),
        .cs             (term_cs)
    );

    assign idle = !busy && !solve_waiting && !solve_running && !solver_busy && !solve_done && !cut_pending;

endmodule
