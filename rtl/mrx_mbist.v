// ---------------------------------------------------------------------------
// mrx_mbist.v  March C- controller for the buffer macros
// ---------------------------------------------------------------------------

module mrx_mbist (
    input  wire        clk,
    // Both reset styles are used, since the status is read by clk_cfg.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // The unit has no clock gate.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    // Start and status
    input  wire        mbist_start,
    output reg         mbist_busy,
    output reg         mbist_done,
    output reg         mbist_fail,

    // Datapath control
    input  wire        front_idle,
    input  wire        buffer_idle,
    input  wire [1:0]  held_count,
    output reg         bist_hold,
    output reg         bist_drop,

    // Macro BIST ports
    output reg         bist_active,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [8:0]  bist_addr,
    output reg         bist_data,
    input  wire [9:0]  bist_ones,
    input  wire [9:0]  bist_zeros,

    // Drop status
    output reg  [15:0] drop_count,
    output reg         event_bist_drop
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] DRAIN  = 3'd1;
    localparam [2:0] ENTER  = 3'd2;
    localparam [2:0] MARCH  = 3'd3;
    localparam [2:0] LEAVE  = 3'd4;
    localparam [2:0] FINISH = 3'd5;

    // -----------------------------------------------------------------------
    // Start edge
    // -----------------------------------------------------------------------

    // Both stages reset to 1, so an input already high at reset release
    // does not start a run.
    reg start_sample;
    reg start_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_sample <= 1'b1;
            start_last   <= 1'b1;
        end else begin
            start_sample <= mbist_start;
            start_last   <= start_sample;
        end
    end

    wire start = start_sample & ~start_last;

    // -----------------------------------------------------------------------
    // March C- sequence
    // -----------------------------------------------------------------------

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    reg [2:0] state;
    reg [2:0] element;
    reg [8:0] address;
    reg       second_op;
    reg [1:0] wait_count;

    wire       two_ops     = (element != 3'd0) && (element != 3'd5);
    wire       op_read     = (element == 3'd5) || (two_ops && !second_op);
    wire       going_down  = (element == 3'd3) || (element == 3'd4);
    wire       read_ones   = (element == 3'd2) || (element == 3'd4);
    wire       write_ones  = (element == 3'd1) || (element == 3'd3);
    wire       last_addr   = going_down ? (address == 9'd0) : (address == 9'h1ff);
    wire       element_end = last_addr && (!two_ops || second_op);
    wire       march_end   = element_end && (element == 3'd5);
    wire [2:0] next_element = element + 3'd1;
    wire       next_down    = (next_element == 3'd3) || (next_element == 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            element     <= 3'd0;
            address     <= 9'd0;
            second_op   <= 1'b0;
            wait_count  <= 2'd0;
            bist_hold   <= 1'b0;
            bist_drop   <= 1'b0;
            bist_active <= 1'b0;
            bist_en     <= 1'b0;
            bist_men    <= 1'b0;
            bist_wen    <= 1'b0;
            bist_ren    <= 1'b0;
            bist_addr   <= 9'd0;
            bist_data   <= 1'b0;
        end else begin
            bist_drop <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        bist_hold <= 1'b1;
                        state     <= DRAIN;
                    end
                end

                // Memory enables stay low in the cycle before and after
                // each A_BIST_EN change, with one more cycle for margin.
                DRAIN: begin
                    if (front_idle && buffer_idle) begin
                        bist_active <= 1'b1;
                        wait_count  <= 2'd0;
                        state       <= ENTER;
                    end
                end

                ENTER: begin
                    bist_en    <= 1'b1;
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        element   <= 3'd0;
                        address   <= 9'd0;
                        second_op <= 1'b0;
                        state     <= MARCH;
                    end
                end

                MARCH: begin
                    bist_men  <= 1'b1;
                    bist_ren  <= op_read;
                    bist_wen  <= ~op_read;
                    bist_addr <= address;
                    bist_data <= write_ones;

                    if (march_end) begin
                        wait_count <= 2'd0;
                        state      <= LEAVE;
                    end else if (element_end) begin
                        element   <= next_element;
                        address   <= next_down ? 9'h1ff : 9'd0;
                        second_op <= 1'b0;
                    end else if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        address   <= going_down ? address - 9'd1 : address + 9'd1;
                    end
                end

                LEAVE: begin
                    bist_men   <= 1'b0;
                    bist_ren   <= 1'b0;
                    bist_wen   <= 1'b0;
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        bist_en <= 1'b0;
                    end
                    if (wait_count == 2'd3) begin
                        bist_active <= 1'b0;
                        state       <= FINISH;
                    end
                end

                default: begin
                    bist_hold <= 1'b0;
                    bist_drop <= 1'b1;
                    state     <= IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Read check
    // -----------------------------------------------------------------------

    // A read leaves these registers at one edge and is in the capture
    // registers of the macros three edges later.
    reg       read_ones_out;
    reg [2:0] check_valid;
    reg [2:0] check_ones;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ones_out <= 1'b0;
        end else if (state == MARCH) begin
            read_ones_out <= read_ones;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
            check_ones  <= 3'd0;
        end else begin
            check_valid <= {check_valid[1:0], bist_men & bist_ren};
            check_ones  <= {check_ones[1:0], read_ones_out};
        end
    end

    wire mismatch = check_valid[2] & (check_ones[2] ? ~(&bist_ones) : ~(&bist_zeros));

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------

    wire [16:0] drop_sum = {1'b0, drop_count} + {15'd0, held_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            mbist_busy      <= 1'b0;
            mbist_done      <= 1'b0;
            mbist_fail      <= 1'b0;
            drop_count      <= 16'd0;
            event_bist_drop <= 1'b0;
        end else begin
            if (state == IDLE && start) begin
                mbist_busy <= 1'b1;
                mbist_done <= 1'b0;
                mbist_fail <= 1'b0;
            end else if (state == FINISH) begin
                mbist_busy <= 1'b0;
                mbist_done <= 1'b1;
            end

            if (mismatch) begin
                mbist_fail <= 1'b1;
            end

            // The pulse lasts two cycles, so that one clk_cfg edge samples it.
            event_bist_drop <= ((state == FINISH) && (held_count != 2'd0)) || (bist_drop && event_bist_drop);

            if (state == FINISH) begin
                drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
            end
        end
    end

endmodule
