// ---------------------------------------------------------------------------
// mrx_egress.v  soft-symbol output arbitration and skid buffer
// ---------------------------------------------------------------------------

module mrx_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Stream-2 words from the canceller
    input  wire        cancel_valid,
    input  wire        cancel_open,
    input  wire [47:0] cancel_data,
    input  wire [3:0]  cancel_code,
    input  wire [7:0]  cancel_group,
    input  wire [7:0]  cancel_tti,
    output reg         cancel_ready,
    output wire        cancel_ready_next,
    output wire        stream1_waiting,

    // Stream-1 words from the combiner
    input  wire        s1_valid,
    output wire        s1_ready,
    input  wire [47:0] s1_data,
    input  wire [3:0]  s1_code,
    input  wire [7:0]  s1_group,
    input  wire [7:0]  s1_tti,

    // Soft-symbol output
    output reg         so_valid,
    input  wire        so_ready,
    output reg  [47:0] so_data,
    output reg         so_stream,
    output reg  [3:0]  so_code,
    output reg  [7:0]  so_group,
    output reg  [7:0]  so_tti
);

    // -----------------------------------------------------------------------
    // Arbitration
    // -----------------------------------------------------------------------

    // A canceller word always takes the slot, so a stream-1 word only moves
    // in a cycle that the canceller leaves empty. It never moves while a
    // beat is open, so the words of one beat stay together.
    wire [68:0] offered = cancel_valid ? {1'b1, cancel_tti, cancel_code, cancel_group, cancel_data} : {1'b0, s1_tti, s1_code, s1_group, s1_data};
    wire        push    = cancel_ready & (cancel_valid | (s1_valid & ~cancel_open));

    assign s1_ready        = cancel_ready & ~cancel_valid & ~cancel_open;
    assign stream1_waiting = s1_valid;

    // -----------------------------------------------------------------------
    // Skid buffer
    // -----------------------------------------------------------------------

    // The output register and one skid entry make the two entries. The
    // upstream ready comes from a flop, so a word can still arrive in the
    // cycle after so_ready falls and is kept in the skid entry.
    reg        skid_valid;
    reg [68:0] skid_word;

    wire pop         = so_valid & so_ready;
    wire output_load = (pop | ~so_valid) & (skid_valid | push);
    wire skid_load   = push & so_valid & (~pop | skid_valid);
    wire so_valid_d  = skid_valid | push | (so_valid & ~pop);
    wire skid_valid_d = skid_load | (skid_valid & ~pop);

    assign cancel_ready_next = ~(so_valid_d & skid_valid_d);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            so_valid     <= 1'b0;
            skid_valid   <= 1'b0;
            cancel_ready <= 1'b0;
        end else begin
            so_valid     <= so_valid_d;
            skid_valid   <= skid_valid_d;
            cancel_ready <= cancel_ready_next;
        end
    end

    wire output_clk;
    wire skid_clk;

    mrx_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (output_load),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    mrx_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_load),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge output_clk) begin
        {so_stream, so_tti, so_code, so_group, so_data} <= skid_valid ? skid_word : offered;
    end

    always @(posedge skid_clk) begin
        skid_word <= offered;
    end

endmodule
