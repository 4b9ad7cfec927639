// ---------------------------------------------------------------------------
// mrx_canceller.v  stream-1 removal and stream-2 scaling
// ---------------------------------------------------------------------------

module mrx_canceller (
    input  wire         clk,
    // Both reset styles are used, since the overrun status is read by clk_cfg.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,

    // Re-encoded bits
    input  wire         re_valid,
    output reg          re_ready,
    // The top two bits carry no symbol in any modulation.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  re_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         re_first,
    input  wire [7:0]   re_tti,

    // Set states and contexts
    input  wire [1:0]   state_a,
    input  wire [1:0]   state_b,
    input  wire         newer_set,
    input  wire [14:0]  codes_a,
    input  wire [14:0]  codes_b,
    input  wire [1:0]   mod1_a,
    input  wire [1:0]   mod1_b,
    input  wire         s2_enable_a,
    input  wire         s2_enable_b,
    input  wire [7:0]   tti_id_a,
    input  wire [7:0]   tti_id_b,
    input  wire [254:0] terms_a,
    input  wire [254:0] terms_b,
    output wire         select_a,
    output wire         select_b,
    output wire         release_a,
    output wire         release_b,
    input  wire         claim_a,
    input  wire         claim_b,
    input  wire         prefetch_ok_a,
    input  wire         prefetch_ok_b,
    input  wire         claim_hold,
    input  wire [7:0]   claim_tti,

    // Read port
    output wire         fetch_valid,
    output reg          fetch_set,
    output reg  [3:0]   fetch_code,
    output reg  [7:0]   fetch_group,
    output reg          fetch_first,
    input  wire         fetch_ready,
    input  wire         word_valid,
    input  wire         word_set,
    input  wire         word_first,
    input  wire [59:0]  word_data,

    // Egress
    output wire         cancel_valid,
    output wire         cancel_open,
    output wire [47:0]  cancel_data,
    output wire [3:0]   cancel_code,
    output wire [7:0]   cancel_group,
    output wire [7:0]   cancel_tti,
    input  wire         cancel_ready,
    input  wire         cancel_ready_next,
    input  wire         stream1_waiting,

    // Front-end and BIST holds
    input  wire         last_terms_busy,
    input  wire         cut_hold,
    input  wire         bist_hold,
    input  wire         bist_drop,

    // Overrun status
    output reg  [15:0]  overrun_count,
    output reg          event_overrun
);

    localparam [1:0] EMPTY       = 2'd0;
    localparam [1:0] FULL        = 2'd2;
    localparam [1:0] READING     = 2'd3;

    localparam [1:0] DROP_COUNT  = 2'd0;
    localparam [1:0] CANCEL      = 2'd1;
    localparam [1:0] DROP_SILENT = 2'd2;

    localparam [3:0] QUEUE_DEPTH = 4'd8;

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------

    // Lowest code in a set
    function [3:0] lowest_code;
        input [14:0] mask;
        integer      i;
        begin
            lowest_code = 4'd0;
            for (i = 14; i >= 0; i = i - 1) begin
                if (mask[i]) begin
                    lowest_code = i[3:0];
                end
            end
        end
    endfunction

    // Codes above the given one
    function [14:0] codes_above;
        input [3:0] code;
        begin
            codes_above = ~((15'd2 << code) - 15'd1);
        end
    endfunction

    // Slot of symbol 3g + j
    function [1:0] slot_of;
        input [7:0] group;
        input [1:0] symbol;
        begin
            if (group > 8'd106 || (group == 8'd106 && symbol == 2'd2)) begin
                slot_of = 2'd2;
            end else if (group > 8'd53 || (group == 8'd53 && symbol != 2'd0)) begin
                slot_of = 2'd1;
            end else begin
                slot_of = 2'd0;
            end
        end
    endfunction

    // Terms of one slot from a set's context
    function [84:0] slot_terms;
        input [254:0] terms;
        input [1:0]   slot;
        begin
            case (slot)
                2'd0:    slot_terms = terms[84:0];
                2'd1:    slot_terms = terms[169:85];
                default: slot_terms = terms[254:170];
            endcase
        end
    endfunction

    // Signed rows whose sum is u times a level, with u = t21 * c2. Each row
    // is complemented for a negative term, and the two carries that finish
    // the negation are returned in the top bits.
    function [73:0] level_rows;
        input [31:0] u;
        input [1:0]  magnitude;
        input        negate;
        reg   [35:0] u_wide;
        reg   [35:0] base;
        reg   [35:0] shifted;
        reg          base_negative;
        reg          shifted_negative;
        begin
            u_wide           = {{4{u[31]}}, u};
            base_negative    = negate ^ (magnitude == 2'd3);
            shifted_negative = negate & (magnitude != 2'd0);
            case (magnitude)
                2'd0:    shifted = 36'd0;
                2'd1:    shifted = u_wide << 1;
                2'd2:    shifted = u_wide << 2;
                default: shifted = u_wide << 3;
            endcase
            base       = u_wide ^ {36{base_negative}};
            level_rows = {shifted_negative, base_negative, shifted ^ {36{shifted_negative}}, base};
        end
    endfunction

    // Stage A of one symbol: e = (z2 << 4) * c2 - t21c2 * s1 + rounding,
    // returned as {im, re}. The sum equals d * c2 before the rounding shift.
    function [71:0] scale_symbol;
        input [19:0] z;
        input [5:0]  bits;
        input [1:0]  modulation;
        input [84:0] terms;
        reg   [1:0]         magnitude_i;
        reg   [1:0]         magnitude_q;
        reg   signed [25:0] z_re_c2;
        reg   signed [25:0] z_im_c2;
        reg   [35:0]        rounding;
        reg   [73:0]        re_by_i;
        reg   [73:0]        im_by_q;
        reg   [73:0]        re_by_q;
        reg   [73:0]        im_by_i;
        reg   [35:0]        e_re;
        reg   [35:0]        e_im;
        begin
            // Level magnitudes 1, 3, 5, 7 as indices 0 to 3
            case (modulation)
                2'd0: begin
                    magnitude_i = 2'd0;
                    magnitude_q = 2'd0;
                end
                2'd1: begin
                    magnitude_i = {1'b0, bits[2]};
                    magnitude_q = {1'b0, bits[3]};
                end
                default: begin
                    magnitude_i = {bits[2], ~(bits[2] ^ bits[4])};
                    magnitude_q = {bits[3], ~(bits[3] ^ bits[5])};
                end
            endcase

            z_re_c2  = $signed(z[19:10]) * $signed({1'b0, terms[79:64]});
            z_im_c2  = $signed(z[9:0]) * $signed({1'b0, terms[79:64]});
            rounding = (36'd1 << terms[84:80]) >> 1;

            // Bit b0 sets the sign of I and b1 the sign of Q
            re_by_i = level_rows(terms[31:0], magnitude_i, ~bits[0]);
            im_by_q = level_rows(terms[63:32], magnitude_q, bits[1]);
            re_by_q = level_rows(terms[31:0], magnitude_q, ~bits[1]);
            im_by_i = level_rows(terms[63:32], magnitude_i, ~bits[0]);

            e_re = {{6{z_re_c2[25]}}, z_re_c2, 4'd0} + rounding
                 + re_by_i[35:0] + re_by_i[71:36] + im_by_q[35:0] + im_by_q[71:36]
                 + {35'd0, re_by_i[72]} + {35'd0, re_by_i[73]} + {35'd0, im_by_q[72]} + {35'd0, im_by_q[73]};
            e_im = {{6{z_im_c2[25]}}, z_im_c2, 4'd0} + rounding
                 + re_by_q[35:0] + re_by_q[71:36] + im_by_i[35:0] + im_by_i[71:36]
                 + {35'd0, re_by_q[72]} + {35'd0, re_by_q[73]} + {35'd0, im_by_i[72]} + {35'd0, im_by_i[73]};

            scale_symbol = {e_im, e_re};
        end
    endfunction

    // Stage B of one component: sat8(e >> cs)
    function [7:0] saturate_component;
        input [35:0] e;
        input [4:0]  cs;
        reg   signed [35:0] shifted;
        begin
            shifted = $signed(e) >>> cs;
            if (shifted > 36'sd127) begin
                saturate_component = 8'h7f;
            end else if (shifted < -36'sd128) begin
                saturate_component = 8'h80;
            end else begin
                saturate_component = shifted[7:0];
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    reg        beat_valid;
    reg        beat_first;
    reg [7:0]  beat_tti;
    reg [29:0] beat_bits;
    reg [2:0]  word_index;

    // The offered beat, seen one cycle before re_ready can rise for it
    reg        peek_valid;
    reg        peek_first;
    reg        probe_cancel;

    wire handshake = re_valid & re_ready;

    // -----------------------------------------------------------------------
    // Set selection at re_first
    // -----------------------------------------------------------------------

    reg        stage_valid;
    reg  [1:0] mode;
    reg        cons_set;
    reg  [3:0] cons_code;
    reg  [7:0] cons_group;
    reg        fetch_active;
    reg  [3:0] queue_count;
    reg  [2:0] inflight;

    // beat_tti follows re_tti at every edge, so it holds the TTI number of
    // the offered beat while no beat is held, and that of the taken beat in
    // the decide cycle.
    wire        match_a      = (state_a == FULL) & s2_enable_a & (tti_id_a == beat_tti);
    wire        match_b      = (state_b == FULL) & s2_enable_b & (tti_id_b == beat_tti);
    wire        pick_b       = match_b & (~match_a | ~newer_set);
    wire [14:0] picked_codes = pick_b ? codes_b : codes_a;
    wire [3:0]  picked_first = lowest_code(picked_codes);
    wire        first_held   = beat_valid & beat_first;
    wire        decide       = first_held & ~bist_drop;

    // A re_first beat is probed before it is taken, and the fetch restarts
    // there. The beat is cancelled only if the probe matched, so a set that
    // turns FULL between the probe and the handshake can't force a restart
    // after the handshake.
    wire        probe        = peek_valid & peek_first & ~beat_valid & ~re_ready & ~bist_drop;
    wire        matched      = (match_a | match_b) & (~first_held | probe_cancel);
    wire [1:0]  decision     = matched ? CANCEL : DROP_COUNT;

    // Queue head
    wire        head_valid;
    wire        head_first;
    wire        head_set;
    wire [59:0] head_data;
    wire        head_matches     = head_first & (head_set == pick_b);
    wire        producer_on_pick = fetch_active & (fetch_set == pick_b);

    // The queue is refilled when its head is not the first word of the
    // probed set, for example after a stream that ended early or when the
    // decoder skipped the TTI that was prefetched. A probe leaves no beat
    // held, so a restart never meets a take.
    wire head_wrong = head_valid ? ~head_matches : ~producer_on_pick;
    wire restart    = probe & (decision == CANCEL) & head_wrong;

    // -----------------------------------------------------------------------
    // Word consumption
    // -----------------------------------------------------------------------

    wire        cons_reading = (cons_set ? state_b : state_a) == READING;
    wire        starved      = ~head_valid & ~(fetch_active & (fetch_set == cons_set)) & (inflight == 3'd0);
    wire [1:0]  mode_now     = decide ? decision : ((mode == CANCEL) & (~cons_reading | starved)) ? DROP_COUNT : mode;
    // The selects leave out bist_drop, which already blocks every take.
    wire        set_now      = first_held ? pick_b : cons_set;
    wire [3:0]  code_now     = first_held ? picked_first : cons_code;
    wire [7:0]  group_now    = first_held ? 8'd0 : cons_group;
    wire [14:0] codes_now    = set_now ? codes_b : codes_a;
    wire [1:0]  mod_now      = set_now ? mod1_b : mod1_a;
    wire [14:0] codes_left   = codes_now & codes_above(code_now);
    wire [3:0]  code_after   = lowest_code(codes_left);
    wire        tti_last     = (group_now == 8'd159) & ~(|codes_left);

    reg  [2:0]  last_index;

    always @(*) begin
        case (mod_now)
            2'd0:    last_index = 3'd4;
            2'd1:    last_index = 3'd1;
            default: last_index = 3'd0;
        endcase
    end

    wire stage_free = ~stage_valid | cancel_ready;
    wire take       = beat_valid & (mode_now == CANCEL) & head_valid & stage_free & ~bist_drop;
    wire drop_beat  = beat_valid & (mode_now != CANCEL);
    wire count_beat = drop_beat & (mode_now == DROP_COUNT) & ~bist_drop;
    wire beat_last  = word_index == last_index;
    wire beat_done  = drop_beat | (take & beat_last) | bist_drop;

    assign select_a  = decide & (decision == CANCEL) & ~pick_b;
    assign select_b  = decide & (decision == CANCEL) & pick_b;
    assign release_a = (decide & (state_a == READING)) | (take & tti_last & ~set_now);
    assign release_b = (decide & (state_b == READING)) | (take & tti_last & set_now);

    wire [1:0] mode_next = bist_drop ? DROP_SILENT : (take & tti_last) ? DROP_COUNT : mode_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= DROP_COUNT;
            cons_set   <= 1'b0;
            cons_code  <= 4'd0;
            cons_group <= 8'd0;
        end else begin
            mode <= mode_next;

            if (decide) begin
                cons_set <= pick_b;
            end

            if (take) begin
                if (group_now == 8'd159) begin
                    cons_group <= 8'd0;
                    cons_code  <= code_after;
                end else begin
                    cons_group <= group_now + 8'd1;
                    cons_code  <= code_now;
                end
            end else if (decide) begin
                cons_group <= 8'd0;
                cons_code  <= picked_first;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Prefetch
    // -----------------------------------------------------------------------

    // arriving[k] marks a kept read k + 1 cycles after its issue, so
    // arriving[3] comes with its word.
    reg [3:0] arriving;
    reg [2:0] arriving_set;

    // A claim removes the claimed set's words and reads only. The words of
    // one set lie together in the queue, at its head or at its tail.
    wire        purge        = claim_a | claim_b;
    wire        purge_set    = claim_b;
    wire        cand_a       = prefetch_ok_a & s2_enable_a;
    wire        cand_b       = prefetch_ok_b & s2_enable_b;
    wire        cand_pick_b  = cand_b & (~cand_a | ~newer_set);
    wire [3:0]  cand_first   = lowest_code(cand_pick_b ? codes_b : codes_a);
    wire        fetch_claim  = purge & fetch_active & (fetch_set == purge_set);
    wire        fetch_empty  = (fetch_set ? state_b : state_a) == EMPTY;
    wire        flush        = restart | bist_drop | (fetch_active & fetch_empty);
    wire        issue        = fetch_valid & fetch_ready;
    wire [3:0]  credits      = queue_count + {1'b0, inflight};
    wire [14:0] fetch_codes  = fetch_set ? codes_b : codes_a;
    wire [14:0] fetch_left   = fetch_codes & codes_above(fetch_code);
    wire [3:0]  fetch_after  = lowest_code(fetch_left);
    wire        accept_word  = word_valid & arriving[3] & ~flush & ~(purge & (word_set == purge_set));

    assign fetch_valid = fetch_active & (credits < QUEUE_DEPTH) & ~bist_hold & ~flush & ~fetch_claim;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_set    <= 1'b0;
            fetch_code   <= 4'd0;
            fetch_group  <= 8'd0;
            fetch_first  <= 1'b0;
        end else if (restart) begin
            fetch_active <= 1'b1;
            fetch_set    <= pick_b;
            fetch_code   <= picked_first;
            fetch_group  <= 8'd0;
            fetch_first  <= 1'b1;
        end else if (flush || fetch_claim) begin
            fetch_active <= 1'b0;
        end else if (issue) begin
            fetch_first <= 1'b0;
            if (fetch_group == 8'd159) begin
                fetch_group  <= 8'd0;
                fetch_code   <= fetch_after;
                fetch_active <= |fetch_left;
            end else begin
                fetch_group <= fetch_group + 8'd1;
            end
        end else if (!fetch_active && (cand_a || cand_b)) begin
            fetch_active <= 1'b1;
            fetch_set    <= cand_pick_b;
            fetch_code   <= cand_first;
            fetch_group  <= 8'd0;
            fetch_first  <= 1'b1;
        end
    end

    // Reads in flight at a flush or a claim of their set are dropped as
    // they return.
    wire [2:0] arriving_purged = {3{purge}} & ~(arriving_set ^ {3{purge_set}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight     <= 3'd0;
            arriving     <= 4'd0;
            arriving_set <= 3'd0;
        end else begin
            inflight     <= inflight + {2'd0, issue} - {2'd0, word_valid};
            arriving     <= {arriving[2:0] & ~arriving_purged, issue} & {4{~flush}};
            arriving_set <= {arriving_set[1:0], fetch_set};
        end
    end

    // -----------------------------------------------------------------------
    // Read word queue
    // -----------------------------------------------------------------------

    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    wire [495:0] queue_entries;

    // Queued words of the claimed set. A take in the cycle of a claim is
    // one of them when the head belongs to that set.
    reg [7:0] purged;
    reg [3:0] purged_count;
    integer   slot;

    always @(*) begin
        purged_count = 4'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            purged[slot] = purge & ((slot[2:0] - read_pointer) < queue_count[2:0] | queue_count[3])
                         & (queue_entries[62 * slot + 60] == purge_set);
            purged_count = purged_count + {3'd0, purged[slot]};
        end
    end

    wire       purge_head   = purge & head_valid & (head_set == purge_set);
    wire [2:0] read_step    = purge_head ? purged_count[2:0] : {2'd0, take};
    wire [2:0] write_base   = purge_head ? write_pointer : write_pointer - purged_count[2:0];
    wire [3:0] removed      = purge_head ? purged_count : purged_count + {3'd0, take};

    wire [3:0] queue_count_next = flush ? 4'd0 : queue_count + {3'd0, accept_word} - removed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
        end else begin
            queue_count <= queue_count_next;
            if (flush) begin
                write_pointer <= 3'd0;
                read_pointer  <= 3'd0;
            end else begin
                write_pointer <= write_base + {2'd0, accept_word};
                read_pointer  <= read_pointer + read_step;
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_queue
            wire entry_clk;

            mrx_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (accept_word & (write_base == entry)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            reg [61:0] entry_value;

            always @(posedge entry_clk) begin
                entry_value <= {word_first, word_set, word_data};
            end

            assign queue_entries[62 * entry +: 62] = entry_value;
        end
    endgenerate

    wire [61:0] head_entry = queue_entries[62 * read_pointer +: 62];

    assign head_valid = queue_count != 4'd0;
    assign head_first = head_entry[61];
    assign head_set   = head_entry[60];
    assign head_data  = head_entry[59:0];

    // -----------------------------------------------------------------------
    // Bit remapping
    // -----------------------------------------------------------------------

    reg [17:0] word_bits;

    always @(*) begin
        case (mod_now)
            2'd0: begin
                case (word_index)
                    3'd0:    word_bits = {12'd0, beat_bits[5:0]};
                    3'd1:    word_bits = {12'd0, beat_bits[11:6]};
                    3'd2:    word_bits = {12'd0, beat_bits[17:12]};
                    3'd3:    word_bits = {12'd0, beat_bits[23:18]};
                    default: word_bits = {12'd0, beat_bits[29:24]};
                endcase
            end
            2'd1: begin
                word_bits = word_index[0] ? {6'd0, beat_bits[23:12]} : {6'd0, beat_bits[11:0]};
            end
            default: begin
                word_bits = beat_bits[17:0];
            end
        endcase
    end

    reg [5:0] symbol_bits [0:2];

    always @(*) begin
        case (mod_now)
            2'd0: begin
                symbol_bits[0] = {4'd0, word_bits[1:0]};
                symbol_bits[1] = {4'd0, word_bits[3:2]};
                symbol_bits[2] = {4'd0, word_bits[5:4]};
            end
            2'd1: begin
                symbol_bits[0] = {2'd0, word_bits[3:0]};
                symbol_bits[1] = {2'd0, word_bits[7:4]};
                symbol_bits[2] = {2'd0, word_bits[11:8]};
            end
            default: begin
                symbol_bits[0] = word_bits[5:0];
                symbol_bits[1] = word_bits[11:6];
                symbol_bits[2] = word_bits[17:12];
            end
        endcase
    end

    // -----------------------------------------------------------------------
    // Stage A
    // -----------------------------------------------------------------------

    // The set is chosen after the slot, so the late select from a re_first
    // decision passes a single mux level.
    wire [1:0]   slot_0  = first_held ? 2'd0 : slot_of(cons_group, 2'd0);
    wire [1:0]   slot_1  = first_held ? 2'd0 : slot_of(cons_group, 2'd1);
    wire [1:0]   slot_2  = first_held ? 2'd0 : slot_of(cons_group, 2'd2);
    wire [84:0]  terms_0 = set_now ? slot_terms(terms_b, slot_0) : slot_terms(terms_a, slot_0);
    wire [84:0]  terms_1 = set_now ? slot_terms(terms_b, slot_1) : slot_terms(terms_a, slot_1);
    wire [84:0]  terms_2 = set_now ? slot_terms(terms_b, slot_2) : slot_terms(terms_a, slot_2);
    wire [215:0] stage_a_result;

    assign stage_a_result[71:0]    = scale_symbol(head_data[19:0], symbol_bits[0], mod_now, terms_0);
    assign stage_a_result[143:72]  = scale_symbol(head_data[39:20], symbol_bits[1], mod_now, terms_1);
    assign stage_a_result[215:144] = scale_symbol(head_data[59:40], symbol_bits[2], mod_now, terms_2);

    reg [3:0]   stage_code;
    reg [7:0]   stage_group;
    reg [7:0]   stage_tti;
    reg [14:0]  stage_shift;
    reg [215:0] stage_e;
    wire        stage_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= take | (stage_valid & ~cancel_ready);
        end
    end

    mrx_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_code  <= code_now;
        stage_group <= group_now;
        stage_tti   <= set_now ? tti_id_b : tti_id_a;
        stage_shift <= {terms_2[84:80], terms_1[84:80], terms_0[84:80]};
        stage_e     <= stage_a_result;
    end

    // -----------------------------------------------------------------------
    // Stage B
    // -----------------------------------------------------------------------

    assign cancel_data[15:8]  = saturate_component(stage_e[35:0], stage_shift[4:0]);
    assign cancel_data[7:0]   = saturate_component(stage_e[71:36], stage_shift[4:0]);
    assign cancel_data[31:24] = saturate_component(stage_e[107:72], stage_shift[9:5]);
    assign cancel_data[23:16] = saturate_component(stage_e[143:108], stage_shift[9:5]);
    assign cancel_data[47:40] = saturate_component(stage_e[179:144], stage_shift[14:10]);
    assign cancel_data[39:32] = saturate_component(stage_e[215:180], stage_shift[14:10]);

    assign cancel_valid = stage_valid;
    assign cancel_open  = beat_valid & (word_index != 3'd0);
    assign cancel_code  = stage_code + 4'd1;
    assign cancel_group = stage_group;
    assign cancel_tti   = stage_tti;

    // -----------------------------------------------------------------------
    // Input register and re_ready
    // -----------------------------------------------------------------------

    // re_ready is set one cycle ahead, when stage A will take the held
    // beat's last word in the next cycle. A waiting stream-1 word delays it
    // by one cycle so that the egress finds a free slot between the beats.
    wire       beat_valid_next  = handshake | (beat_valid & ~beat_done);
    wire [2:0] word_index_next  = handshake ? 3'd0 : (take ? word_index + 3'd1 : word_index);
    wire       stage_valid_next = take | (stage_valid & ~cancel_ready);
    wire       take_next        = (mode_next == CANCEL) & (queue_count_next != 4'd0) & (~stage_valid_next | cancel_ready_next);

    // The terms below leave out this cycle's handshake, which clears
    // re_ready anyway, so re_valid reaches the flop through the handshake
    // alone.
    wire       beat_continues   = beat_valid & ~beat_done;
    wire [2:0] index_continues  = take ? word_index + 3'd1 : word_index;
    wire       last_take_next   = take_next & (index_continues == last_index);

    // Words of the next beat. A beat handed over in the next cycle takes its
    // word k two cycles plus k on, so word k must already be queued or in
    // the read pipeline by then. Reads not yet issued are not counted,
    // because a write to the same set can hold them back.
    wire [3:0] words_queued   = queue_count_next - {3'd0, beat_continues};
    wire [3:0] words_ahead    = words_queued + {3'd0, arriving[2]} + {3'd0, arriving[1]} + {3'd0, arriving[0]};
    wire       more_coming    = fetch_active | (|arriving);
    wire       words_wanted   = (mode_next == CANCEL) & more_coming;

    // Every beat waits for five words, the most of any modulation, because
    // the beat after a TTI's last word may open a set of another modulation.
    wire       words_ready    = words_ahead >= 4'd5;

    // A beat is taken only after it has been offered for a cycle. A re_first
    // beat waits until no beat is held and its probe found the set's first
    // words queued, or found no set. No beat is taken while a TTI's
    // last-slot terms are on their way, so a set can't be selected before
    // its context is complete. The cut hold does the same while the
    // ds_tti_first beat that cuts a TTI short waits in the ingress, before
    // that TTI's set turns FULL.
    wire beat_ready  = ~beat_continues | (last_take_next & ~stream1_waiting);
    wire probe_ready = probe & ((decision != CANCEL) | (~restart & words_ready));
    wire claim_wait  = claim_hold & (beat_tti == claim_tti);
    wire offer_ready = peek_first ? (probe_ready & ~claim_wait) : (beat_ready & (words_ready | ~words_wanted));
    wire ready_next  = ~handshake & ~bist_hold & ~last_terms_busy & ~cut_hold & peek_valid & offer_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_ready     <= 1'b0;
            beat_valid   <= 1'b0;
            beat_first   <= 1'b0;
            word_index   <= 3'd0;
            peek_valid   <= 1'b0;
            peek_first   <= 1'b0;
            probe_cancel <= 1'b0;
        end else begin
            re_ready   <= ready_next;
            beat_valid <= beat_valid_next;
            beat_first <= handshake & re_first;
            word_index <= word_index_next;
            peek_valid <= re_valid & ~handshake;
            peek_first <= re_first;
            if (probe) begin
                probe_cancel <= match_a | match_b;
            end
        end
    end

    always @(posedge clk) begin
        beat_tti <= re_tti;
        if (handshake) begin
            beat_bits <= re_data[29:0];
        end
    end

    always @(posedge clk) begin
        if (rst_n && handshake) begin
            assert (!beat_valid || beat_done);
        end
        if (rst_n && decide && decision == CANCEL) begin
            assert (!head_wrong);
        end
    end

    // -----------------------------------------------------------------------
    // Overrun status
    // -----------------------------------------------------------------------

    reg overrun_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
            overrun_seen  <= 1'b0;
            event_overrun <= 1'b0;
        end else begin
            overrun_seen  <= count_beat;
            event_overrun <= count_beat | overrun_seen;
            if (count_beat && overrun_count != 16'hffff) begin
                overrun_count <= overrun_count + 16'd1;
            end
        end
    end

endmodule
