// ---------------------------------------------------------------------------
// mrx_float_mul.v  solver float multiplier, two passes
// ---------------------------------------------------------------------------

module mrx_float_mul (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [36:0] operand_a,
    input  wire [36:0] operand_b,
    output wire [36:0] result
);

    reg        zero_q;
    reg        sign_q;
    reg [11:0] exponent_q;
    reg [23:0] a_mantissa_q;
    reg [23:0] b_mantissa_q;
    reg [47:0] product_q;
    reg        result_zero_q;
    reg        result_sign_q;
    reg [11:0] result_exponent_q;
    reg        low_pass_q;
    reg        high_pass_q;

    wire operand_clock;
    wire product_clock;
    wire result_clock;

    mrx_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (operand_clock)
    );

    mrx_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (low_pass_q || high_pass_q),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    mrx_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (high_pass_q),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    // Operands
    always @(posedge operand_clock) begin
        zero_q       <= (operand_a[23:0] == 24'd0) || (operand_b[23:0] == 24'd0);
        sign_q       <= operand_a[36] ^ operand_b[36];
        exponent_q   <= operand_a[35:24] + operand_b[35:24];
        a_mantissa_q <= operand_a[23:0];
        b_mantissa_q <= operand_b[23:0];
    end

    // Pass control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_pass_q  <= 1'b0;
            high_pass_q <= 1'b0;
        end else begin
            low_pass_q  <= start;
            high_pass_q <= low_pass_q;
        end
    end

    // Low half of the multiplier first, then the high half on top
    wire [11:0] multiplier_half = high_pass_q ? b_mantissa_q[23:12] : b_mantissa_q[11:0];
    wire [35:0] partial         = a_mantissa_q * multiplier_half;

    always @(posedge product_clock) begin
        if (low_pass_q) begin
            product_q <= {12'd0, partial};
        end else begin
            product_q <= {partial + {12'd0, product_q[35:12]}, product_q[11:0]};
        end
    end

    // The next operation can load its operands during the high pass.
    always @(posedge result_clock) begin
        result_zero_q     <= zero_q;
        result_sign_q     <= sign_q;
        result_exponent_q <= exponent_q;
    end

    // Normalize
    assign result = result_zero_q ? 37'd0 :
                    product_q[47] ? {result_sign_q, result_exponent_q + 12'd1, product_q[47:24]} :
                                    {result_sign_q, result_exponent_q, product_q[46:23]};

endmodule
