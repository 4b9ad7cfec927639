// ---------------------------------------------------------------------------
// mrx_float_add.v  solver float adder, truncating
// ---------------------------------------------------------------------------

module mrx_float_add (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        subtract,
    input  wire [36:0] operand_a,
    input  wire [36:0] operand_b,
    output wire [36:0] result
);

    // =======================================================================
    // Operand registers
    // =======================================================================

    reg [36:0] a_q;
    reg [36:0] b_q;
    reg        loaded_q;
    wire       operand_clock;

    mrx_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (operand_clock)
    );

    always @(posedge operand_clock) begin
        a_q <= operand_a;
        b_q <= {operand_b[36] ^ subtract, operand_b[35:0]};
    end

    // Stage 1 depends on the operand registers alone, so it can only change
    // in the cycle after they load. The flag resets high so that stage 1
    // still follows them through reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_q <= 1'b1;
        end else begin
            loaded_q <= start;
        end
    end

    // =======================================================================
    // Stage 1: order, align
    // =======================================================================

    wire               a_zero = (a_q[23:0] == 24'd0);
    wire               b_zero = (b_q[23:0] == 24'd0);
    wire signed [11:0] a_exponent = a_q[35:24];
    wire signed [11:0] b_exponent = b_q[35:24];

    wire a_larger = (a_exponent > b_exponent) || ((a_exponent == b_exponent) && (a_q[23:0] >= b_q[23:0]));

    wire [36:0] larger   = a_larger ? a_q : b_q;
    wire [35:0] smaller  = a_larger ? b_q[35:0] : a_q[35:0];

    wire [12:0] distance = {larger[35], larger[35:24]} - {smaller[35], smaller[35:24]};
    wire [23:0] aligned  = (distance > 13'd23) ? 24'd0 : (smaller[23:0] >> distance[4:0]);

    // One zero operand passes the other through unchanged
    reg        pass_q;
    reg [36:0] pass_value_q;
    reg        same_sign_q;
    reg        sign_q;
    reg [11:0] exponent_q;
    reg [23:0] larger_mantissa_q;
    reg [23:0] aligned_q;
    wire       stage_clock;

    mrx_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (loaded_q),
        .scan_en (scan_en),
        .gclk    (stage_clock)
    );

    always @(posedge stage_clock) begin
        pass_q         <= a_zero || b_zero;
        pass_value_q   <= a_zero ? (b_zero ? 37'd0 : b_q) : a_q;
        same_sign_q    <= (a_q[36] == b_q[36]);
        sign_q         <= larger[36];
        exponent_q     <= larger[35:24];
        larger_mantissa_q <= larger[23:0];
        aligned_q      <= aligned;
    end

    // =======================================================================
    // Stage 2: add or subtract, normalize
    // =======================================================================

    wire [24:0] sum        = {1'b0, larger_mantissa_q} + {1'b0, aligned_q};
    wire [23:0] difference = larger_mantissa_q - aligned_q;

    function [4:0] leading_zeros;
        input [23:0] value;
        integer      index;
        begin
            leading_zeros = 5'd24;
            for (index = 0; index < 24; index = index + 1) begin
                if (value[index]) begin
                    leading_zeros = 5'd23 - index[4:0];
                end
            end
        end
    endfunction

    wire [4:0]  shift      = leading_zeros(difference);
    wire [23:0] normalized = difference << shift;

    reg [36:0] outcome;

    always @(*) begin
        if (pass_q) begin
            outcome = pass_value_q;
        end else if (same_sign_q) begin
            if (sum[24]) begin
                outcome = {sign_q, exponent_q + 12'd1, sum[24:1]};
            end else begin
                outcome = {sign_q, exponent_q, sum[23:0]};
            end
        end else if (difference == 24'd0) begin
            outcome = 37'd0;
        end else begin
            outcome = {sign_q, exponent_q - {7'd0, shift}, normalized};
        end
    end

    assign result = outcome;

endmodule
