// ---------------------------------------------------------------------------
// mrx_combiner.v  matched filter, code accumulators and symbol drain
// ---------------------------------------------------------------------------

module mrx_combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        tti_start,
    input  wire        beat_valid,
    input  wire        beat_data,
    input  wire [3:0]  beat_finger,
    input  wire [3:0]  beat_code,
    input  wire [39:0] beat_rx,
    input  wire        beat_last,
    input  wire [7:0]  beat_symbol,
    input  wire [1:0]  beat_slot,
    input  wire [7:0]  beat_group,
    input  wire [1:0]  beat_position,
    input  wire [14:0] beat_codes,
    input  wire        beat_s2,
    input  wire        beat_s2_next,
    input  wire [1:0]  beat_modulation,
    input  wire [7:0]  beat_tti,
    output wire        accept,
    output reg         symbol_busy,
    output wire [3:0]  mf_finger,
    output wire        mf_stream,
    input  wire [51:0] mf_weights,
    input  wire        mf_valid,
    output reg         g_swap,
    input  wire [15:0] m11,
    input  wire [15:0] m12_re,
    input  wire [15:0] m12_im,
    input  wire [5:0]  ms,
    input  wire [4:0]  b2,
    input  wire [4:0]  shift,
    output reg         solve_request,
    output reg  [1:0]  solve_slot,
    output reg         solve_s2_now,
    output reg         solve_s2_next,
    output reg  [1:0]  solve_modulation,
    input  wire        solve_done,
    input  wire        scale_wait,
    output reg  [42:0] power_1,
    output reg  [42:0] power_2,
    output reg  [11:0] power_count,
    output reg         s2_write_valid,
    output reg  [3:0]  s2_write_code,
    output wire [7:0]  s2_write_group,
    output wire [1:0]  s2_write_symbol,
    output reg  [19:0] s2_write_data,
    output reg         s1_valid,
    input  wire        s1_ready,
    output reg  [47:0] s1_data,
    output reg  [3:0]  s1_code,
    output reg  [7:0]  s1_group,
    output reg  [7:0]  s1_tti,
    output wire        idle
);

    // =======================================================================
    // Matched filter
    // =======================================================================

    // A beat enters stage 1 twice: stream 1 with the beat, stream 2 in the
    // next free cycle. The whole filter holds while stage 3 cannot write.
    wire hold;
    reg  first_pending;
    reg  second_pending;

    wire first_now = beat_valid || first_pending;

    assign accept    = !hold && !first_now;
    assign mf_finger = beat_finger;
    assign mf_stream = !first_now;

    reg        s1_stage_valid;
    reg        s1_stage_stream;
    reg        s1_stage_combine;
    reg        s1_stage_last;
    reg        s1_stage_restart;
    reg [3:0]  s1_stage_code;
    reg [39:0] s1_stage_rx;
    reg [51:0] s1_stage_weights;

    wire capture        = !hold && (first_now || second_pending);
    wire second_capture = !hold && !first_now && second_pending;

    // tti_start comes with the ds_tti_first beat, which may wait here
    reg  restart_pending;
    wire restart_beat = tti_start || restart_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending   <= 1'b0;
            second_pending  <= 1'b0;
            restart_pending <= 1'b0;
            s1_stage_valid  <= 1'b0;
            g_swap          <= 1'b0;
        end else if (clear) begin
            first_pending   <= 1'b0;
            second_pending  <= 1'b0;
            restart_pending <= 1'b0;
            s1_stage_valid  <= 1'b0;
            g_swap          <= 1'b0;
        end else begin
            g_swap <= second_capture && beat_last && (beat_symbol == 8'd159);
            if (!hold) begin
                first_pending   <= 1'b0;
                second_pending  <= first_now;
                restart_pending <= 1'b0;
                s1_stage_valid  <= first_now || second_pending;
            end else begin
                first_pending   <= first_now;
                restart_pending <= restart_beat;
            end
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            s1_stage_stream  <= !first_now;
            s1_stage_combine <= beat_data && mf_valid;
            s1_stage_last    <= beat_last && !first_now;
            s1_stage_restart <= restart_beat && first_now;
            s1_stage_code    <= beat_code;
            s1_stage_rx      <= beat_rx;
            s1_stage_weights <= mf_weights;
        end
    end

    // conj(G) y over both antennas
    wire signed [12:0] g0_re = s1_stage_weights[12:0];
    wire signed [12:0] g0_im = s1_stage_weights[25:13];
    wire signed [12:0] g1_re = s1_stage_weights[38:26];
    wire signed [12:0] g1_im = s1_stage_weights[51:39];
    wire signed [9:0]  y0_re = s1_stage_rx[9:0];
    wire signed [9:0]  y0_im = s1_stage_rx[19:10];
    wire signed [9:0]  y1_re = s1_stage_rx[29:20];
    wire signed [9:0]  y1_im = s1_stage_rx[39:30];

    wire signed [24:0] filter_re = g0_re * y0_re + g0_im * y0_im + g1_re * y1_re + g1_im * y1_im;
    wire signed [24:0] filter_im = g0_re * y0_im - g0_im * y0_re + g1_re * y1_im - g1_im * y1_re;

    reg        s2_stage_valid;
    reg        s2_stage_stream;
    reg        s2_stage_combine;
    reg        s2_stage_last;
    reg        s2_stage_restart;
    reg [3:0]  s2_stage_code;
    reg [24:0] s2_stage_re;
    reg [24:0] s2_stage_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_stage_valid <= 1'b0;
        end else if (clear) begin
            s2_stage_valid <= 1'b0;
        end else if (!hold) begin
            s2_stage_valid <= s1_stage_valid;
        end
    end

    always @(posedge clk) begin
        if (!hold && s1_stage_valid) begin
            s2_stage_stream  <= s1_stage_stream;
            s2_stage_combine <= s1_stage_combine;
            s2_stage_last    <= s1_stage_last;
            s2_stage_restart <= s1_stage_restart;
            s2_stage_code    <= s1_stage_code;
            s2_stage_re      <= filter_re;
            s2_stage_im      <= filter_im;
        end
    end

    // =======================================================================
    // Code accumulators
    // =======================================================================

    // Accumulator index 2c + s for code c + 1 and stream s
    reg  [14:0]  undrained;
    reg  [29:0]  fresh;
    wire [1679:0] accumulators;

    wire [4:0]  add_index = {s2_stage_code - 4'd1, s2_stage_stream};
    wire [29:0] add_select;
    wire [29:0] read_select;
    reg  [55:0] add_old;
    reg  [55:0] read_value;

    // A ds_tti_first beat marks fresh every accumulator that no drain is
    // waiting to read. Its stream-1 pass carries the mark, so every beat of
    // the symbol that it cuts short has been added by then.
    wire        restart_now = s2_stage_valid && s2_stage_restart;
    wire [29:0] kept;

    // Both reads are AND-OR selects, and a fresh accumulator reads as zero.
    integer read_slot;
    always @(*) begin
        add_old    = 56'd0;
        read_value = 56'd0;
        for (read_slot = 0; read_slot < 30; read_slot = read_slot + 1) begin
            add_old    = add_old    | ({56{add_select[read_slot] && !fresh[read_slot] && !restart_now}} & accumulators[56*read_slot +: 56]);
            read_value = read_value | ({56{read_select[read_slot] && !fresh[read_slot]}} & accumulators[56*read_slot +: 56]);
        end
    end

    wire [27:0] add_re    = add_old[27:0] + {{3{s2_stage_re[24]}}, s2_stage_re};
    wire [27:0] add_im    = add_old[55:28] + {{3{s2_stage_im[24]}}, s2_stage_im};
    wire        add_write = s2_stage_valid && s2_stage_combine && !hold;

    wire drain_idle;
    wire drain_start = s2_stage_valid && s2_stage_last && !hold;

    assign hold = s2_stage_valid && ((s2_stage_combine && undrained[s2_stage_code - 4'd1]) ||
                                     (s2_stage_last && !drain_idle));

    wire [4:0] read_index;
    wire       read_now;

    genvar index;
    generate
        for (index = 0; index < 30; index = index + 1) begin : g_accumulator
            wire       accumulator_clock;
            reg [55:0] value;

            mrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (add_write && (add_index == index)),
                .scan_en (scan_en),
                .gclk    (accumulator_clock)
            );

            always @(posedge accumulator_clock) begin
                value <= {add_im, add_re};
            end

            assign accumulators[56*index +: 56] = value;
            assign add_select[index]            = (add_index == index);
            assign read_select[index]           = (read_index == index);
            assign kept[index]                  = undrained[index / 2];
        end
    endgenerate

    // A drain read marks the accumulator so that the next beat overwrites it.
    wire restart = restart_now && !hold;
    wire fresh_clock;

    mrx_clock_gate u_fresh_gate (
        .clk     (clk),
        .enable  (clear || add_write || read_now || restart),
        .scan_en (scan_en),
        .gclk    (fresh_clock)
    );

    always @(posedge fresh_clock or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= {30{1'b1}};
        end else if (clear) begin
            fresh <= {30{1'b1}};
        end else begin
            fresh <= ((fresh | (restart ? ~kept : 30'd0)) & ~(add_write ? (30'd1 << add_index) : 30'd0)) |
                     (read_now ? (30'd1 << read_index) : 30'd0);
        end
    end

    // =======================================================================
    // Symbol context
    // =======================================================================

    reg [14:0] context_codes;
    reg        context_s2;
    reg        context_s2_next;
    reg [1:0]  context_modulation;
    reg [7:0]  context_symbol;
    reg [1:0]  context_slot;
    reg [7:0]  context_group;
    reg [1:0]  context_position;
    reg [7:0]  context_tti;

    wire context_capture = second_capture && beat_last;
    wire context_clock;

    mrx_clock_gate u_context_gate (
        .clk     (clk),
        .enable  (context_capture),
        .scan_en (scan_en),
        .gclk    (context_clock)
    );

    always @(posedge context_clock) begin
        context_codes      <= beat_codes;
        context_s2         <= beat_s2;
        context_s2_next    <= beat_s2_next;
        context_modulation <= beat_modulation;
        context_symbol     <= beat_symbol;
        context_slot       <= beat_slot;
        context_tti        <= beat_tti;
    end

    // Group and position stay on the ungated clock. They launch the symbol
    // buffer's SRAM address paths, which have the least slack out of the unit.
    always @(posedge clk) begin
        if (context_capture) begin
            context_group    <= beat_group;
            context_position <= beat_position;
        end
    end

    assign s2_write_group  = context_group;
    assign s2_write_symbol = context_position;

    // =======================================================================
    // Drain control
    // =======================================================================

    localparam [1:0] DRAIN_IDLE  = 2'd0;
    localparam [1:0] DRAIN_WAIT  = 2'd1;
    localparam [1:0] DRAIN_RUN   = 2'd2;
    localparam [1:0] DRAIN_FLUSH = 2'd3;

    reg [1:0]  drain_state;
    reg        drain_second;
    reg [3:0]  drain_code;
    reg        solve_wait;
    reg [14:0] pending;
    reg [7:0]  pending_group;
    reg [7:0]  pending_tti;

    function [3:0] lowest;
        input [14:0] mask;
        integer      bit_index;
        begin
            lowest = 4'd0;
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
                if (mask[bit_index]) begin
                    lowest = bit_index[3:0];
                end
            end
        end
    endfunction

    wire [3:0] next_code    = lowest(undrained);
    wire       group_clash  = (context_position == 2'd2) && (pending != 15'd0) &&
                               ((pending_group != context_group) || (pending_tti != context_tti));
    wire       read_first   = (drain_state == DRAIN_RUN) && !drain_second && (undrained != 15'd0) && !pending[next_code];
    wire       pipe_busy;

    // The combine of a slot's first symbol also waits for the buffer scale
    // that follows a cut slot.
    wire       drain_go     = !solve_wait && !group_clash && !(scale_wait && (context_symbol == 8'd0));

    assign drain_idle = (drain_state == DRAIN_IDLE);
    assign read_now   = read_first || drain_second;
    assign read_index = drain_second ? {drain_code, 1'b1} : {next_code, 1'b0};

    // Codes left to drain
    wire undrained_clock;

    mrx_clock_gate u_undrained_gate (
        .clk     (clk),
        .enable  (clear || read_first || (drain_idle && drain_start)),
        .scan_en (scan_en),
        .gclk    (undrained_clock)
    );

    always @(posedge undrained_clock or negedge rst_n) begin
        if (!rst_n) begin
            drain_code <= 4'd0;
            undrained  <= 15'd0;
        end else if (clear) begin
            undrained <= 15'd0;
        end else if (read_first) begin
            drain_code           <= next_code;
            undrained[next_code] <= 1'b0;
        end else begin
            undrained <= context_codes;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_state   <= DRAIN_IDLE;
            drain_second  <= 1'b0;
            solve_wait    <= 1'b0;
            solve_request <= 1'b0;
            symbol_busy   <= 1'b0;
        end else if (clear) begin
            drain_state   <= DRAIN_IDLE;
            drain_second  <= 1'b0;
            solve_wait    <= 1'b0;
            solve_request <= 1'b0;
            symbol_busy   <= 1'b0;
        end else begin
            solve_request <= 1'b0;
            // Raised as a last beat arrives, ahead of its context capture,
            // so that the ingress holds the next ds_symbol_last beat from
            // its first chance to issue.
            if (beat_valid && beat_last) begin
                symbol_busy <= 1'b1;
            end
            if (solve_done) begin
                solve_wait <= 1'b0;
            end
            // A beat may write stream 1 of a code once its stream-1 read is
            // done, since its stream-2 write comes a cycle after that read.
            drain_second <= read_first;
            case (drain_state)
                DRAIN_IDLE: begin
                    if (drain_start) begin
                        drain_state <= DRAIN_WAIT;
                    end
                end
                DRAIN_WAIT: begin
                    if (drain_go) begin
                        drain_state <= DRAIN_RUN;
                    end
                end
                DRAIN_RUN: begin
                    if ((undrained == 15'd0) && !drain_second) begin
                        drain_state <= DRAIN_FLUSH;
                    end
                end
                default: begin
                    if (!pipe_busy) begin
                        drain_state <= DRAIN_IDLE;
                        symbol_busy <= 1'b0;
                        if (context_symbol == 8'd159) begin
                            solve_request <= 1'b1;
                            solve_wait    <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if ((drain_state == DRAIN_FLUSH) && !pipe_busy && (context_symbol == 8'd159)) begin
            solve_slot       <= context_slot;
            solve_s2_now     <= context_s2;
            solve_s2_next    <= context_s2_next;
            solve_modulation <= context_modulation;
        end
    end

    // =======================================================================
    // Drain pipeline
    // =======================================================================

    // Read: one stream of one code a cycle
    reg        d1_valid;
    reg        d1_stream;
    reg [3:0]  d1_code;
    reg [55:0] d1_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
        end else if (clear) begin
            d1_valid <= 1'b0;
        end else begin
            d1_valid <= read_now;
        end
    end

    wire read_clock;

    mrx_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_now),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock) begin
        d1_stream <= drain_second;
        d1_code   <= drain_second ? drain_code : next_code;
        d1_value  <= read_value;
    end

    // rshr(x, k) = (floor(2x / 2^k) + 1) >> 1, and rshr(x, k + 3) follows
    // from the same floor, so one shifter serves both.
    function [28:0] halve_shift;
        input [27:0] value;
        input [4:0]  amount;
        reg   [28:0] doubled;
        begin
            doubled     = {value, 1'b0};
            halve_shift = $signed(doubled) >>> amount;
        end
    endfunction

    function [17:0] saturate_18;
        input [28:0] value;
        begin
            if (value[28] && (value[27:17] != 11'h7FF)) begin
                saturate_18 = 18'h20000;
            end else if (!value[28] && (value[27:17] != 11'h000)) begin
                saturate_18 = 18'h1FFFF;
            end else begin
                saturate_18 = value[17:0];
            end
        end
    endfunction

    function [15:0] saturate_16;
        input [28:0] value;
        begin
            if (value[28] && (value[27:15] != 13'h1FFF)) begin
                saturate_16 = 16'h8000;
            end else if (!value[28] && (value[27:15] != 13'h0000)) begin
                saturate_16 = 16'h7FFF;
            end else begin
                saturate_16 = value[15:0];
            end
        end
    endfunction

    function [9:0] saturate_10;
        input [28:0] value;
        begin
            if (value[28] && (value[27:9] != 19'h7FFFF)) begin
                saturate_10 = 10'h200;
            end else if (!value[28] && (value[27:9] != 19'h00000)) begin
                saturate_10 = 10'h1FF;
            end else begin
                saturate_10 = value[9:0];
            end
        end
    endfunction

    function [28:0] round_half;
        input [28:0] floor_value;
        begin
            round_half = $signed(floor_value + 29'd1) >>> 1;
        end
    endfunction

    wire [28:0] floor_re       = halve_shift(d1_value[27:0], shift);
    wire [28:0] floor_im       = halve_shift(d1_value[55:28], shift);
    wire [28:0] floor_power_re = {{3{floor_re[28]}}, floor_re[28:3]};
    wire [28:0] floor_power_im = {{3{floor_im[28]}}, floor_im[28:3]};
    wire [28:0] floor_store_re = halve_shift(d1_value[27:0], b2);
    wire [28:0] floor_store_im = halve_shift(d1_value[55:28], b2);

    reg        d2_valid;
    reg        d2_stream;
    reg [3:0]  d2_code;
    reg [17:0] d2_normal_re;
    reg [17:0] d2_normal_im;
    reg [15:0] d2_power_re;
    reg [15:0] d2_power_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d2_valid       <= 1'b0;
            s2_write_valid <= 1'b0;
        end else if (clear) begin
            d2_valid       <= 1'b0;
            s2_write_valid <= 1'b0;
        end else begin
            d2_valid       <= d1_valid;
            s2_write_valid <= d1_valid && d1_stream && context_s2;
        end
    end

    wire scale_clock;
    wire store_clock;

    mrx_clock_gate u_scale_gate (
        .clk     (clk),
        .enable  (d1_valid),
        .scan_en (scan_en),
        .gclk    (scale_clock)
    );

    mrx_clock_gate u_store_gate (
        .clk     (clk),
        .enable  (d1_valid && d1_stream),
        .scan_en (scan_en),
        .gclk    (store_clock)
    );

    always @(posedge scale_clock) begin
        d2_stream    <= d1_stream;
        d2_code      <= d1_code;
        d2_normal_re <= saturate_18(round_half(floor_re));
        d2_normal_im <= saturate_18(round_half(floor_im));
        d2_power_re  <= saturate_16(round_half(floor_power_re));
        d2_power_im  <= saturate_16(round_half(floor_power_im));
    end

    always @(posedge store_clock) begin
        s2_write_code <= d1_code;
        s2_write_data <= {saturate_10(round_half(floor_store_re)), saturate_10(round_half(floor_store_im))};
    end

    // MMSE products: real part with the stream-2 read, imaginary part next
    reg [17:0] z1_re;
    reg [17:0] z1_im;
    reg [17:0] z2_re;
    reg [17:0] z2_im;
    reg        p_real;
    reg        p_imag;
    reg [3:0]  p_code;
    reg [33:0] p_a;
    reg [33:0] p_b;
    reg [33:0] p_c;

    wire z1_clock;
    wire z2_clock;

    mrx_clock_gate u_z1_gate (
        .clk     (clk),
        .enable  (d2_valid && !d2_stream),
        .scan_en (scan_en),
        .gclk    (z1_clock)
    );

    mrx_clock_gate u_z2_gate (
        .clk     (clk),
        .enable  (d2_valid && d2_stream),
        .scan_en (scan_en),
        .gclk    (z2_clock)
    );

    always @(posedge z1_clock) begin
        z1_re <= d2_normal_re;
        z1_im <= d2_normal_im;
    end

    always @(posedge z2_clock) begin
        z2_re <= d2_normal_re;
        z2_im <= d2_normal_im;
    end

    wire real_now = d2_valid && d2_stream;

    wire signed [17:0] factor_a = real_now ? z1_re : z1_im;
    wire signed [17:0] factor_b = real_now ? d2_normal_re : z2_im;
    wire signed [17:0] factor_c = real_now ? d2_normal_im : z2_re;

    wire signed [33:0] product_a = $signed(m11) * factor_a;
    wire signed [33:0] product_b = $signed(m12_re) * factor_b;
    wire signed [33:0] product_c = $signed(m12_im) * factor_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_real <= 1'b0;
            p_imag <= 1'b0;
        end else if (clear) begin
            p_real <= 1'b0;
            p_imag <= 1'b0;
        end else begin
            p_real <= real_now;
            p_imag <= p_real;
        end
    end

    wire product_clock;

    mrx_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (real_now || p_real),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    always @(posedge product_clock) begin
        p_a <= product_a;
        p_b <= product_b;
        p_c <= product_c;
        if (real_now) begin
            p_code <= d2_code;
        end
    end

    // Powers of both streams, scaled by 2^-(shift + 3)
    wire signed [15:0] power_re_in = d2_power_re;
    wire signed [15:0] power_im_in = d2_power_im;
    wire signed [31:0] square_re   = power_re_in * power_re_in;
    wire signed [31:0] square_im   = power_im_in * power_im_in;
    wire [32:0]        power_now   = {1'b0, square_re} + {1'b0, square_im};

    reg        q_valid;
    reg        q_stream;
    reg [32:0] q_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_valid <= 1'b0;
        end else if (clear) begin
            q_valid <= 1'b0;
        end else begin
            q_valid <= d2_valid;
        end
    end

    wire square_clock;

    mrx_clock_gate u_square_gate (
        .clk     (clk),
        .enable  (d2_valid),
        .scan_en (scan_en),
        .gclk    (square_clock)
    );

    always @(posedge square_clock) begin
        q_stream <= d2_stream;
        q_power  <= power_now;
    end

    // Soft symbol: sat8(rshr(sum, ms))
    wire [35:0] sum_value = {{2{p_a[33]}}, p_a} + {{2{p_b[33]}}, p_b} +
                            (p_imag ? {{2{p_c[33]}}, p_c} : (36'd0 - {{2{p_c[33]}}, p_c}));

    function [7:0] soft_symbol;
        input [35:0] value;
        input [5:0]  amount;
        reg   [36:0] floor_value;
        reg   [36:0] rounded;
        begin
            floor_value = $signed({value, 1'b0}) >>> amount;
            rounded     = floor_value + 37'd1;
            rounded     = {rounded[36], rounded[36:1]};
            if (rounded[36] && (rounded[35:7] != 29'h1FFFFFFF)) begin
                soft_symbol = 8'h80;
            end else if (!rounded[36] && (rounded[35:7] != 29'h00000000)) begin
                soft_symbol = 8'h7F;
            end else begin
                soft_symbol = rounded[7:0];
            end
        end
    endfunction

    wire [7:0] soft_now = soft_symbol(sum_value, ms);
    reg  [7:0] soft_re;
    reg  [7:0] soft_im;
    reg        word_write;
    reg  [3:0] word_index;

    // The finished symbol is registered before it fans out to the 45 word
    // fields, which keeps the rounding and saturation off that wide load.
    wire soft_re_clock;
    wire soft_im_clock;

    mrx_clock_gate u_soft_re_gate (
        .clk     (clk),
        .enable  (p_real),
        .scan_en (scan_en),
        .gclk    (soft_re_clock)
    );

    mrx_clock_gate u_soft_im_gate (
        .clk     (clk),
        .enable  (p_imag),
        .scan_en (scan_en),
        .gclk    (soft_im_clock)
    );

    always @(posedge soft_re_clock) begin
        soft_re <= soft_now;
    end

    always @(posedge soft_im_clock) begin
        soft_im    <= soft_now;
        word_index <= p_code;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write <= 1'b0;
        end else if (clear) begin
            word_write <= 1'b0;
        end else begin
            word_write <= p_imag;
        end
    end

    assign pipe_busy = read_now || d1_valid || d2_valid || p_real || p_imag || word_write || q_valid;

    // =======================================================================
    // Slot powers
    // =======================================================================

    // The sums also restart as the first symbol of a slot is combined, which
    // discards those of a slot that a ds_tti_first cut before its solve.
    wire power_restart = clear || solve_done || ((drain_state == DRAIN_WAIT) && drain_go && (context_symbol == 8'd0));
    wire power_1_clock;
    wire power_2_clock;

    mrx_clock_gate u_power_1_gate (
        .clk     (clk),
        .enable  (power_restart || (q_valid && !q_stream)),
        .scan_en (scan_en),
        .gclk    (power_1_clock)
    );

    mrx_clock_gate u_power_2_gate (
        .clk     (clk),
        .enable  (power_restart || (q_valid && q_stream)),
        .scan_en (scan_en),
        .gclk    (power_2_clock)
    );

    always @(posedge power_1_clock or negedge rst_n) begin
        if (!rst_n) begin
            power_1 <= 43'd0;
        end else if (power_restart) begin
            power_1 <= 43'd0;
        end else begin
            power_1 <= power_1 + {10'd0, q_power};
        end
    end

    always @(posedge power_2_clock or negedge rst_n) begin
        if (!rst_n) begin
            power_2     <= 43'd0;
            power_count <= 12'd0;
        end else if (power_restart) begin
            power_2     <= 43'd0;
            power_count <= 12'd0;
        end else begin
            power_2     <= power_2 + {10'd0, q_power};
            power_count <= power_count + 12'd1;
        end
    end

    // =======================================================================
    // Stream-1 words
    // =======================================================================

    wire [719:0] words;

    generate
        for (index = 0; index < 45; index = index + 1) begin : g_word
            localparam integer WORD_CODE     = index / 3;
            localparam integer WORD_POSITION = index % 3;

            wire       word_clock;
            reg [15:0] field;

            mrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (word_write && (word_index == WORD_CODE[3:0]) && (context_position == WORD_POSITION[1:0])),
                .scan_en (scan_en),
                .gclk    (word_clock)
            );

            always @(posedge word_clock) begin
                field <= {soft_re, soft_im};
            end

            assign words[16*index +: 16] = field;
        end
    endgenerate

    wire       complete    = word_write && (context_position == 2'd2);
    wire       any_pending = (pending != 15'd0);
    wire [3:0] take_code   = lowest(pending);
    wire       take        = any_pending && (!s1_valid || s1_ready);

    // The pending list and the output word are clocked while any word is
    // pending, which covers every take and keeps s1_ready off both enables.
    wire pending_clock;
    wire output_clock;

    mrx_clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (clear || complete || any_pending),
        .scan_en (scan_en),
        .gclk    (pending_clock)
    );

    mrx_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (any_pending),
        .scan_en (scan_en),
        .gclk    (output_clock)
    );

    always @(posedge pending_clock or negedge rst_n) begin
        if (!rst_n) begin
            pending       <= 15'd0;
            pending_group <= 8'd0;
            pending_tti   <= 8'd0;
        end else if (clear) begin
            pending <= 15'd0;
        end else begin
            pending <= (pending & ~(take ? (15'd1 << take_code) : 15'd0)) |
                       (complete ? (15'd1 << word_index) : 15'd0);
            if (complete) begin
                pending_group <= context_group;
                pending_tti   <= context_tti;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (clear) begin
            s1_valid <= 1'b0;
        end else if (take) begin
            s1_valid <= 1'b1;
        end else if (s1_ready) begin
            s1_valid <= 1'b0;
        end
    end

    reg [47:0] take_word;
    integer    take_slot;
    always @(*) begin
        take_word = 48'd0;
        for (take_slot = 0; take_slot < 15; take_slot = take_slot + 1) begin
            take_word = take_word | ({48{take_code == take_slot[3:0]}} & words[48*take_slot +: 48]);
        end
    end

    always @(posedge output_clock) begin
        if (take) begin
            s1_data  <= take_word;
            s1_code  <= take_code + 4'd1;
            s1_group <= pending_group;
            s1_tti   <= pending_tti;
        end
    end

    assign idle = !s1_stage_valid && !s2_stage_valid && !first_pending && !second_pending &&
                  drain_idle && !symbol_busy && !solve_request && (pending == 15'd0) && !s1_valid;

endmodule
