// ---------------------------------------------------------------------------
// mrx_chest.v  per-finger pilot correlation and noise
// ---------------------------------------------------------------------------

module mrx_chest #(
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
    input  wire [39:0]  beat_rx,
    input  wire         beat_pilot_sign,
    output wire [143:0] pilot_sum,
    output reg          noise_valid,
    output wire [28:0]  noise_value,
    output wire         idle
);

    // =======================================================================
    // Pilot of the estimation window
    // =======================================================================

    // beat_rx holds {rx1_q, rx1_i, rx0_q, rx0_i}.
    wire update = beat_valid && beat_pilot && !beat_symbol[7];
    wire first  = (beat_symbol[6:0] == 7'd0);

    wire signed [9:0] rx0_i = beat_rx[9:0];
    wire signed [9:0] rx0_q = beat_rx[19:10];
    wire signed [9:0] rx1_i = beat_rx[29:20];
    wire signed [9:0] rx1_q = beat_rx[39:30];

    // Derotation by (1 - j)
    wire signed [17:0] rotated0_re = {{8{rx0_i[9]}}, rx0_i} + {{8{rx0_q[9]}}, rx0_q};
    wire signed [17:0] rotated0_im = {{8{rx0_q[9]}}, rx0_q} - {{8{rx0_i[9]}}, rx0_i};
    wire signed [17:0] rotated1_re = {{8{rx1_i[9]}}, rx1_i} + {{8{rx1_q[9]}}, rx1_q};
    wire signed [17:0] rotated1_im = {{8{rx1_q[9]}}, rx1_q} - {{8{rx1_i[9]}}, rx1_i};

    // =======================================================================
    // Finger state
    // =======================================================================

    wire [144*NUM_FINGERS-1:0] sums;
    wire [47*NUM_FINGERS-1:0]  previous;
    wire [29*NUM_FINGERS-1:0]  noises;
    reg  [NUM_FINGERS-1:0]     previous_valid;

    // A finger with no pilot since reset or the last clear reads as zero sums.
    wire [NUM_FINGERS-1:0] beat_select;
    wire                   known = |(previous_valid & beat_select);

    wire [NUM_FINGERS-1:0] noise_select;
    reg  [143:0]           old_sum;
    reg  [46:0]            old_previous;
    reg  [28:0]            old_noise;

    // Finger reads as AND-OR selects
    integer read_finger;
    always @(*) begin
        old_sum      = 144'd0;
        old_previous = 47'd0;
        old_noise    = 29'd0;
        for (read_finger = 0; read_finger < NUM_FINGERS; read_finger = read_finger + 1) begin
            old_sum      = old_sum      | ({144{beat_select[read_finger] && previous_valid[read_finger]}} & sums[144*read_finger +: 144]);
            old_previous = old_previous | ({47{beat_select[read_finger]}} & previous[47*read_finger +: 47]);
            old_noise    = old_noise    | ({29{noise_select[read_finger]}} & noises[29*read_finger +: 29]);
        end
    end

    // Sum layout per antenna r at [72r +: 72]: pattern 1 im, re, pattern 0 im, re
    function [17:0] accumulate;
        input [17:0] old_value;
        input [17:0] term;
        input        restart;
        begin
            accumulate = (restart ? 18'd0 : old_value) + term;
        end
    endfunction

    // Antenna-2 pilot with its sign
    wire [17:0] signed0_re = beat_pilot_sign ? (18'd0 - rotated0_re) : rotated0_re;
    wire [17:0] signed0_im = beat_pilot_sign ? (18'd0 - rotated0_im) : rotated0_im;
    wire [17:0] signed1_re = beat_pilot_sign ? (18'd0 - rotated1_re) : rotated1_re;
    wire [17:0] signed1_im = beat_pilot_sign ? (18'd0 - rotated1_im) : rotated1_im;

    wire [143:0] new_sum = {accumulate(old_sum[143:126], signed1_im,  first),
                            accumulate(old_sum[125:108], signed1_re,  first),
                            accumulate(old_sum[107:90],  rotated1_im, first),
                            accumulate(old_sum[89:72],   rotated1_re, first),
                            accumulate(old_sum[71:54],   signed0_im,  first),
                            accumulate(old_sum[53:36],   signed0_re,  first),
                            accumulate(old_sum[35:18],   rotated0_im, first),
                            accumulate(old_sum[17:0],    rotated0_re, first)};

    // =======================================================================
    // Noise pipeline
    // =======================================================================

    // Stage 1 takes the differences, stages 2 and 3 square one antenna each
    // with the same two squarers, stage 4 writes the finger's sum.
    reg        noise_valid_1;
    reg        noise_valid_2;
    reg        noise_valid_3;
    reg        noise_add_1;
    reg        noise_add_2;
    reg        noise_add_3;
    reg        noise_restart_1;
    reg        noise_restart_2;
    reg        noise_restart_3;
    reg        noise_report_1;
    reg        noise_report_2;
    reg        noise_report_3;
    reg [3:0]  noise_finger_1;
    reg [3:0]  noise_finger_2;
    reg [3:0]  noise_finger_3;
    reg [43:0] difference;
    reg [21:0] partial_term;
    reg [22:0] term;

    wire [6:0] previous_symbol = old_previous[46:40];
    wire       consecutive     = known && (previous_symbol == beat_symbol[6:0] - 7'd1);
    wire       add_term        = !first && (beat_symbol[3:0] != 4'd0) && consecutive;
    wire       report          = beat_valid && beat_pilot && (beat_symbol == 8'd159);

    function [10:0] delta;
        input [9:0] now;
        input [9:0] earlier;
        begin
            delta = {now[9], now} - {earlier[9], earlier};
        end
    endfunction

    wire difference_clock;

    mrx_clock_gate u_difference_gate (
        .clk     (clk),
        .enable  (update),
        .scan_en (scan_en),
        .gclk    (difference_clock)
    );

    always @(posedge difference_clock) begin
        difference <= {delta(beat_rx[39:30], old_previous[39:30]),
                       delta(beat_rx[29:20], old_previous[29:20]),
                       delta(beat_rx[19:10], old_previous[19:10]),
                       delta(beat_rx[9:0],   old_previous[9:0])};
    end

    wire signed [10:0] square_in_re = noise_valid_1 ? difference[10:0]  : difference[32:22];
    wire signed [10:0] square_in_im = noise_valid_1 ? difference[21:11] : difference[43:33];
    wire signed [21:0] square_re    = square_in_re * square_in_re;
    wire signed [21:0] square_im    = square_in_im * square_in_im;
    wire [21:0]        square_sum   = square_re + square_im;

    wire partial_clock;
    wire term_clock;

    mrx_clock_gate u_partial_gate (
        .clk     (clk),
        .enable  (noise_valid_1),
        .scan_en (scan_en),
        .gclk    (partial_clock)
    );

    mrx_clock_gate u_term_gate (
        .clk     (clk),
        .enable  (noise_valid_2),
        .scan_en (scan_en),
        .gclk    (term_clock)
    );

    always @(posedge partial_clock) begin
        partial_term <= square_sum;
    end

    always @(posedge term_clock) begin
        term <= {1'b0, partial_term} + {1'b0, square_sum};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_valid_1 <= 1'b0;
            noise_valid_2 <= 1'b0;
            noise_valid_3 <= 1'b0;
            noise_valid   <= 1'b0;
        end else if (clear) begin
            noise_valid_1 <= 1'b0;
            noise_valid_2 <= 1'b0;
            noise_valid_3 <= 1'b0;
            noise_valid   <= 1'b0;
        end else begin
            noise_valid_1 <= update || report;
            noise_valid_2 <= noise_valid_1;
            noise_valid_3 <= noise_valid_2;
            noise_valid   <= noise_valid_3 && noise_report_3;
        end
    end

    always @(posedge clk) begin
        noise_add_1     <= add_term && !report;
        noise_add_2     <= noise_add_1;
        noise_add_3     <= noise_add_2;
        noise_restart_1 <= first || !known;
        noise_restart_2 <= noise_restart_1;
        noise_restart_3 <= noise_restart_2;
        noise_report_1  <= report;
        noise_report_2  <= noise_report_1;
        noise_report_3  <= noise_report_2;
        noise_finger_1  <= beat_finger;
        noise_finger_2  <= noise_finger_1;
        noise_finger_3  <= noise_finger_2;
    end

    wire        noise_write = noise_valid_3 && !noise_report_3;
    wire [28:0] new_noise   = (noise_restart_3 ? 29'd0 : old_noise) + (noise_add_3 ? {6'd0, term} : 29'd0);

    // The estimator reports a finger's noise sum at its pilot of symbol 159.
    assign noise_value = noise_restart_3 ? 29'd0 : old_noise;

    // =======================================================================
    // Banks
    // =======================================================================

    genvar finger;
    generate
        for (finger = 0; finger < NUM_FINGERS; finger = finger + 1) begin : g_finger
            wire       pilot_clock;
            wire       noise_clock;
            reg [143:0] sum;
            reg [46:0]  last_pilot;
            reg [28:0]  noise;

            mrx_clock_gate u_pilot_gate (
                .clk     (clk),
                .enable  (update && (beat_finger == finger)),
                .scan_en (scan_en),
                .gclk    (pilot_clock)
            );

            mrx_clock_gate u_noise_gate (
                .clk     (clk),
                .enable  (noise_write && (noise_finger_3 == finger)),
                .scan_en (scan_en),
                .gclk    (noise_clock)
            );

            always @(posedge pilot_clock) begin
                sum        <= new_sum;
                last_pilot <= {beat_symbol[6:0], beat_rx};
            end

            always @(posedge noise_clock) begin
                noise <= new_noise;
            end

            assign beat_select[finger]       = (beat_finger == finger);
            assign noise_select[finger]      = (noise_finger_3 == finger);
            assign sums[144*finger +: 144]  = sum;
            assign previous[47*finger +: 47] = last_pilot;
            assign noises[29*finger +: 29]  = noise;
        end
    endgenerate

    // The gate also opens during reset, because the synchronized reset can
    // start low in a two-state simulation and then acts only at clock edges.
    wire known_clock;

    mrx_clock_gate u_known_gate (
        .clk     (clk),
        .enable  (clear || update || !rst_n),
        .scan_en (scan_en),
        .gclk    (known_clock)
    );

    always @(posedge known_clock or negedge rst_n) begin
        if (!rst_n) begin
            previous_valid <= {NUM_FINGERS{1'b0}};
        end else if (clear) begin
            previous_valid <= {NUM_FINGERS{1'b0}};
        end else begin
            previous_valid <= previous_valid | beat_select;
        end
    end

    assign pilot_sum = old_sum;
    assign idle      = !noise_valid_1 && !noise_valid_2 && !noise_valid_3;

endmodule
