// ---------------------------------------------------------------------------
// mrx_symbuf.v  stream-2 symbol buffer, set states and contexts
// ---------------------------------------------------------------------------

module mrx_symbuf (
    input  wire         clk,
    // The macro wrappers sample the reset in their assertion.
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,

    // TTI start and issued beats from ingress
    input  wire         tti_start,
    input  wire         tti_scheduled,
    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [7:0]   beat_symbol,
    input  wire [1:0]   beat_slot,
    input  wire [14:0]  beat_codes,
    input  wire         beat_s2,
    input  wire [1:0]   beat_modulation,
    input  wire [7:0]   beat_tti,
    input  wire         beat_set,

    // Slot solve request from the combiner
    input  wire         solve_request,

    // Stream-2 writes
    input  wire         s2_write_valid,
    input  wire [3:0]   s2_write_code,
    input  wire [7:0]   s2_write_group,
    input  wire [1:0]   s2_write_symbol,
    input  wire [19:0]  s2_write_data,

    // Cancel terms
    input  wire         term_valid,
    input  wire         term_set,
    input  wire [1:0]   term_slot,
    input  wire [15:0]  term_t21_re,
    input  wire [15:0]  term_t21_im,
    input  wire [15:0]  term_c2,
    input  wire [4:0]   term_cs,

    // Set states and contexts
    output reg  [1:0]   state_a,
    output reg  [1:0]   state_b,
    output reg          newer_set,
    output reg  [14:0]  codes_a,
    output reg  [14:0]  codes_b,
    output reg  [1:0]   mod1_a,
    output reg  [1:0]   mod1_b,
    output reg          s2_enable_a,
    output reg          s2_enable_b,
    output reg  [7:0]   tti_id_a,
    output reg  [7:0]   tti_id_b,
    output wire [254:0] terms_a,
    output wire [254:0] terms_b,

    // Set selection from the canceller
    input  wire         select_a,
    input  wire         select_b,
    input  wire         release_a,
    input  wire         release_b,
    output wire         claim_a,
    output wire         claim_b,
    output wire         prefetch_ok_a,
    output wire         prefetch_ok_b,
    output wire         claim_hold,
    output wire [7:0]   claim_tti,

    // Read port
    input  wire         fetch_valid,
    input  wire         fetch_set,
    input  wire [3:0]   fetch_code,
    input  wire [7:0]   fetch_group,
    input  wire         fetch_first,
    output wire         fetch_ready,
    output reg          word_valid,
    output reg          word_set,
    output reg          word_first,
    output reg  [59:0]  word_data,

    // BIST
    input  wire         bist_active,
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_drop,
    output wire [9:0]   bist_ones,
    output wire [9:0]   bist_zeros,
    output wire         buffer_idle,
    output wire [1:0]   held_count
);

    localparam [1:0] EMPTY   = 2'd0;
    localparam [1:0] WRITING = 2'd1;
    localparam [1:0] FULL    = 2'd2;
    localparam [1:0] READING = 2'd3;

    // -----------------------------------------------------------------------
    // Bank mapping
    // -----------------------------------------------------------------------

    // Word (c, g) lies in bank (c + g) mod 5. Since 16 is 1 mod 5, the two
    // nibbles are folded twice before a short compare chain, and the final
    // subtraction only needs the low three bits.
    function [2:0] bank_of;
        input [3:0] code;
        input [7:0] group;
        reg   [7:0] sum;
        reg   [4:0] fold_high;
        reg   [4:0] fold_low;
        begin
            sum       = {4'd0, code} + group;
            fold_high = {1'b0, sum[7:4]} + {1'b0, sum[3:0]};
            fold_low  = {4'd0, fold_high[4]} + {1'b0, fold_high[3:0]};
            if (fold_low >= 5'd15) begin
                bank_of = fold_low[2:0] - 3'd7;
            end else if (fold_low >= 5'd10) begin
                bank_of = fold_low[2:0] - 3'd2;
            end else if (fold_low >= 5'd5) begin
                bank_of = fold_low[2:0] - 3'd5;
            end else begin
                bank_of = fold_low[2:0];
            end
        end
    endfunction

    // Word (c, g) lies at address 3g + c/5.
    function [8:0] address_of;
        input [3:0] code;
        input [7:0] group;
        reg   [1:0] row;
        begin
            if (code >= 4'd10) begin
                row = 2'd2;
            end else if (code >= 4'd5) begin
                row = 2'd1;
            end else begin
                row = 2'd0;
            end
            address_of = {group, 1'b0} + {1'b0, group} + {7'd0, row};
        end
    endfunction

    // -----------------------------------------------------------------------
    // TTI bookkeeping
    // -----------------------------------------------------------------------

    // A TTI takes its set at its first write, which belongs to symbol 0.
    // The claim is armed when the last beat of that symbol issues from the
    // ingress, since only then is the write certain, and the combiner
    // drains no later symbol before the write. A ds_tti_first can still
    // pass ahead of that drain, so the claim of a TTI can come after the
    // next TTI has begun. Such a TTI holds symbol 0 alone, and its set goes
    // straight to FULL. Writes of other groups still belong to the set
    // being written, because the last group of the previous TTI can reach
    // the buffer after the next ds_tti_first.
    reg        pending_valid;
    reg        pending_cut;
    reg        pending_set;
    reg [14:0] pending_codes;
    reg [1:0]  pending_mod1;
    reg [7:0]  pending_tti;
    reg        write_active;
    reg        write_set;
    reg        current_scheduled;

    // Slot 2's terms close a set still being written, since a TTI whose
    // stream pauses gets no ds_tti_first to close it.
    wire       last_term_a;
    wire       last_term_b;

    wire symbol_zero = beat_valid & beat_last & (beat_slot == 2'd0) & (beat_symbol == 8'd0);
    wire claim_arm   = symbol_zero & beat_s2 & (|beat_codes);

    wire write_claim    = s2_write_valid & pending_valid & (s2_write_group == 8'd0) & ~bist_active;
    wire write_go       = s2_write_valid & (write_claim | write_active) & ~bist_active;
    wire write_to_set   = write_claim ? pending_set : write_set;

    // A TTI with stream 2 off never claims a set, so the older TTI there
    // stays readable.
    assign claim_a = write_claim & ~pending_set;
    assign claim_b = write_claim & pending_set;

    // The first beat of a TTI whose claim comes late waits for it.
    assign claim_hold = pending_cut;
    assign claim_tti  = pending_tti;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid     <= 1'b0;
            pending_cut       <= 1'b0;
            pending_set       <= 1'b0;
            pending_codes     <= 15'd0;
            pending_mod1      <= 2'd0;
            pending_tti       <= 8'd0;
            write_active      <= 1'b0;
            write_set         <= 1'b0;
            current_scheduled <= 1'b0;
        end else if (bist_drop) begin
            pending_valid     <= 1'b0;
            pending_cut       <= 1'b0;
            write_active      <= 1'b0;
            current_scheduled <= 1'b0;
        end else begin
            if (claim_arm) begin
                pending_valid <= 1'b1;
                pending_set   <= beat_set;
                pending_codes <= beat_codes;
                pending_mod1  <= beat_modulation;
                pending_tti   <= beat_tti;
            end else if (write_claim) begin
                pending_valid <= 1'b0;
            end

            if (claim_arm || write_claim) begin
                pending_cut <= 1'b0;
            end else if (tti_start && pending_valid) begin
                pending_cut <= 1'b1;
            end

            if (tti_start) begin
                current_scheduled <= tti_scheduled;
            end

            // A set that its last terms close is counted as held, so the
            // TTI no longer counts as the one in progress.
            if (!tti_start && (last_term_a || last_term_b)) begin
                current_scheduled <= 1'b0;
            end

            if (write_claim) begin
                write_active <= 1'b1;
                write_set    <= pending_set;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Set states
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_a   <= EMPTY;
            state_b   <= EMPTY;
            newer_set <= 1'b0;
        end else if (bist_drop) begin
            state_a <= EMPTY;
            state_b <= EMPTY;
        end else begin
            if (claim_a) begin
                state_a <= pending_cut ? FULL : WRITING;
            end else if ((tti_start || last_term_a) && state_a == WRITING) begin
                state_a <= FULL;
            end else if (select_a && state_a == FULL) begin
                state_a <= READING;
            end else if (release_a) begin
                state_a <= EMPTY;
            end

            if (claim_b) begin
                state_b <= pending_cut ? FULL : WRITING;
            end else if ((tti_start || last_term_b) && state_b == WRITING) begin
                state_b <= FULL;
            end else if (select_b && state_b == FULL) begin
                state_b <= READING;
            end else if (release_b) begin
                state_b <= EMPTY;
            end

            if (claim_a) begin
                newer_set <= 1'b0;
            end else if (claim_b) begin
                newer_set <= 1'b1;
            end
        end
    end

    // The canceller may prefetch the set being written once the first eight
    // groups of every code are complete, which is certain after the first
    // write of group 8 because writes come in symbol order. Eight is the
    // depth of the canceller's read queue.
    reg head_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_written <= 1'b0;
        end else if (bist_drop || write_claim) begin
            head_written <= 1'b0;
        end else if (write_go && s2_write_group >= 8'd8) begin
            head_written <= 1'b1;
        end
    end

    assign prefetch_ok_a = (state_a == FULL) | ((state_a == WRITING) & head_written & ~write_set);
    assign prefetch_ok_b = (state_b == FULL) | ((state_b == WRITING) & head_written & write_set);

    wire [1:0] held_a = {1'b0, state_a[1]};
    wire [1:0] held_b = {1'b0, state_b[1]};

    assign held_count = {1'b0, current_scheduled} + held_a + held_b;

    // -----------------------------------------------------------------------
    // Contexts
    // -----------------------------------------------------------------------

    // The context keeps t21 * c2 rather than t21, formed once as the terms
    // arrive, so the canceller's stage A needs no product with t21.
    // A TTI that takes a set clears its three slots to c2 = 0, which makes
    // t21 c2 zero too, so a slot that is never solved sends soft symbols of
    // 0 rather than the terms of the set's previous TTI. The clear shares
    // the term path, because the solve that writes terms never ends in the
    // cycle of a claim (every combine, and so every write, waits for it).
    wire               clear_terms = claim_a | claim_b;
    wire        [15:0] c2_word     = clear_terms ? 16'd0 : term_c2;
    wire signed [31:0] product_re  = $signed(term_t21_re) * $signed({1'b0, c2_word});
    wire signed [31:0] product_im  = $signed(term_t21_im) * $signed({1'b0, c2_word});
    wire        [84:0] term_word   = {term_cs, c2_word, product_im, product_re};

    // Settings of a set, loaded when the set is taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codes_a     <= 15'd0;
            mod1_a      <= 2'd0;
            s2_enable_a <= 1'b0;
            tti_id_a    <= 8'd0;
            codes_b     <= 15'd0;
            mod1_b      <= 2'd0;
            s2_enable_b <= 1'b0;
            tti_id_b    <= 8'd0;
        end else begin
            if (claim_a) begin
                codes_a     <= pending_codes;
                mod1_a      <= pending_mod1;
                s2_enable_a <= 1'b1;
                tti_id_a    <= pending_tti;
            end
            if (claim_b) begin
                codes_b     <= pending_codes;
                mod1_b      <= pending_mod1;
                s2_enable_b <= 1'b1;
                tti_id_b    <= pending_tti;
            end
        end
    end

    // Terms reach a set only from a TTI that took it. The combiner drains
    // the symbols of one TTI, then requests the solve of a slot ending there
    // before the next TTI's symbol 0 issues, so the claim state of the TTI
    // being combined is taken with the request.
    reg combine_claimed;
    reg solve_claimed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_claimed <= 1'b0;
            solve_claimed   <= 1'b0;
        end else if (bist_drop) begin
            combine_claimed <= 1'b0;
            solve_claimed   <= 1'b0;
        end else begin
            if (symbol_zero) begin
                combine_claimed <= 1'b0;
            end else if (write_claim) begin
                combine_claimed <= 1'b1;
            end
            if (solve_request) begin
                solve_claimed <= combine_claimed;
            end
        end
    end

    // Slot terms of each set. The last slot's terms usually arrive after
    // the next ds_tti_first, when the set is already FULL.
    wire terms_open_a = solve_claimed & ((state_a == WRITING) | (state_a == FULL));
    wire terms_open_b = solve_claimed & ((state_b == WRITING) | (state_b == FULL));
    wire term_to_a    = term_valid & ~term_set & terms_open_a;
    wire term_to_b    = term_valid & term_set & terms_open_b;

    assign last_term_a = term_to_a & (term_slot == 2'd2) & (state_a == WRITING);
    assign last_term_b = term_to_b & (term_slot == 2'd2) & (state_b == WRITING);

    wire load_a0      = (term_to_a & (term_slot == 2'd0)) | claim_a;
    wire load_a1      = (term_to_a & (term_slot == 2'd1)) | claim_a;
    wire load_a2      = (term_to_a & (term_slot == 2'd2)) | claim_a;
    wire load_b0      = (term_to_b & (term_slot == 2'd0)) | claim_b;
    wire load_b1      = (term_to_b & (term_slot == 2'd1)) | claim_b;
    wire load_b2      = (term_to_b & (term_slot == 2'd2)) | claim_b;
    wire clk_a0;
    wire clk_a1;
    wire clk_a2;
    wire clk_b0;
    wire clk_b1;
    wire clk_b2;
    reg  [84:0] terms_a0;
    reg  [84:0] terms_a1;
    reg  [84:0] terms_a2;
    reg  [84:0] terms_b0;
    reg  [84:0] terms_b1;
    reg  [84:0] terms_b2;

    mrx_clock_gate u_gate_a0 (.clk(clk), .enable(load_a0), .scan_en(scan_en), .gclk(clk_a0));
    mrx_clock_gate u_gate_a1 (.clk(clk), .enable(load_a1), .scan_en(scan_en), .gclk(clk_a1));
    mrx_clock_gate u_gate_a2 (.clk(clk), .enable(load_a2), .scan_en(scan_en), .gclk(clk_a2));
    mrx_clock_gate u_gate_b0 (.clk(clk), .enable(load_b0), .scan_en(scan_en), .gclk(clk_b0));
    mrx_clock_gate u_gate_b1 (.clk(clk), .enable(load_b1), .scan_en(scan_en), .gclk(clk_b1));
    mrx_clock_gate u_gate_b2 (.clk(clk), .enable(load_b2), .scan_en(scan_en), .gclk(clk_b2));

    always @(posedge clk_a0) begin
        terms_a0 <= term_word;
    end

    always @(posedge clk_a1) begin
        terms_a1 <= term_word;
    end

    always @(posedge clk_a2) begin
        terms_a2 <= term_word;
    end

    always @(posedge clk_b0) begin
        terms_b0 <= term_word;
    end

    always @(posedge clk_b1) begin
        terms_b1 <= term_word;
    end

    always @(posedge clk_b2) begin
        terms_b2 <= term_word;
    end

    assign terms_a = {terms_a2, terms_a1, terms_a0};
    assign terms_b = {terms_b2, terms_b1, terms_b0};

    always @(posedge clk) begin
        if (rst_n && clear_terms) begin
            assert (!term_valid);
        end
    end

    // -----------------------------------------------------------------------
    // Macro requests
    // -----------------------------------------------------------------------

    wire [2:0] write_bank    = bank_of(s2_write_code, s2_write_group);
    wire [8:0] write_address = address_of(s2_write_code, s2_write_group);
    wire [2:0] read_bank     = bank_of(fetch_code, fetch_group);
    wire [8:0] read_address  = address_of(fetch_code, fetch_group);
    wire       read_go       = fetch_valid & fetch_ready;

    wire [4:0] write_bank_hit = 5'b00001 << write_bank;
    wire [4:0] read_bank_hit  = 5'b00001 << read_bank;
    wire [9:0] write_hit      = {write_bank_hit & {5{write_go & write_to_set}}, write_bank_hit & {5{write_go & ~write_to_set}}};
    wire [9:0] read_hit       = {read_bank_hit & {5{read_go & fetch_set}}, read_bank_hit & {5{read_go & ~fetch_set}}};
    wire [9:0] macro_men      = write_hit | read_hit;
    wire [9:0] macro_ren      = read_hit & ~write_hit;

    // A write owns the address of its set for the cycle, so a read of the
    // same set waits.
    assign fetch_ready = ~bist_active & ~(write_go & (write_to_set == fetch_set));

    wire       write_in_a  = write_go & ~write_to_set;
    wire       write_in_b  = write_go & write_to_set;
    wire [8:0] address_a   = write_in_a ? write_address : read_address;
    wire [8:0] address_b   = write_in_b ? write_address : read_address;
    wire [2:0] symbol_mask = 3'b001 << s2_write_symbol;

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------

    wire [63:0] dout_a0;
    wire [63:0] dout_a1;
    wire [63:0] dout_a2;
    wire [63:0] dout_a3;
    wire [63:0] dout_a4;
    wire [63:0] dout_b0;
    wire [63:0] dout_b1;
    wire [63:0] dout_b2;
    wire [63:0] dout_b3;
    wire [63:0] dout_b4;

    mrx_sram_512x64 u_sram_a0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[0]),
        .wen       (write_hit[0]),
        .ren       (macro_ren[0]),
        .addr      (address_a),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_a0)
    );

    mrx_sram_512x64 u_sram_a1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[1]),
        .wen       (write_hit[1]),
        .ren       (macro_ren[1]),
        .addr      (address_a),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_a1)
    );

    mrx_sram_512x64 u_sram_a2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[2]),
        .wen       (write_hit[2]),
        .ren       (macro_ren[2]),
        .addr      (address_a),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_a2)
    );

    mrx_sram_512x64 u_sram_a3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[3]),
        .wen       (write_hit[3]),
        .ren       (macro_ren[3]),
        .addr      (address_a),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_a3)
    );

    mrx_sram_512x64 u_sram_a4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[4]),
        .wen       (write_hit[4]),
        .ren       (macro_ren[4]),
        .addr      (address_a),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_a4)
    );

    mrx_sram_512x64 u_sram_b0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[5]),
        .wen       (write_hit[5]),
        .ren       (macro_ren[5]),
        .addr      (address_b),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_b0)
    );

    mrx_sram_512x64 u_sram_b1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[6]),
        .wen       (write_hit[6]),
        .ren       (macro_ren[6]),
        .addr      (address_b),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_b1)
    );

    mrx_sram_512x64 u_sram_b2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[7]),
        .wen       (write_hit[7]),
        .ren       (macro_ren[7]),
        .addr      (address_b),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_b2)
    );

    mrx_sram_512x64 u_sram_b3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[8]),
        .wen       (write_hit[8]),
        .ren       (macro_ren[8]),
        .addr      (address_b),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_b3)
    );

    mrx_sram_512x64 u_sram_b4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .men       (macro_men[9]),
        .wen       (write_hit[9]),
        .ren       (macro_ren[9]),
        .addr      (address_b),
        .data      (s2_write_data),
        .symbol    (symbol_mask),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .read_data (dout_b4)
    );

    // -----------------------------------------------------------------------
    // Read bus
    // -----------------------------------------------------------------------

    // A read issued in one cycle is at the macro pins at the next edge and in
    // its capture register one edge later.
    reg       launch_valid;
    reg       launch_set;
    reg [2:0] launch_bank;
    reg       launch_first;
    reg       access_valid;
    reg       access_set;
    reg [2:0] access_bank;
    reg       access_first;
    reg       capture_valid;
    reg       capture_set;
    reg [2:0] capture_bank;
    reg       capture_first;
    reg       launch_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_valid  <= 1'b0;
            access_valid  <= 1'b0;
            capture_valid <= 1'b0;
            word_valid    <= 1'b0;
            launch_any    <= 1'b0;
        end else begin
            launch_valid  <= read_go;
            access_valid  <= launch_valid;
            capture_valid <= access_valid;
            word_valid    <= capture_valid;
            launch_any    <= |macro_men;
        end
    end

    always @(posedge clk) begin
        launch_set    <= fetch_set;
        launch_bank   <= read_bank;
        launch_first  <= fetch_first;
        access_set    <= launch_set;
        access_bank   <= launch_bank;
        access_first  <= launch_first;
        capture_set   <= access_set;
        capture_bank  <= access_bank;
        capture_first <= access_first;
        word_set      <= capture_set;
        word_first    <= capture_first;
    end

    reg [59:0] selected_word;

    always @(*) begin
        case ({capture_set, capture_bank})
            4'b0000: selected_word = dout_a0[59:0];
            4'b0001: selected_word = dout_a1[59:0];
            4'b0010: selected_word = dout_a2[59:0];
            4'b0011: selected_word = dout_a3[59:0];
            4'b0100: selected_word = dout_a4[59:0];
            4'b1000: selected_word = dout_b0[59:0];
            4'b1001: selected_word = dout_b1[59:0];
            4'b1010: selected_word = dout_b2[59:0];
            4'b1011: selected_word = dout_b3[59:0];
            default: selected_word = dout_b4[59:0];
        endcase
    end

    wire word_clk;

    mrx_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (capture_valid),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        word_data <= selected_word;
    end

    assign buffer_idle = ~(|macro_men) & ~launch_any & ~launch_valid & ~access_valid & ~capture_valid;

    // -----------------------------------------------------------------------
    // BIST compare
    // -----------------------------------------------------------------------

    assign bist_ones = {&dout_b4, &dout_b3, &dout_b2, &dout_b1, &dout_b0,
                        &dout_a4, &dout_a3, &dout_a2, &dout_a1, &dout_a0};

    assign bist_zeros = {~|dout_b4, ~|dout_b3, ~|dout_b2, ~|dout_b1, ~|dout_b0,
                         ~|dout_a4, ~|dout_a3, ~|dout_a2, ~|dout_a1, ~|dout_a0};

endmodule
