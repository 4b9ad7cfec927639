// ---------------------------------------------------------------------------
// mrx_solver.v  per-slot weight solve on a float sequencer
// ---------------------------------------------------------------------------

module mrx_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        start,
    input  wire        scale_start,
    input  wire [31:0] r11_current,
    input  wire [31:0] r22_current,
    input  wire [31:0] r21_re_current,
    input  wire [31:0] r21_im_current,
    input  wire [31:0] r11_next,
    input  wire [31:0] r22_next,
    input  wire [31:0] r21_re_next,
    input  wire [31:0] r21_im_next,
    input  wire [32:0] noise_sum,
    input  wire [3:0]  noise_fingers,
    input  wire [42:0] power_1,
    input  wire [42:0] power_2,
    input  wire [11:0] power_count,
    input  wire [4:0]  shift_current,
    input  wire        s2_now,
    input  wire        s2_next,
    input  wire        last_slot,
    input  wire [1:0]  modulation,
    input  wire [15:0] amp1,
    input  wire [15:0] amp2,
    output reg         done,
    output wire        busy,
    output reg  [15:0] m11,
    output reg  [15:0] m12_re,
    output reg  [15:0] m12_im,
    output reg  [5:0]  ms,
    output reg  [4:0]  b2,
    output wire [4:0]  shift_next,
    output reg  [15:0] t21_re,
    output reg  [15:0] t21_im,
    output reg  [15:0] c2,
    output reg  [4:0]  cs
);

    // =======================================================================
    // Encoding
    // =======================================================================

    // A float is {sign, exponent[11:0], mantissa[23:0]}, zero when the
    // mantissa is zero, else mantissa in [2^23, 2^24).
    localparam [3:0] OP_END     = 4'd0;
    localparam [3:0] OP_FROMINT = 4'd1;
    localparam [3:0] OP_MUL     = 4'd2;
    localparam [3:0] OP_ADD     = 4'd3;
    localparam [3:0] OP_SUB     = 4'd4;
    localparam [3:0] OP_DIV     = 4'd5;
    localparam [3:0] OP_SQRT    = 4'd6;
    localparam [3:0] OP_SCALE   = 4'd7;
    localparam [3:0] OP_NEG     = 4'd8;
    localparam [3:0] OP_CMOV    = 4'd9;
    localparam [3:0] OP_SEL     = 4'd10;
    localparam [3:0] OP_CLAMP   = 4'd11;
    localparam [3:0] OP_SETB2   = 4'd12;
    localparam [3:0] OP_EXPACC  = 4'd13;
    localparam [3:0] OP_TOINT   = 4'd14;

    localparam integer REGISTERS = 14;

    localparam [36:0] F_ZERO  = 37'd0;
    localparam [36:0] F_ONE   = {1'b0, 12'd0, 24'h800000};
    localparam [36:0] F_480   = {1'b0, 12'd8, 24'hF00000};
    localparam [36:0] F_64    = {1'b0, 12'd6, 24'h800000};
    localparam [36:0] F_SOFT  = {1'b0, 12'd5, 24'h800000};
    localparam [36:0] F_TWO   = {1'b0, 12'd1, 24'h800000};
    localparam [36:0] F_ADEF  = {1'b0, -12'sd5, 24'h800000};
    localparam [36:0] F_AMIN  = {1'b0, -12'sd14, 24'h800000};

    // 1/sqrt(2), 1/sqrt(10), 1/sqrt(42)
    wire [36:0] f_norm = (modulation == 2'd0) ? {1'b0, -12'sd1, 24'd11863283} :
                         (modulation == 2'd1) ? {1'b0, -12'sd2, 24'd10610843} :
                                                {1'b0, -12'sd3, 24'd10355122};

    // =======================================================================
    // Program
    // =======================================================================

    reg        running;
    reg [7:0]  pc;
    reg [22:0] rom_word;

    always @(*) begin
        case (pc)
            8'd0  : rom_word = {OP_FROMINT, 5'd0 , 5'd0 , 5'd0 , 4'd9 };  // nf = float(nf)
            8'd1  : rom_word = {OP_FROMINT, 5'd1 , 5'd0 , 5'd0 , 4'd8 };  // noise = float(noise)
            8'd2  : rom_word = {OP_MUL,     5'd0 , 5'd18, 5'd0 , 4'd0 };  // den = K480 * nf
            8'd3  : rom_word = {OP_FROMINT, 5'd2 , 5'd0 , 5'd0 , 4'd12};  // cnt = float(cnt)
            8'd4  : rom_word = {OP_DIV,     5'd2 , 5'd19, 5'd2 , 4'd0 };  // ps = K64 / cnt
            8'd5  : rom_word = {OP_FROMINT, 5'd3 , 5'd0 , 5'd0 , 4'd10};  // p0 = float(p0)
            8'd6  : rom_word = {OP_FROMINT, 5'd4 , 5'd0 , 5'd0 , 4'd3 };  // r21i = float(r21ic)
            8'd7  : rom_word = {OP_FROMINT, 5'd5 , 5'd0 , 5'd0 , 4'd0 };  // r11 = float(r11c)
            8'd8  : rom_word = {OP_FROMINT, 5'd6 , 5'd0 , 5'd0 , 4'd2 };  // r21r = float(r21rc)
            8'd9  : rom_word = {OP_MUL,     5'd4 , 5'd4 , 5'd4 , 4'd0 };  // u4 = r21i * r21i
            8'd10 : rom_word = {OP_FROMINT, 5'd7 , 5'd0 , 5'd0 , 4'd11};  // p1 = float(p1)
            8'd11 : rom_word = {OP_MUL,     5'd6 , 5'd6 , 5'd6 , 4'd0 };  // u3 = r21r * r21r
            8'd12 : rom_word = {OP_FROMINT, 5'd8 , 5'd0 , 5'd0 , 4'd1 };  // r22 = float(r22c)
            8'd13 : rom_word = {OP_MUL,     5'd9 , 5'd5 , 5'd5 , 4'd0 };  // a = r11 * r11
            8'd14 : rom_word = {OP_FROMINT, 5'd10, 5'd0 , 5'd0 , 4'd14};  // amp2f = float(amp2)
            8'd15 : rom_word = {OP_ADD,     5'd4 , 5'd6 , 5'd4 , 4'd0 };  // b = u3 + u4
            8'd16 : rom_word = {OP_MUL,     5'd6 , 5'd8 , 5'd8 , 4'd0 };  // d = r22 * r22
            8'd17 : rom_word = {OP_DIV,     5'd0 , 5'd1 , 5'd0 , 4'd0 };  // sg = noise / den
            8'd18 : rom_word = {OP_MUL,     5'd1 , 5'd3 , 5'd2 , 4'd0 };  // mean1 = p0 * ps
            8'd19 : rom_word = {OP_SCALE,   5'd3 , 5'd10, 5'd0 , 4'd4 };  // amp2s = amp2f scaled by m16
            8'd20 : rom_word = {OP_MUL,     5'd2 , 5'd7 , 5'd2 , 4'd0 };  // mean2 = p1 * ps
            8'd21 : rom_word = {OP_FROMINT, 5'd7 , 5'd0 , 5'd0 , 4'd13};  // amp1f = float(amp1)
            8'd22 : rom_word = {OP_MUL,     5'd10, 5'd9 , 5'd6 , 4'd0 };  // u5 = a * d
            8'd23 : rom_word = {OP_SCALE,   5'd1 , 5'd1 , 5'd0 , 4'd0 };  // mean1s = mean1 scaled by sh2
            8'd24 : rom_word = {OP_SCALE,   5'd2 , 5'd2 , 5'd0 , 4'd0 };  // mean2s = mean2 scaled by sh2
            8'd25 : rom_word = {OP_CLAMP,   5'd3 , 5'd3 , 5'd0 , 4'd0 };  // amp2c = clamp(amp2s)
            8'd26 : rom_word = {OP_SCALE,   5'd7 , 5'd7 , 5'd0 , 4'd4 };  // amp1s = amp1f scaled by m16
            8'd27 : rom_word = {OP_CLAMP,   5'd7 , 5'd7 , 5'd0 , 4'd0 };  // amp1c = clamp(amp1s)
            8'd28 : rom_word = {OP_SQRT,    5'd3 , 5'd3 , 5'd0 , 4'd0 };  // A2amp = sqrt(amp2c)
            8'd29 : rom_word = {OP_SEL,     5'd11, 5'd0 , 5'd17, 4'd1 };  // sigma = nf ? sg : ONE
            8'd30 : rom_word = {OP_MUL,     5'd8 , 5'd11, 5'd8 , 4'd0 };  // u8 = sigma * r22
            8'd31 : rom_word = {OP_MUL,     5'd5 , 5'd11, 5'd5 , 4'd0 };  // u7 = sigma * r11
            8'd32 : rom_word = {OP_SUB,     5'd8 , 5'd2 , 5'd8 , 4'd0 };  // e2 = mean2s - u8
            8'd33 : rom_word = {OP_SETB2,   5'd0 , 5'd2 , 5'd0 , 4'd0 };  // b2 from mean2s
            8'd34 : rom_word = {OP_SUB,     5'd1 , 5'd1 , 5'd5 , 4'd0 };  // e1 = mean1s - u7
            8'd35 : rom_word = {OP_MUL,     5'd5 , 5'd4 , 5'd4 , 4'd0 };  // u6 = b * b
            8'd36 : rom_word = {OP_MUL,     5'd6 , 5'd6 , 5'd1 , 4'd0 };  // u9 = d * e1
            8'd37 : rom_word = {OP_SUB,     5'd5 , 5'd10, 5'd5 , 4'd0 };  // det = u5 - u6
            8'd38 : rom_word = {OP_MUL,     5'd10, 5'd4 , 5'd1 , 4'd0 };  // u12 = b * e1
            8'd39 : rom_word = {OP_SQRT,    5'd7 , 5'd7 , 5'd0 , 4'd0 };  // A1amp = sqrt(amp1c)
            8'd40 : rom_word = {OP_MUL,     5'd4 , 5'd4 , 5'd8 , 4'd0 };  // u10 = b * e2
            8'd41 : rom_word = {OP_MUL,     5'd8 , 5'd9 , 5'd8 , 4'd0 };  // u11 = a * e2
            8'd42 : rom_word = {OP_SEL,     5'd9 , 5'd5 , 5'd9 , 4'd0 };  // den1 = s2now ? det : a
            8'd43 : rom_word = {OP_SUB,     5'd4 , 5'd6 , 5'd4 , 4'd0 };  // n1 = u9 - u10
            8'd44 : rom_word = {OP_SUB,     5'd6 , 5'd8 , 5'd10, 4'd0 };  // n2 = u11 - u12
            8'd45 : rom_word = {OP_FROMINT, 5'd8 , 5'd0 , 5'd0 , 4'd14};  // amp2g = float(amp2)
            8'd46 : rom_word = {OP_FROMINT, 5'd10, 5'd0 , 5'd0 , 4'd13};  // amp1g = float(amp1)
            8'd47 : rom_word = {OP_SEL,     5'd1 , 5'd4 , 5'd1 , 4'd0 };  // num1 = s2now ? n1 : e1
            8'd48 : rom_word = {OP_DIV,     5'd1 , 5'd1 , 5'd9 , 4'd0 };  // q1 = num1 / den1
            8'd49 : rom_word = {OP_FROMINT, 5'd4 , 5'd0 , 5'd0 , 4'd5 };  // n22 = float(r22n)
            8'd50 : rom_word = {OP_SCALE,   5'd8 , 5'd8 , 5'd0 , 4'd4 };  // amp2t = amp2g scaled by m16
            8'd51 : rom_word = {OP_CLAMP,   5'd8 , 5'd8 , 5'd0 , 4'd0 };  // amp2d = clamp(amp2t)
            8'd52 : rom_word = {OP_SCALE,   5'd10, 5'd10, 5'd0 , 4'd4 };  // amp1t = amp1g scaled by m16
            8'd53 : rom_word = {OP_CLAMP,   5'd10, 5'd10, 5'd0 , 4'd0 };  // amp1d = clamp(amp1t)
            8'd54 : rom_word = {OP_DIV,     5'd6 , 5'd6 , 5'd5 , 4'd0 };  // q2 = n2 / det
            8'd55 : rom_word = {OP_CLAMP,   5'd13, 5'd1 , 5'd0 , 4'd0 };  // al1 = clamp(q1)
            8'd56 : rom_word = {OP_CMOV,    5'd13, 5'd22, 5'd9 , 4'd1 };  // al1 = ADEF if notposcnt(den1)
            8'd57 : rom_word = {OP_SEL,     5'd9 , 5'd10, 5'd13, 4'd2 };  // al1w = amp1 ? amp1d : al1
            8'd58 : rom_word = {OP_FROMINT, 5'd10, 5'd0 , 5'd0 , 4'd7 };  // n21i = float(r21in)
            8'd59 : rom_word = {OP_SQRT,    5'd1 , 5'd13, 5'd0 , 4'd0 };  // A1own = sqrt(al1)
            8'd60 : rom_word = {OP_CLAMP,   5'd12, 5'd6 , 5'd0 , 4'd0 };  // al2 = clamp(q2)
            8'd61 : rom_word = {OP_CMOV,    5'd12, 5'd22, 5'd5 , 4'd2 };  // al2 = ADEF if notposcnts2(det)
            8'd62 : rom_word = {OP_FROMINT, 5'd5 , 5'd0 , 5'd0 , 4'd6 };  // n21r = float(r21rn)
            8'd63 : rom_word = {OP_SEL,     5'd8 , 5'd8 , 5'd12, 4'd3 };  // al2w = amp2 ? amp2d : al2
            8'd64 : rom_word = {OP_CMOV,    5'd8 , 5'd16, 5'd0 , 4'd3 };  // al2w = ZERO if nots2next
            8'd65 : rom_word = {OP_MUL,     5'd4 , 5'd8 , 5'd4 , 4'd0 };  // u18 = al2w * n22
            8'd66 : rom_word = {OP_FROMINT, 5'd8 , 5'd0 , 5'd0 , 4'd4 };  // n11 = float(r11n)
            8'd67 : rom_word = {OP_MUL,     5'd8 , 5'd9 , 5'd8 , 4'd0 };  // u15 = al1w * n11
            8'd68 : rom_word = {OP_SQRT,    5'd9 , 5'd12, 5'd0 , 4'd0 };  // A2own = sqrt(al2)
            8'd69 : rom_word = {OP_ADD,     5'd4 , 5'd4 , 5'd11, 4'd0 };  // q22 = u18 + sigma
            8'd70 : rom_word = {OP_FROMINT, 5'd2 , 5'd0 , 5'd0 , 4'd5 };  // m22 = float(r22n)
            8'd71 : rom_word = {OP_MUL,     5'd2 , 5'd4 , 5'd2 , 4'd0 };  // p2n = q22 * m22
            8'd72 : rom_word = {OP_CMOV,    5'd4 , 5'd17, 5'd0 , 4'd3 };  // q22 = ONE if nots2next
            8'd73 : rom_word = {OP_SEL,     5'd7 , 5'd7 , 5'd1 , 4'd2 };  // A1 = amp1 ? A1amp : A1own
            8'd74 : rom_word = {OP_ADD,     5'd8 , 5'd8 , 5'd11, 4'd0 };  // q11 = u15 + sigma
            8'd75 : rom_word = {OP_MUL,     5'd1 , 5'd1 , 5'd24, 4'd0 };  // ts0 = A1own * NORM
            8'd76 : rom_word = {OP_MUL,     5'd8 , 5'd8 , 5'd4 , 4'd0 };  // qq = q11 * q22
            8'd77 : rom_word = {OP_MUL,     5'd4 , 5'd4 , 5'd7 , 4'd0 };  // qa = q22 * A1
            8'd78 : rom_word = {OP_SETB2,   5'd0 , 5'd2 , 5'd0 , 4'd1 };  // b2 from p2n if last slot
            8'd79 : rom_word = {OP_FROMINT, 5'd2 , 5'd0 , 5'd0 , 4'd1 };  // o22 = float(r22c)
            8'd80 : rom_word = {OP_MUL,     5'd6 , 5'd12, 5'd2 , 4'd0 };  // o18 = al2 * o22
            8'd81 : rom_word = {OP_SCALE,   5'd1 , 5'd1 , 5'd0 , 4'd2 };  // ts = ts0 scaled by b2m4
            8'd82 : rom_word = {OP_SEL,     5'd3 , 5'd3 , 5'd9 , 4'd3 };  // A2 = amp2 ? A2amp : A2own
            8'd83 : rom_word = {OP_CMOV,    5'd3 , 5'd16, 5'd0 , 4'd3 };  // A2 = ZERO if nots2next
            8'd84 : rom_word = {OP_MUL,     5'd7 , 5'd7 , 5'd3 , 4'd0 };  // a12 = A1 * A2
            8'd85 : rom_word = {OP_ADD,     5'd0 , 5'd6 , 5'd11, 4'd0 };  // q22o = o18 + sigma
            8'd86 : rom_word = {OP_MUL,     5'd9 , 5'd21, 5'd9 , 4'd0 };  // u19 = KTWO * A2own
            8'd87 : rom_word = {OP_MUL,     5'd5 , 5'd7 , 5'd5 , 4'd0 };  // q21r = a12 * n21r
            8'd88 : rom_word = {OP_MUL,     5'd7 , 5'd7 , 5'd10, 4'd0 };  // q21i = a12 * n21i
            8'd89 : rom_word = {OP_FROMINT, 5'd10, 5'd0 , 5'd0 , 4'd2 };  // o21r = float(r21rc)
            8'd90 : rom_word = {OP_MUL,     5'd2 , 5'd5 , 5'd5 , 4'd0 };  // u20 = q21r * q21r
            8'd91 : rom_word = {OP_DIV,     5'd9 , 5'd9 , 5'd0 , 4'd0 };  // c2d = u19 / q22o
            8'd92 : rom_word = {OP_MUL,     5'd6 , 5'd7 , 5'd7 , 4'd0 };  // u21 = q21i * q21i
            8'd93 : rom_word = {OP_MUL,     5'd10, 5'd1 , 5'd10, 4'd0 };  // t21r = ts * o21r
            8'd94 : rom_word = {OP_ADD,     5'd2 , 5'd2 , 5'd6 , 4'd0 };  // u22 = u20 + u21
            8'd95 : rom_word = {OP_FROMINT, 5'd6 , 5'd0 , 5'd0 , 4'd3 };  // o21i = float(r21ic)
            8'd96 : rom_word = {OP_SUB,     5'd2 , 5'd8 , 5'd2 , 4'd0 };  // dq = qq - u22
            8'd97 : rom_word = {OP_MUL,     5'd1 , 5'd1 , 5'd6 , 4'd0 };  // t21i = ts * o21i
            8'd98 : rom_word = {OP_TOINT,   5'd0 , 5'd10, 5'd0 , 4'd3 };  // t21r = fixed(t21r)
            8'd99 : rom_word = {OP_TOINT,   5'd0 , 5'd1 , 5'd0 , 4'd4 };  // t21i = fixed(t21i)
            8'd100: rom_word = {OP_DIV,     5'd1 , 5'd20, 5'd2 , 4'd0 };  // inv0 = KSOFT / dq
            8'd101: rom_word = {OP_SCALE,   5'd6 , 5'd9 , 5'd0 , 4'd3 };  // c2s = c2d scaled by b2
            8'd102: rom_word = {OP_CMOV,    5'd6 , 5'd16, 5'd0 , 4'd0 };  // c2s = ZERO if notpos(q22o)
            8'd103: rom_word = {OP_CMOV,    5'd1 , 5'd16, 5'd2 , 4'd0 };  // inv0 = ZERO if notpos(dq)
            8'd104: rom_word = {OP_SCALE,   5'd0 , 5'd1 , 5'd0 , 4'd1 };  // inv = inv0 scaled by shn
            8'd105: rom_word = {OP_MUL,     5'd1 , 5'd3 , 5'd0 , 4'd0 };  // k12 = A2 * inv
            8'd106: rom_word = {OP_MUL,     5'd0 , 5'd4 , 5'd0 , 4'd0 };  // m11 = qa * inv
            8'd107: rom_word = {OP_MUL,     5'd2 , 5'd5 , 5'd1 , 4'd0 };  // m12r0 = q21r * k12
            8'd108: rom_word = {OP_MUL,     5'd1 , 5'd7 , 5'd1 , 4'd0 };  // m12i = q21i * k12
            8'd109: rom_word = {OP_NEG,     5'd2 , 5'd2 , 5'd0 , 4'd0 };  // m12r = -m12r0
            8'd110: rom_word = {OP_EXPACC,  5'd0 , 5'd0 , 5'd2 , 4'd1 };  // largest exponent of m11, m12r
            8'd111: rom_word = {OP_EXPACC,  5'd0 , 5'd1 , 5'd1 , 4'd0 };  // largest exponent of m12i, m12i
            8'd112: rom_word = {OP_TOINT,   5'd0 , 5'd0 , 5'd0 , 4'd0 };  // m11 = fixed(m11)
            8'd113: rom_word = {OP_TOINT,   5'd0 , 5'd2 , 5'd0 , 4'd1 };  // m12r = fixed(m12r)
            8'd114: rom_word = {OP_TOINT,   5'd0 , 5'd1 , 5'd0 , 4'd2 };  // m12i = fixed(m12i)
            8'd115: rom_word = {OP_TOINT,   5'd0 , 5'd6 , 5'd0 , 4'd5 };  // c2 = fixed(c2s)
            8'd116: rom_word = {OP_END,     5'd0 , 5'd0 , 5'd0 , 4'd0 };  // end

            // Weights and buffer scale of slot 0 after a cut slot. Registers
            // 11, 12 and 13 still hold sigma, al2 and al1 of the last solve,
            // which this program never writes, and it ends without done.
            8'd128: rom_word = {OP_FROMINT, 5'd0 , 5'd0 , 5'd0 , 4'd13};  // amp1f = float(amp1)
            8'd129: rom_word = {OP_FROMINT, 5'd1 , 5'd0 , 5'd0 , 4'd14};  // amp2f = float(amp2)
            8'd130: rom_word = {OP_SCALE,   5'd0 , 5'd0 , 5'd0 , 4'd4 };  // amp1s = amp1f scaled by m16
            8'd131: rom_word = {OP_SCALE,   5'd1 , 5'd1 , 5'd0 , 4'd4 };  // amp2s = amp2f scaled by m16
            8'd132: rom_word = {OP_CLAMP,   5'd0 , 5'd0 , 5'd0 , 4'd0 };  // amp1c = clamp(amp1s)
            8'd133: rom_word = {OP_CLAMP,   5'd1 , 5'd1 , 5'd0 , 4'd0 };  // amp2c = clamp(amp2s)
            8'd134: rom_word = {OP_SEL,     5'd0 , 5'd0 , 5'd13, 4'd2 };  // al1k = amp1 ? amp1c : al1
            8'd135: rom_word = {OP_SEL,     5'd1 , 5'd1 , 5'd12, 4'd3 };  // al2k = amp2 ? amp2c : al2
            8'd136: rom_word = {OP_CMOV,    5'd1 , 5'd16, 5'd0 , 4'd3 };  // al2k = ZERO if nots2next
            8'd137: rom_word = {OP_SQRT,    5'd2 , 5'd0 , 5'd0 , 4'd0 };  // A1 = sqrt(al1k)
            8'd138: rom_word = {OP_FROMINT, 5'd4 , 5'd0 , 5'd0 , 4'd0 };  // k11 = float(r11c)
            8'd139: rom_word = {OP_FROMINT, 5'd5 , 5'd0 , 5'd0 , 4'd1 };  // k22 = float(r22c)
            8'd140: rom_word = {OP_MUL,     5'd8 , 5'd0 , 5'd4 , 4'd0 };  // u15 = al1k * k11
            8'd141: rom_word = {OP_FROMINT, 5'd6 , 5'd0 , 5'd0 , 4'd2 };  // k21r = float(r21rc)
            8'd142: rom_word = {OP_MUL,     5'd9 , 5'd1 , 5'd5 , 4'd0 };  // u18 = al2k * k22
            8'd143: rom_word = {OP_FROMINT, 5'd7 , 5'd0 , 5'd0 , 4'd3 };  // k21i = float(r21ic)
            8'd144: rom_word = {OP_ADD,     5'd0 , 5'd8 , 5'd11, 4'd0 };  // q11 = u15 + sigma
            8'd145: rom_word = {OP_ADD,     5'd8 , 5'd9 , 5'd11, 4'd0 };  // q22 = u18 + sigma
            8'd146: rom_word = {OP_MUL,     5'd9 , 5'd8 , 5'd5 , 4'd0 };  // p2k = q22 * k22
            8'd147: rom_word = {OP_CMOV,    5'd8 , 5'd17, 5'd0 , 4'd3 };  // q22 = ONE if nots2next
            8'd148: rom_word = {OP_SETB2,   5'd0 , 5'd9 , 5'd0 , 4'd2 };  // b2 from p2k
            8'd149: rom_word = {OP_SQRT,    5'd3 , 5'd1 , 5'd0 , 4'd0 };  // A2 = sqrt(al2k)
            8'd150: rom_word = {OP_MUL,     5'd10, 5'd0 , 5'd8 , 4'd0 };  // qq = q11 * q22
            8'd151: rom_word = {OP_MUL,     5'd0 , 5'd8 , 5'd2 , 4'd0 };  // qa = q22 * A1
            8'd152: rom_word = {OP_MUL,     5'd1 , 5'd2 , 5'd3 , 4'd0 };  // a12 = A1 * A2
            8'd153: rom_word = {OP_MUL,     5'd6 , 5'd1 , 5'd6 , 4'd0 };  // q21r = a12 * k21r
            8'd154: rom_word = {OP_MUL,     5'd7 , 5'd1 , 5'd7 , 4'd0 };  // q21i = a12 * k21i
            8'd155: rom_word = {OP_MUL,     5'd4 , 5'd6 , 5'd6 , 4'd0 };  // u20 = q21r * q21r
            8'd156: rom_word = {OP_MUL,     5'd5 , 5'd7 , 5'd7 , 4'd0 };  // u21 = q21i * q21i
            8'd157: rom_word = {OP_ADD,     5'd4 , 5'd4 , 5'd5 , 4'd0 };  // u22 = u20 + u21
            8'd158: rom_word = {OP_SUB,     5'd10, 5'd10, 5'd4 , 4'd0 };  // dq = qq - u22
            8'd159: rom_word = {OP_DIV,     5'd9 , 5'd20, 5'd10, 4'd0 };  // inv0 = KSOFT / dq
            8'd160: rom_word = {OP_CMOV,    5'd9 , 5'd16, 5'd10, 4'd0 };  // inv0 = ZERO if notpos(dq)
            8'd161: rom_word = {OP_SCALE,   5'd9 , 5'd9 , 5'd0 , 4'd5 };  // inv = inv0 scaled by shc
            8'd162: rom_word = {OP_MUL,     5'd3 , 5'd3 , 5'd9 , 4'd0 };  // k12 = A2 * inv
            8'd163: rom_word = {OP_MUL,     5'd0 , 5'd0 , 5'd9 , 4'd0 };  // m11 = qa * inv
            8'd164: rom_word = {OP_MUL,     5'd6 , 5'd6 , 5'd3 , 4'd0 };  // m12r0 = q21r * k12
            8'd165: rom_word = {OP_MUL,     5'd7 , 5'd7 , 5'd3 , 4'd0 };  // m12i = q21i * k12
            8'd166: rom_word = {OP_NEG,     5'd6 , 5'd6 , 5'd0 , 4'd0 };  // m12r = -m12r0
            8'd167: rom_word = {OP_EXPACC,  5'd0 , 5'd0 , 5'd6 , 4'd1 };  // largest exponent of m11, m12r
            8'd168: rom_word = {OP_EXPACC,  5'd0 , 5'd7 , 5'd7 , 4'd0 };  // largest exponent of m12i, m12i
            8'd169: rom_word = {OP_TOINT,   5'd0 , 5'd0 , 5'd0 , 4'd0 };  // m11 = fixed(m11)
            8'd170: rom_word = {OP_TOINT,   5'd0 , 5'd6 , 5'd0 , 4'd1 };  // m12r = fixed(m12r)
            8'd171: rom_word = {OP_TOINT,   5'd0 , 5'd7 , 5'd0 , 4'd2 };  // m12i = fixed(m12i)
            8'd172: rom_word = {OP_END,     5'd0 , 5'd0 , 5'd0 , 4'd0 };  // end
            default: rom_word = {OP_END, 19'd0};
        endcase
    end

    wire [3:0] op          = rom_word[22:19];
    wire [4:0] destination = rom_word[18:14];
    wire [4:0] source_a    = rom_word[13:9];
    wire [4:0] source_b    = rom_word[8:4];
    wire [3:0] aux         = rom_word[3:0];

    // =======================================================================
    // Register file and write-back
    // =======================================================================

    wire [37*REGISTERS-1:0] file;
    reg [REGISTERS-1:0] pending;
    reg                 writeback_valid;
    reg                 writeback_write;
    reg [4:0]           writeback_destination;
    reg [36:0]          writeback_value;

    genvar slot;
    generate
        for (slot = 0; slot < REGISTERS; slot = slot + 1) begin : g_file
            wire gated_clock;

            mrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (writeback_write && (writeback_destination == slot)),
                .scan_en (scan_en),
                .gclk    (gated_clock)
            );

            reg [36:0] stored;

            always @(posedge gated_clock) begin
                stored <= writeback_value;
            end

            assign file[37*slot +: 37] = stored;
        end
    endgenerate

    // Constant operands
    function [36:0] constant;
        input [3:0] index;
        begin
            case (index)
                4'd0:    constant = F_ZERO;
                4'd1:    constant = F_ONE;
                4'd2:    constant = F_480;
                4'd3:    constant = F_64;
                4'd4:    constant = F_SOFT;
                4'd5:    constant = F_TWO;
                4'd6:    constant = F_ADEF;
                4'd7:    constant = F_AMIN;
                default: constant = f_norm;
            endcase
        end
    endfunction

    // Register reads are AND-OR selects, with forwarding from write-back.
    wire forward_a = writeback_write && (writeback_destination == source_a);
    wire forward_b = writeback_write && (writeback_destination == source_b);

    reg [36:0] file_a;
    reg [36:0] file_b;
    integer    read_slot;
    always @(*) begin
        file_a = 37'd0;
        file_b = 37'd0;
        for (read_slot = 0; read_slot < REGISTERS; read_slot = read_slot + 1) begin
            file_a = file_a | ({37{source_a == read_slot[4:0]}} & file[37*read_slot +: 37]);
            file_b = file_b | ({37{source_b == read_slot[4:0]}} & file[37*read_slot +: 37]);
        end
    end

    function ready;
        input [4:0] index;
        integer     slot_index;
        reg         waiting;
        begin
            waiting = 1'b0;
            for (slot_index = 0; slot_index < REGISTERS; slot_index = slot_index + 1) begin
                waiting = waiting | (pending[slot_index] && (index == slot_index[4:0]));
            end
            ready = index[4] || !waiting || (writeback_valid && (writeback_destination == index));
        end
    endfunction

    wire [36:0] value_a = source_a[4] ? constant(source_a[3:0]) : forward_a ? writeback_value : file_a;
    wire [36:0] value_b = source_b[4] ? constant(source_b[3:0]) : forward_b ? writeback_value : file_b;

    // =======================================================================
    // Issue
    // =======================================================================

    wire cond_positive = (value_b[23:0] != 24'd0) && !value_b[36];
    wire count_nonzero = (power_count != 12'd0);

    reg move_taken;
    always @(*) begin
        case (aux[1:0])
            2'd0:    move_taken = !cond_positive;
            2'd1:    move_taken = !(cond_positive && count_nonzero);
            2'd2:    move_taken = !(cond_positive && count_nonzero && s2_now);
            default: move_taken = !s2_next;
        endcase
    end

    wire uses_a = (op != OP_END) && (op != OP_FROMINT);
    wire uses_b = (op == OP_MUL) || (op == OP_ADD) || (op == OP_SUB) || (op == OP_DIV) || (op == OP_SEL) ||
                  (op == OP_EXPACC) || ((op == OP_CMOV) && (aux[1:0] != 2'd3));
    wire writes = (op != OP_END) && (op != OP_SETB2) && (op != OP_EXPACC) && (op != OP_TOINT);

    // Cycle, counted from issue, in which the result enters write-back
    reg [3:0] latency;
    always @(*) begin
        case (op)
            OP_FROMINT: latency = 4'd1;
            OP_MUL:     latency = 4'd3;
            OP_ADD:     latency = 4'd2;
            OP_SUB:     latency = 4'd2;
            OP_DIV:     latency = 4'd14;
            OP_SQRT:    latency = 4'd13;
            default:    latency = 4'd0;
        endcase
    end

    reg [14:0] reserved;
    reg        multiplier_busy;
    reg [3:0]  divider_remaining;
    reg        toint_valid;

    wire unit_free = ((op != OP_MUL) || !multiplier_busy) &&
                     (((op != OP_DIV) && (op != OP_SQRT)) || (divider_remaining == 4'd0));

    wire end_ready = (op != OP_END) || ((reserved == 15'd0) && !toint_valid);

    wire issue = running && unit_free && end_ready &&
                 (!uses_a || ready(source_a)) &&
                 (!uses_b || ready(source_b)) &&
                 (!writes || (ready(destination) && !reserved[latency]));

    wire [14:0] reserve_now = (issue && writes) ? (15'd1 << latency) : 15'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pc      <= 8'd0;
            done    <= 1'b0;
        end else if (clear) begin
            running <= 1'b0;
            pc      <= 8'd0;
            done    <= 1'b0;
        end else begin
            done <= issue && (op == OP_END) && !pc[7];
            if (start) begin
                running <= 1'b1;
                pc      <= 8'd0;
            end else if (scale_start) begin
                running <= 1'b1;
                pc      <= 8'd128;
            end else if (issue) begin
                if (op == OP_END) begin
                    running <= 1'b0;
                end
                pc <= pc + 8'd1;
            end
        end
    end

    assign busy = running;

    // =======================================================================
    // Single-cycle operations
    // =======================================================================

    wire a_zero = (value_a[23:0] == 24'd0);

    wire signed [11:0] a_exponent = value_a[35:24];

    // The cancel terms of the slot take the b2 that its stream-2 symbols
    // were stored with, which the program replaces before it ends.
    reg [4:0] slot_b2;

    always @(posedge clk) begin
        if (start) begin
            slot_b2 <= b2;
        end
    end

    reg [11:0] scale_amount;
    always @(*) begin
        case (aux[2:0])
            3'd0:    scale_amount = {6'd0, shift_current, 1'b0};
            3'd1:    scale_amount = {7'd0, shift_next};
            3'd2:    scale_amount = 12'd4 - {7'd0, slot_b2};
            3'd3:    scale_amount = {7'd0, slot_b2};
            3'd5:    scale_amount = {7'd0, shift_current};
            default: scale_amount = -12'sd16;
        endcase
    end

    wire [11:0] scaled_exponent = value_a[35:24] + scale_amount;

    // Clamp to [2^-14, 1]
    wire below_minimum = a_zero || value_a[36] || (a_exponent < -12'sd14);
    wire above_maximum = (a_exponent > 12'sd0) || ((a_exponent == 12'sd0) && (value_a[23:0] != 24'h800000));

    reg sel_flag;
    always @(*) begin
        case (aux[1:0])
            2'd0:    sel_flag = s2_now;
            2'd1:    sel_flag = (noise_fingers != 4'd0);
            2'd2:    sel_flag = (amp1 != 16'd0);
            default: sel_flag = (amp2 != 16'd0);
        endcase
    end

    reg [36:0] simple_value;
    reg        simple_write;
    always @(*) begin
        simple_value = value_a;
        simple_write = 1'b1;
        case (op)
            OP_SCALE: simple_value = a_zero ? F_ZERO : {value_a[36], scaled_exponent, value_a[23:0]};
            OP_NEG:   simple_value = a_zero ? F_ZERO : {!value_a[36], value_a[35:0]};
            OP_CMOV:  simple_write = move_taken;
            OP_SEL:   simple_value = sel_flag ? value_a : value_b;
            OP_CLAMP: simple_value = below_minimum ? F_AMIN : (above_maximum ? F_ONE : value_a);
            default:  simple_value = value_a;
        endcase
    end

    // =======================================================================
    // Integer conversion
    // =======================================================================

    reg [43:0] integer_source;
    always @(*) begin
        case (aux)
            4'd0:    integer_source = {12'd0, r11_current};
            4'd1:    integer_source = {12'd0, r22_current};
            4'd2:    integer_source = {{12{r21_re_current[31]}}, r21_re_current};
            4'd3:    integer_source = {{12{r21_im_current[31]}}, r21_im_current};
            4'd4:    integer_source = {{12{r11_next[31]}}, r11_next};
            4'd5:    integer_source = {{12{r22_next[31]}}, r22_next};
            4'd6:    integer_source = {{12{r21_re_next[31]}}, r21_re_next};
            4'd7:    integer_source = {{12{r21_im_next[31]}}, r21_im_next};
            4'd8:    integer_source = {11'd0, noise_sum};
            4'd9:    integer_source = {40'd0, noise_fingers};
            4'd10:   integer_source = {1'b0, power_1};
            4'd11:   integer_source = {1'b0, power_2};
            4'd13:   integer_source = {28'd0, amp1};
            4'd14:   integer_source = {28'd0, amp2};
            default: integer_source = {32'd0, power_count};
        endcase
    end

    reg        convert_valid;
    reg        convert_half;
    reg [4:0]  convert_destination;
    reg        convert_sign;
    reg [43:0] convert_magnitude;
    wire       convert_clock;

    mrx_clock_gate u_convert_gate (
        .clk     (clk),
        .enable  (issue && (op == OP_FROMINT)),
        .scan_en (scan_en),
        .gclk    (convert_clock)
    );

    always @(posedge convert_clock) begin
        convert_destination <= destination;
        convert_half        <= (aux[3:2] == 2'd0);
        convert_sign        <= integer_source[43];
        convert_magnitude   <= integer_source[43] ? (44'd0 - integer_source) : integer_source;
    end

    function [5:0] leading_zeros_44;
        input [43:0] value;
        integer      index;
        begin
            leading_zeros_44 = 6'd44;
            for (index = 0; index < 44; index = index + 1) begin
                if (value[index]) begin
                    leading_zeros_44 = 6'd43 - index[5:0];
                end
            end
        end
    endfunction

    function [23:0] top_bits;
        input [43:0] value;
        input [5:0]  amount;
        reg   [43:0] shifted;
        begin
            shifted  = value << amount;
            top_bits = shifted[43:20];
        end
    endfunction

    // The current Gram sums carry one fraction bit.
    wire [5:0]  convert_zeros    = leading_zeros_44(convert_magnitude);
    wire [11:0] convert_exponent = 12'd43 - {6'd0, convert_zeros} - {11'd0, convert_half};
    wire [36:0] convert_value    = (convert_magnitude == 44'd0) ? F_ZERO :
                                   {convert_sign, convert_exponent, top_bits(convert_magnitude, convert_zeros)};

    // =======================================================================
    // Arithmetic units
    // =======================================================================

    wire [36:0] add_result;
    wire [36:0] multiply_result;
    wire [36:0] divide_result;

    mrx_float_add u_add (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (issue && ((op == OP_ADD) || (op == OP_SUB))),
        .subtract  (op == OP_SUB),
        .operand_a (value_a),
        .operand_b (value_b),
        .result    (add_result)
    );

    mrx_float_mul u_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (issue && (op == OP_MUL)),
        .operand_a (value_a),
        .operand_b (value_b),
        .result    (multiply_result)
    );

    mrx_float_divsqrt u_divide (
        .clk       (clk),
        .scan_en   (scan_en),
        .start     (issue && ((op == OP_DIV) || (op == OP_SQRT))),
        .root      (op == OP_SQRT),
        .operand_a (value_a),
        .operand_b (value_b),
        .result    (divide_result)
    );

    // Destinations in flight
    reg [4:0] add_destination_1;
    reg [4:0] add_destination_2;
    reg [4:0] multiply_destination_1;
    reg [4:0] multiply_destination_2;
    reg [4:0] multiply_destination_3;
    reg [4:0] divide_destination;
    reg       add_due_1;
    reg       add_due_2;
    reg       multiply_due_1;
    reg       multiply_due_2;
    reg       multiply_due_3;
    reg       divide_due;

    // An idle sequencer rests at step 0 or after an end, where destination and
    // source_a are both register 0, so write-back loads the same word every
    // cycle once no result is due and the last write has passed. The
    // history covers the three stages of the destination pipes.
    reg [2:0] engine_history;
    wire      engine_busy = running || convert_valid || add_due_2 || multiply_due_3 || divide_due || writeback_write;
    wire      engine_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_history <= 3'b111;
        end else begin
            engine_history <= {engine_history[1:0], engine_busy};
        end
    end

    mrx_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (engine_busy || (engine_history != 3'd0)),
        .scan_en (scan_en),
        .gclk    (engine_clock)
    );

    always @(posedge engine_clock) begin
        add_destination_1      <= destination;
        add_destination_2      <= add_destination_1;
        multiply_destination_1 <= destination;
        multiply_destination_2 <= multiply_destination_1;
        multiply_destination_3 <= multiply_destination_2;
    end

    always @(posedge clk) begin
        if (issue && ((op == OP_DIV) || (op == OP_SQRT))) begin
            divide_destination <= destination;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplier_busy   <= 1'b0;
            divider_remaining <= 4'd0;
            convert_valid     <= 1'b0;
            add_due_1         <= 1'b0;
            add_due_2         <= 1'b0;
            multiply_due_1    <= 1'b0;
            multiply_due_2    <= 1'b0;
            multiply_due_3    <= 1'b0;
            divide_due        <= 1'b0;
            writeback_valid   <= 1'b0;
            writeback_write   <= 1'b0;
        end else begin
            multiplier_busy <= issue && (op == OP_MUL);
            if (issue && (op == OP_DIV)) begin
                divider_remaining <= 4'd13;
            end else if (issue && (op == OP_SQRT)) begin
                divider_remaining <= 4'd12;
            end else if (divider_remaining != 4'd0) begin
                divider_remaining <= divider_remaining - 4'd1;
            end
            convert_valid   <= issue && (op == OP_FROMINT);
            add_due_1       <= issue && ((op == OP_ADD) || (op == OP_SUB));
            add_due_2       <= add_due_1;
            multiply_due_1  <= issue && (op == OP_MUL);
            multiply_due_2  <= multiply_due_1;
            multiply_due_3  <= multiply_due_2;
            divide_due      <= (divider_remaining == 4'd1);
            writeback_valid <= writeback_next_valid;
            writeback_write <= writeback_next_write;
        end
    end

    // Reservations and pending writes
    wire tracking_clock;

    mrx_clock_gate u_tracking_gate (
        .clk     (clk),
        .enable  ((issue && writes) || (reserved != 15'd0) || writeback_valid),
        .scan_en (scan_en),
        .gclk    (tracking_clock)
    );

    always @(posedge tracking_clock or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 15'd0;
            pending  <= {REGISTERS{1'b0}};
        end else begin
            reserved <= (reserved | reserve_now) >> 1;
            pending  <= (pending & ~clear_mask) | set_mask;
        end
    end

    // =======================================================================
    // Write-back selection
    // =======================================================================

    // The reservation vector leaves at most one source per cycle.
    reg        writeback_next_valid;
    reg        writeback_next_write;
    reg [4:0]  writeback_next_destination;
    reg [36:0] writeback_next_value;

    always @(*) begin
        writeback_next_valid       = 1'b1;
        writeback_next_write       = 1'b1;
        writeback_next_destination = destination;
        writeback_next_value       = simple_value;
        if (convert_valid) begin
            writeback_next_destination = convert_destination;
            writeback_next_value       = convert_value;
        end else if (add_due_2) begin
            writeback_next_destination = add_destination_2;
            writeback_next_value       = add_result;
        end else if (multiply_due_3) begin
            writeback_next_destination = multiply_destination_3;
            writeback_next_value       = multiply_result;
        end else if (divide_due) begin
            writeback_next_destination = divide_destination;
            writeback_next_value       = divide_result;
        end else if (issue && writes && (latency == 4'd0)) begin
            writeback_next_write = simple_write;
        end else begin
            writeback_next_valid = 1'b0;
            writeback_next_write = 1'b0;
        end
    end

    always @(posedge engine_clock) begin
        writeback_destination <= writeback_next_destination;
        writeback_value       <= writeback_next_value;
    end

    wire [REGISTERS-1:0] set_mask   = (issue && writes) ? ({{(REGISTERS-1){1'b0}}, 1'b1} << destination[3:0]) : {REGISTERS{1'b0}};
    wire [REGISTERS-1:0] clear_mask = writeback_valid ? ({{(REGISTERS-1){1'b0}}, 1'b1} << writeback_destination[3:0]) : {REGISTERS{1'b0}};

    // =======================================================================
    // Integer results
    // =======================================================================

    // Next slot's normalization shift from the larger diagonal term
    wire [31:0] largest_diagonal = (r11_next > r22_next) ? r11_next : r22_next;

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

    wire [5:0] diagonal_length = bit_length_32(largest_diagonal);
    assign shift_next = (diagonal_length > 6'd15) ? (diagonal_length[4:0] - 5'd15) : 5'd0;

    // Largest exponent of the weights
    reg               exponent_found;
    reg signed [11:0] exponent_largest;

    wire b_zero = (value_b[23:0] == 24'd0);

    // The exponent of a square root is half the operand's, rounded down.
    wire signed [11:0] root_exponent = a_exponent >>> 1;
    wire        [4:0]  level_shift   = aux[1] ? shift_current : shift_next;

    wire signed [11:0] b_exponent = value_b[35:24];

    wire               keep_found   = exponent_found && !aux[0];
    wire signed [11:0] after_a      = a_zero ? exponent_largest :
                                      (!keep_found || (a_exponent > exponent_largest)) ? a_exponent : exponent_largest;
    wire               found_a      = keep_found || !a_zero;
    wire signed [11:0] after_b      = b_zero ? after_a :
                                      (!found_a || (b_exponent > after_a)) ? b_exponent : after_a;

    wire exponent_clock;

    mrx_clock_gate u_exponent_gate (
        .clk     (clk),
        .enable  (clear || (issue && ((op == OP_EXPACC) || (op == OP_SETB2)))),
        .scan_en (scan_en),
        .gclk    (exponent_clock)
    );

    always @(posedge exponent_clock or negedge rst_n) begin
        if (!rst_n) begin
            exponent_found   <= 1'b0;
            exponent_largest <= 12'sd0;
            b2               <= 5'd0;
        end else if (clear) begin
            exponent_found   <= 1'b0;
            exponent_largest <= 12'sd0;
            b2               <= 5'd0;
        end else if (issue && (op == OP_EXPACC)) begin
            exponent_found   <= found_a || !b_zero;
            exponent_largest <= after_b;
        end else if (issue && (op == OP_SETB2) && (!aux[0] || last_slot)) begin
            if (a_zero || value_a[36]) begin
                b2 <= (level_shift > 5'd25) ? 5'd31 : (level_shift + 5'd6);
            end else if (root_exponent < 12'sd6) begin
                b2 <= 5'd0;
            end else if (root_exponent > 12'sd37) begin
                b2 <= 5'd31;
            end else begin
                b2 <= root_exponent[4:0] - 5'd6;
            end
        end
    end

    // Block shift of the weights
    wire signed [12:0] weight_shift = 13'sd14 - {exponent_largest[11], exponent_largest};
    wire [5:0] block_shift = !exponent_found ? 6'd0 :
                             (weight_shift < 13'sd0) ? 6'd0 :
                             (weight_shift > 13'sd63) ? 6'd63 : weight_shift[5:0];

    // Fixed-point conversion, one cycle after issue
    reg [36:0] toint_value;
    reg [2:0]  toint_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toint_valid <= 1'b0;
        end else begin
            toint_valid <= issue && (op == OP_TOINT);
        end
    end

    wire toint_clock;

    mrx_clock_gate u_toint_gate (
        .clk     (clk),
        .enable  (issue && (op == OP_TOINT)),
        .scan_en (scan_en),
        .gclk    (toint_clock)
    );

    always @(posedge toint_clock) begin
        toint_value  <= value_a;
        toint_target <= aux[2:0];
    end

    wire               toint_zero     = (toint_value[23:0] == 24'd0);
    wire signed [12:0] toint_exponent = {toint_value[35], toint_value[35:24]};
    wire signed [12:0] c2_shift_raw   = 13'sd15 - toint_exponent;
    wire [4:0]         c2_shift       = toint_zero ? 5'd0 :
                                        (c2_shift_raw < 13'sd0) ? 5'd0 :
                                        (c2_shift_raw > 13'sd31) ? 5'd31 : c2_shift_raw[4:0];

    wire [5:0] fraction = (toint_target < 3'd3) ? block_shift :
                          (toint_target == 3'd5) ? {1'b0, c2_shift} : 6'd0;

    wire signed [12:0] toint_shift = toint_exponent - 13'sd23 + {7'd0, fraction};
    wire [12:0]        right_shift = 13'd0 - toint_shift;
    wire [23:0]        magnitude   = (right_shift > 13'd23) ? 24'd0 : (toint_value[23:0] >> right_shift[4:0]);
    wire               oversize    = (toint_shift >= 13'sd0);

    wire [15:0] signed_fixed = toint_zero ? 16'd0 :
                               toint_value[36] ? ((oversize || (magnitude > 24'd32768)) ? 16'h8000 : (16'd0 - magnitude[15:0])) :
                                                 ((oversize || (magnitude > 24'd32767)) ? 16'h7FFF : magnitude[15:0]);
    wire [15:0] unsigned_fixed = (toint_zero || toint_value[36]) ? 16'd0 :
                                 (oversize || (magnitude > 24'd65535)) ? 16'hFFFF : magnitude[15:0];

    // Each result has a gate of its own, which keeps the load select out of
    // the path from toint_value.
    wire [5:0] result_load = !toint_valid           ? 6'd0 :
                             (toint_target >= 3'd5) ? 6'b100000 : (6'd1 << toint_target);
    wire [5:0] result_clock;

    genvar result;
    generate
        for (result = 0; result < 6; result = result + 1) begin : g_result
            mrx_clock_gate u_gate (
                .clk     (clk),
                .enable  (clear || result_load[result]),
                .scan_en (scan_en),
                .gclk    (result_clock[result])
            );
        end
    endgenerate

    always @(posedge result_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            m11 <= 16'd0;
            ms  <= 6'd0;
        end else if (clear) begin
            m11 <= 16'd0;
            ms  <= 6'd0;
        end else begin
            m11 <= signed_fixed;
            ms  <= block_shift;
        end
    end

    always @(posedge result_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            m12_re <= 16'd0;
        end else if (clear) begin
            m12_re <= 16'd0;
        end else begin
            m12_re <= signed_fixed;
        end
    end

    always @(posedge result_clock[2] or negedge rst_n) begin
        if (!rst_n) begin
            m12_im <= 16'd0;
        end else if (clear) begin
            m12_im <= 16'd0;
        end else begin
            m12_im <= signed_fixed;
        end
    end

    always @(posedge result_clock[3] or negedge rst_n) begin
        if (!rst_n) begin
            t21_re <= 16'd0;
        end else if (clear) begin
            t21_re <= 16'd0;
        end else begin
            t21_re <= signed_fixed;
        end
    end

    always @(posedge result_clock[4] or negedge rst_n) begin
        if (!rst_n) begin
            t21_im <= 16'd0;
        end else if (clear) begin
            t21_im <= 16'd0;
        end else begin
            t21_im <= signed_fixed;
        end
    end

    always @(posedge result_clock[5] or negedge rst_n) begin
        if (!rst_n) begin
            c2 <= 16'd0;
            cs <= 5'd0;
        end else if (clear) begin
            c2 <= 16'd0;
            cs <= 5'd0;
        end else begin
            c2 <= unsigned_fixed;
            cs <= c2_shift;
        end
    end

endmodule
