// ---------------------------------------------------------------------------
// mrx_regs.v  AXI4-Lite registers and next-TTI settings
// ---------------------------------------------------------------------------

module mrx_regs #(
    parameter NUM_FINGERS = 12
) (
    input  wire        clk,
    // Both reset styles are used on purpose, and the unit has no clock gate.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    // AXI4-Lite slave
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    // Events and status from the core
    input  wire        pending_clear,
    input  wire        event_missed,
    input  wire        event_overrun,
    input  wire        event_bist_drop,
    input  wire [15:0] tti_taken,
    input  wire        tti_taken_valid,
    input  wire [15:0] missed_count,
    input  wire [15:0] overrun_count,
    input  wire [15:0] tti_number,
    input  wire [15:0] drop_count,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,

    // Next-TTI settings to the core
    output reg  [14:0] next_codes,
    output reg  [1:0]  next_mod1,
    output reg  [1:0]  next_mod2,
    output reg         next_s2_enable,
    output reg  [1:0]  next_pci,
    output reg  [15:0] next_amp1,
    output reg  [15:0] next_amp2,
    output reg         pending
);

    // =======================================================================
    // Register map
    // =======================================================================

    localparam [7:0] ADDR_ID             = 8'h00;
    localparam [7:0] ADDR_NEXT_CODES     = 8'h04;
    localparam [7:0] ADDR_NEXT_MODE      = 8'h08;
    localparam [7:0] ADDR_COMMIT         = 8'h0C;
    localparam [7:0] ADDR_STATUS         = 8'h10;
    localparam [7:0] ADDR_TTI_TAKEN      = 8'h14;
    localparam [7:0] ADDR_MISSED_COUNT   = 8'h18;
    localparam [7:0] ADDR_OVERRUN_COUNT  = 8'h1C;
    localparam [7:0] ADDR_TTI_NUMBER     = 8'h20;
    localparam [7:0] ADDR_DROP_COUNT     = 8'h24;
    localparam [7:0] ADDR_NEXT_AMPLITUDE = 8'h28;

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [7:0]  FINGER_FIELD = NUM_FINGERS[7:0];
    localparam [31:0] ID_VALUE     = {16'h4D52, 8'h02, FINGER_FIELD};

    // =======================================================================
    // AXI handshakes
    // =======================================================================

    reg        aw_full;
    reg        w_full;
    reg        ar_full;
    reg [7:0]  write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg [7:0]  read_address;

    wire aw_handshake = s_axi_awvalid & s_axi_awready;
    wire w_handshake  = s_axi_wvalid & s_axi_wready;
    wire b_handshake  = s_axi_bvalid & s_axi_bready;
    wire ar_handshake = s_axi_arvalid & s_axi_arready;
    wire r_handshake  = s_axi_rvalid & s_axi_rready;

    // A write is carried out in the cycle after both halves are held, and a
    // read in the cycle after its address is held.
    wire write_now = aw_full & w_full;
    wire read_now  = ar_full;

    wire aw_full_next = (aw_full | aw_handshake) & ~write_now;
    wire w_full_next  = (w_full | w_handshake) & ~write_now;
    wire bvalid_next  = write_now | (s_axi_bvalid & ~b_handshake);
    wire rvalid_next  = read_now | (s_axi_rvalid & ~r_handshake);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_full       <= 1'b0;
            w_full        <= 1'b0;
            ar_full       <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
        end else begin
            aw_full       <= aw_full_next;
            w_full        <= w_full_next;
            ar_full       <= ar_handshake;
            s_axi_awready <= ~aw_full_next & ~bvalid_next;
            s_axi_wready  <= ~w_full_next & ~bvalid_next;
            s_axi_arready <= ~ar_handshake & ~rvalid_next;
            s_axi_bvalid  <= bvalid_next;
            s_axi_rvalid  <= rvalid_next;
        end
    end

    // Held address and data
    always @(posedge clk) begin
        if (aw_handshake)
            write_address <= s_axi_awaddr;
        if (w_handshake) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (ar_handshake)
            read_address <= s_axi_araddr;
    end

    // =======================================================================
    // Write decode
    // =======================================================================

    wire write_codes     = write_now & (write_address == ADDR_NEXT_CODES);
    wire write_mode      = write_now & (write_address == ADDR_NEXT_MODE);
    wire write_amplitude = write_now & (write_address == ADDR_NEXT_AMPLITUDE);
    wire write_commit    = write_now & (write_address == ADDR_COMMIT);
    wire write_status    = write_now & (write_address == ADDR_STATUS);

    // Unaligned addresses are unmapped.
    wire write_mapped = (write_address[1:0] == 2'b00) & (write_address <= ADDR_NEXT_AMPLITUDE);
    wire write_locked = (write_codes | write_mode | write_amplitude) & pending;
    wire write_error  = ~write_mapped | write_locked;

    wire codes_low  = write_codes & ~pending & write_strobe[0];
    wire codes_high = write_codes & ~pending & write_strobe[1];
    wire mode_low   = write_mode & ~pending & write_strobe[0];
    wire mode_high  = write_mode & ~pending & write_strobe[1];
    wire amp1_low   = write_amplitude & ~pending & write_strobe[0];
    wire amp1_high  = write_amplitude & ~pending & write_strobe[1];
    wire amp2_low   = write_amplitude & ~pending & write_strobe[2];
    wire amp2_high  = write_amplitude & ~pending & write_strobe[3];
    wire commit     = write_commit & write_strobe[0] & write_data[0];
    wire clear_low  = write_status & write_strobe[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s_axi_bresp <= RESP_OKAY;
        else if (write_now)
            s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end

    // =======================================================================
    // Settings and sticky flags
    // =======================================================================

    reg missed_flag;
    reg overrun_flag;
    reg bist_drop_flag;

    // These registers are read by clk_core or load values from it, so they
    // take the reset synchronously and a clk_cfg reset never changes them
    // between edges. A clear from the core wins over a commit in the same
    // cycle, because that commit came after the core's copy point.
    always @(posedge clk) begin
        if (!rst_n) begin
            next_codes     <= 15'd0;
            next_mod1      <= 2'd0;
            next_mod2      <= 2'd0;
            next_s2_enable <= 1'b0;
            next_pci       <= 2'd0;
            next_amp1      <= 16'd0;
            next_amp2      <= 16'd0;
            pending        <= 1'b0;
            missed_flag    <= 1'b0;
            overrun_flag   <= 1'b0;
            bist_drop_flag <= 1'b0;
        end else begin
            if (codes_low)
                next_codes[7:0] <= write_data[7:0];
            if (codes_high)
                next_codes[14:8] <= write_data[14:8];
            if (mode_low) begin
                next_mod1 <= write_data[1:0];
                next_mod2 <= write_data[5:4];
            end
            if (mode_high) begin
                next_s2_enable <= write_data[8];
                next_pci       <= write_data[13:12];
            end
            if (amp1_low)
                next_amp1[7:0] <= write_data[7:0];
            if (amp1_high)
                next_amp1[15:8] <= write_data[15:8];
            if (amp2_low)
                next_amp2[7:0] <= write_data[23:16];
            if (amp2_high)
                next_amp2[15:8] <= write_data[31:24];

            if (pending_clear)
                pending <= 1'b0;
            else if (commit)
                pending <= 1'b1;

            missed_flag    <= event_missed | (missed_flag & ~(clear_low & write_data[0]));
            overrun_flag   <= event_overrun | (overrun_flag & ~(clear_low & write_data[1]));
            bist_drop_flag <= event_bist_drop | (bist_drop_flag & ~(clear_low & write_data[5]));
        end
    end

    // =======================================================================
    // Read data
    // =======================================================================

    reg [31:0] read_value;
    reg        read_error;

    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (read_address)
            ADDR_ID:             read_value = ID_VALUE;
            ADDR_NEXT_CODES:     read_value = {17'd0, next_codes};
            ADDR_NEXT_MODE:      read_value = {18'd0, next_pci, 3'd0, next_s2_enable, 2'd0, next_mod2, 2'd0, next_mod1};
            ADDR_COMMIT:         read_value = {31'd0, pending};
            ADDR_STATUS:         read_value = {26'd0, bist_drop_flag, bist_fail, bist_done, bist_busy, overrun_flag, missed_flag};
            ADDR_TTI_TAKEN:      read_value = {15'd0, tti_taken_valid, tti_taken};
            ADDR_MISSED_COUNT:   read_value = {16'd0, missed_count};
            ADDR_OVERRUN_COUNT:  read_value = {16'd0, overrun_count};
            ADDR_TTI_NUMBER:     read_value = {16'd0, tti_number};
            ADDR_DROP_COUNT:     read_value = {16'd0, drop_count};
            ADDR_NEXT_AMPLITUDE: read_value = {next_amp2, next_amp1};
            default:             read_error = 1'b1;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s_axi_rresp <= RESP_OKAY;
        else if (read_now)
            s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end

    // Read data loads core counters, so it is reset synchronously.
    always @(posedge clk) begin
        if (!rst_n)
            s_axi_rdata <= 32'd0;
        else if (read_now)
            s_axi_rdata <= read_value;
    end

endmodule
