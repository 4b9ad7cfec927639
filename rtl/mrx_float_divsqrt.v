// ---------------------------------------------------------------------------
// mrx_float_divsqrt.v  solver divider and square root, two bits a cycle
// ---------------------------------------------------------------------------

module mrx_float_divsqrt (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        start,
    input  wire        root,
    input  wire [36:0] operand_a,
    input  wire [36:0] operand_b,
    output wire [36:0] result
);

    reg        root_q;
    reg        zero_q;
    reg        sign_q;
    reg [11:0] exponent_q;
    reg [23:0] divisor_q;
    reg [47:0] source_q;
    reg [24:0] remainder_q;
    reg [24:0] quotient_q;

    // =======================================================================
    // Start
    // =======================================================================

    // The quotient takes 26 steps from the remainder mx >> 2, so that the
    // divider needs 13 cycles of two steps. The root takes 24 steps.
    wire [11:0] a_exponent = operand_a[35:24];
    wire [11:0] b_exponent = operand_b[35:24];
    wire [47:0] radicand   = a_exponent[0] ? {operand_a[23:0], 24'd0} : {1'b0, operand_a[23:0], 23'd0};

    wire operand_clock;

    mrx_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (operand_clock)
    );

    always @(posedge operand_clock) begin
        root_q    <= root;
        divisor_q <= operand_b[23:0];
        if (root) begin
            zero_q     <= (operand_a[23:0] == 24'd0) || operand_a[36];
            sign_q     <= 1'b0;
            exponent_q <= {a_exponent[11], a_exponent[11:1]};
        end else begin
            zero_q     <= (operand_a[23:0] == 24'd0) || (operand_b[23:0] == 24'd0);
            sign_q     <= operand_a[36] ^ operand_b[36];
            exponent_q <= a_exponent - b_exponent;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            quotient_q <= 25'd0;
            if (root) begin
                source_q    <= radicand;
                remainder_q <= 25'd0;
            end else begin
                source_q    <= {operand_a[1:0], 46'd0};
                remainder_q <= {3'd0, operand_a[23:2]};
            end
        end else begin
            source_q    <= root_q ? {source_q[43:0], 4'd0} : {source_q[45:0], 2'd0};
            remainder_q <= second_remainder;
            quotient_q  <= {quotient_q[22:0], first_bit, second_bit};
        end
    end

    // =======================================================================
    // Two restoring steps
    // =======================================================================

    wire [26:0] first_candidate   = root_q ? {remainder_q, source_q[47:46]} : {1'b0, remainder_q, source_q[47]};
    wire [26:0] first_subtrahend  = root_q ? {1'b0, quotient_q[23:0], 2'b01} : {3'd0, divisor_q};
    wire        first_bit         = (first_candidate >= first_subtrahend);
    wire [24:0] first_remainder   = first_bit ? (first_candidate[24:0] - first_subtrahend[24:0]) : first_candidate[24:0];
    wire [23:0] first_quotient    = {quotient_q[22:0], first_bit};

    wire [26:0] second_candidate  = root_q ? {first_remainder, source_q[45:44]} : {1'b0, first_remainder, source_q[46]};
    wire [26:0] second_subtrahend = root_q ? {1'b0, first_quotient, 2'b01} : {3'd0, divisor_q};
    wire        second_bit        = (second_candidate >= second_subtrahend);
    wire [24:0] second_remainder  = second_bit ? (second_candidate[24:0] - second_subtrahend[24:0]) : second_candidate[24:0];

    // =======================================================================
    // Result
    // =======================================================================

    wire [36:0] quotient_result = quotient_q[24] ? {sign_q, exponent_q, quotient_q[24:1]} :
                                                   {sign_q, exponent_q - 12'd1, quotient_q[23:0]};

    assign result = zero_q ? 37'd0 :
                    root_q ? {1'b0, exponent_q, quotient_q[23:0]} :
                             quotient_result;

endmodule
