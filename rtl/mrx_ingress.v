// ---------------------------------------------------------------------------
// mrx_ingress.v  despread input, counters and per-TTI settings
// ---------------------------------------------------------------------------

module mrx_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ds_valid,
    output reg         ds_ready,
    input  wire [3:0]  ds_finger,
    input  wire [3:0]  ds_code,
    input  wire [9:0]  ds_rx0_i,
    input  wire [9:0]  ds_rx0_q,
    input  wire [9:0]  ds_rx1_i,
    input  wire [9:0]  ds_rx1_q,
    input  wire        ds_slot_first,
    input  wire        ds_tti_first,
    input  wire        ds_symbol_last,
    input  wire [7:0]  ds_tti,
    input  wire        ds_pilot_sign,
    input  wire [14:0] next_codes,
    input  wire [1:0]  next_mod1,
    input  wire [1:0]  next_mod2,
    input  wire        next_s2_enable,
    input  wire [1:0]  next_pci,
    input  wire [15:0] next_amp1,
    input  wire [15:0] next_amp2,
    input  wire        pending,
    output reg         pending_clear,
    output reg         event_missed,
    output reg  [15:0] tti_taken,
    output reg         tti_taken_valid,
    output reg  [15:0] missed_count,
    output wire [15:0] tti_number,
    input  wire        bist_hold,
    input  wire        bist_drop,
    output reg         tti_start,
    output reg         cut_hold,
    output reg         tti_scheduled,
    output reg         tti_s2_enable,
    output wire [15:0] tti_amp2,
    output reg         tti_active,
    output reg         beat_valid,
    output reg         beat_pilot,
    output reg         beat_data,
    output reg  [3:0]  beat_finger,
    output reg  [3:0]  beat_code,
    output reg  [39:0] beat_rx,
    output reg         beat_last,
    output reg  [7:0]  beat_symbol,
    output reg  [1:0]  beat_slot,
    output reg  [7:0]  beat_group,
    output reg  [1:0]  beat_position,
    output reg  [14:0] beat_codes,
    output reg         beat_s2,
    output reg         beat_s2_next,
    output reg  [1:0]  beat_modulation,
    output reg  [1:0]  beat_pci,
    output reg  [7:0]  beat_tti,
    output reg         beat_set,
    output reg         beat_pilot_sign,
    output reg  [15:0] beat_amp1,
    output reg  [15:0] beat_amp2,
    input  wire        combiner_accept,
    input  wire        symbol_busy,
    input  wire        precoder_busy,
    input  wire        chest_idle,
    input  wire        precoder_idle,
    input  wire        combiner_idle,
    output reg         front_idle
);

    // =======================================================================
    // Skid buffer
    // =======================================================================

    // Entry: {pilot_sign, tti, symbol_last, tti_first, slot_first, rx1_q, rx1_i, rx0_q, rx0_i, code, finger}
    reg [59:0] entry_0;
    reg [59:0] entry_1;
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  count;

    wire push = ds_valid && ds_ready;
    wire pop;

    wire [59:0] incoming = {ds_pilot_sign, ds_tti, ds_symbol_last, ds_tti_first, ds_slot_first, ds_rx1_q, ds_rx1_i, ds_rx0_q, ds_rx0_i, ds_code, ds_finger};
    wire        entry_0_clock;
    wire        entry_1_clock;

    mrx_clock_gate u_entry_0_gate (
        .clk     (clk),
        .enable  (push && !write_pointer),
        .scan_en (scan_en),
        .gclk    (entry_0_clock)
    );

    mrx_clock_gate u_entry_1_gate (
        .clk     (clk),
        .enable  (push && write_pointer),
        .scan_en (scan_en),
        .gclk    (entry_1_clock)
    );

    always @(posedge entry_0_clock) begin
        entry_0 <= incoming;
    end

    always @(posedge entry_1_clock) begin
        entry_1 <= incoming;
    end

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ds_ready      <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
        end else begin
            ds_ready      <= !bist_hold && (count_next != 2'd2);
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
            count         <= count_next;
        end
    end

    wire [59:0] head = read_pointer ? entry_1 : entry_0;

    wire [3:0]  head_finger      = head[3:0];
    wire [3:0]  head_code        = head[7:4];
    wire [39:0] head_rx          = head[47:8];
    wire        head_slot_first  = head[48];
    wire        head_tti_first   = head[49];
    wire        head_symbol_last = head[50];
    wire [7:0]  head_tti         = head[58:51];
    wire        head_pilot_sign  = head[59];

    // =======================================================================
    // Counters and settings
    // =======================================================================

    reg        first_tti;
    reg        waiting_tti;
    reg        training;
    reg        advance;
    reg [1:0]  slot;
    reg [7:0]  symbol;
    reg [7:0]  group;
    reg [1:0]  position;
    reg [15:0] tti_count;
    reg        tti_seen;
    reg [7:0]  current_tti;

    reg        current_valid;
    reg [14:0] current_codes;
    reg [1:0]  current_mod1;
    reg        current_s2;
    reg [1:0]  current_pci;
    reg        upcoming_valid;
    reg [14:0] upcoming_codes;
    reg [1:0]  upcoming_mod1;
    reg        upcoming_s2;
    reg [1:0]  upcoming_pci;
    reg [15:0] upcoming_amp1;
    reg [15:0] upcoming_amp2;

    // After a reset or a BIST drop, beats are dropped up to the next slot
    // start, and every slot until the next TTI trains the estimator as the
    // last slot of a TTI.
    wire drop       = waiting_tti && !head_tti_first && !head_slot_first;
    wire train_slot = (waiting_tti || training) && !head_tti_first;

    // Symbol position of the head beat
    reg [1:0] slot_new;
    reg [7:0] symbol_new;
    reg [7:0] group_new;
    reg [1:0] position_new;
    reg       copy_new;

    always @(*) begin
        slot_new     = slot;
        symbol_new   = symbol;
        group_new    = group;
        position_new = position;
        copy_new     = 1'b0;
        if (head_tti_first) begin
            slot_new     = 2'd0;
            symbol_new   = 8'd0;
            group_new    = 8'd0;
            position_new = 2'd0;
            copy_new     = first_tti;
        end else if (head_slot_first) begin
            slot_new   = train_slot ? 2'd2 : slot + 2'd1;
            symbol_new = 8'd0;
            case (slot_new)
                2'd1: begin
                    group_new    = 8'd53;
                    position_new = 2'd1;
                end
                2'd2: begin
                    group_new    = 8'd106;
                    position_new = 2'd2;
                end
                default: begin
                    group_new    = 8'd160;
                    position_new = 2'd0;
                end
            endcase
        end else if (advance) begin
            symbol_new   = symbol + 8'd1;
            group_new    = (position == 2'd2) ? group + 8'd1 : group;
            position_new = (position == 2'd2) ? 2'd0 : position + 2'd1;
            copy_new     = (slot == 2'd2) && (symbol == 8'd158);
        end
    end

    // Settings copied at the copy point, then made current at ds_tti_first
    wire       copied_valid = copy_new ? pending : upcoming_valid;
    wire [14:0] copied_codes = copy_new ? next_codes : upcoming_codes;
    wire [1:0] copied_mod1  = copy_new ? next_mod1 : upcoming_mod1;
    wire       copied_s2    = copy_new ? next_s2_enable : upcoming_s2;
    wire [1:0] copied_pci   = copy_new ? next_pci : upcoming_pci;
    wire [15:0] copied_amp1 = copy_new ? next_amp1 : upcoming_amp1;
    wire [15:0] copied_amp2 = copy_new ? next_amp2 : upcoming_amp2;

    wire        now_valid = head_tti_first ? copied_valid : current_valid;
    wire [14:0] now_codes = head_tti_first ? copied_codes : current_codes;
    wire [1:0]  now_mod1  = head_tti_first ? copied_mod1 : current_mod1;
    wire        now_s2    = head_tti_first ? copied_s2 : current_s2;
    wire [1:0]  now_pci   = head_tti_first ? copied_pci : current_pci;
    wire        later_valid = !head_tti_first && copied_valid;
    wire [7:0]  now_tti   = head_tti_first ? head_tti : current_tti;
    wire        now_set   = head_tti_first ? !tti_count[0] : tti_count[0];

    wire last_slot = (slot_new == 2'd2);

    // =======================================================================
    // Issue
    // =======================================================================

    wire head_pilot = (head_code == 4'd0);
    wire head_known = head_pilot || !now_valid || !now_codes[head_code - 4'd1];

    wire blocked = (head_symbol_last && symbol_busy) ||
                   (head_pilot && (symbol_new == 8'd159) && precoder_busy);

    wire issue = (count != 2'd0) && !drop && combiner_accept && !blocked;

    assign pop = (count != 2'd0) && (drop || issue);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= issue;
        end
    end

    wire beat_clock;

    mrx_clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_pilot      <= head_pilot;
        beat_data       <= !head_known;
        beat_finger     <= head_finger;
        beat_code       <= head_code;
        beat_rx         <= head_rx;
        beat_last       <= head_symbol_last;
        beat_symbol     <= symbol_new;
        beat_slot       <= slot_new;
        beat_group      <= group_new;
        beat_position   <= position_new;
        beat_codes      <= now_valid ? now_codes : 15'd0;
        beat_s2         <= now_valid && now_s2;
        beat_s2_next    <= last_slot ? (later_valid && copied_s2) : (now_valid && now_s2);
        beat_modulation <= now_valid ? (now_mod1[1] ? 2'd2 : now_mod1) : 2'd0;
        beat_pci        <= last_slot ? (later_valid ? copied_pci : 2'd0) : (now_valid ? now_pci : 2'd0);
        beat_tti        <= now_tti;
        beat_set        <= now_set;
        beat_pilot_sign <= head_pilot_sign;
        beat_amp1       <= (last_slot && later_valid) ? copied_amp1 : 16'd0;
        beat_amp2       <= (last_slot && later_valid) ? copied_amp2 : 16'd0;
    end

    // =======================================================================
    // State update
    // =======================================================================

    wire tti_begin = issue && head_tti_first;

    // Gates of registers with an asynchronous reset also open during reset,
    // because the synchronized reset can start low in a two-state simulation
    // and then acts only at clock edges.
    wire state_clock;

    mrx_clock_gate u_state_gate (
        .clk     (clk),
        .enable  (issue || bist_drop || !rst_n),
        .scan_en (scan_en),
        .gclk    (state_clock)
    );

    always @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
            first_tti      <= 1'b1;
            waiting_tti    <= 1'b1;
            training       <= 1'b0;
            tti_active     <= 1'b0;
            advance        <= 1'b0;
            slot           <= 2'd0;
            symbol         <= 8'd0;
            group          <= 8'd0;
            position       <= 2'd0;
            current_valid  <= 1'b0;
            upcoming_valid <= 1'b0;
        end else if (bist_drop) begin
            first_tti      <= 1'b1;
            waiting_tti    <= 1'b1;
            training       <= 1'b0;
            tti_active     <= 1'b0;
            advance        <= 1'b0;
            slot           <= 2'd0;
            symbol         <= 8'd0;
            group          <= 8'd0;
            position       <= 2'd0;
            current_valid  <= 1'b0;
            upcoming_valid <= 1'b0;
        end else begin
            slot     <= slot_new;
            symbol   <= symbol_new;
            group    <= group_new;
            position <= position_new;
            advance  <= head_symbol_last;
            if (head_tti_first) begin
                first_tti      <= 1'b0;
                waiting_tti    <= 1'b0;
                training       <= 1'b0;
                tti_active     <= 1'b1;
                current_valid  <= copied_valid;
                upcoming_valid <= 1'b0;
            end else begin
                if (head_slot_first) begin
                    waiting_tti <= 1'b0;
                    training    <= train_slot;
                end
                if (copy_new) begin
                    first_tti      <= 1'b0;
                    upcoming_valid <= pending;
                end
            end
        end
    end

    wire current_clock;
    wire upcoming_clock;

    mrx_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (tti_begin),
        .scan_en (scan_en),
        .gclk    (current_clock)
    );

    mrx_clock_gate u_upcoming_gate (
        .clk     (clk),
        .enable  (issue && copy_new && !head_tti_first),
        .scan_en (scan_en),
        .gclk    (upcoming_clock)
    );

    always @(posedge current_clock) begin
        current_codes <= copied_codes;
        current_mod1  <= copied_mod1;
        current_s2    <= copied_s2;
        current_pci   <= copied_pci;
        current_tti   <= head_tti;
    end

    always @(posedge upcoming_clock) begin
        upcoming_codes <= next_codes;
        upcoming_mod1  <= next_mod1;
        upcoming_s2    <= next_s2_enable;
        upcoming_pci   <= next_pci;
        upcoming_amp1  <= next_amp1;
        upcoming_amp2  <= next_amp2;
    end

    assign tti_number = tti_seen ? tti_count : 16'd0;

    // After the first copy point the upcoming settings stay those of the
    // TTI in progress up to its own copy point.
    assign tti_amp2 = upcoming_amp2;

    // =======================================================================
    // Events to the registers and the buffer
    // =======================================================================

    // Pulses last two core cycles so that one clk_cfg edge samples them.
    reg clear_tail;
    reg missed_tail;

    wire missed_now = tti_begin && !copied_valid;

    // Registers read in the clk_cfg domain take the core reset at a clock
    // edge, so that a core reset never changes them between clk_cfg edges.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_clear <= 1'b0;
            event_missed  <= 1'b0;
            clear_tail    <= 1'b0;
            missed_tail   <= 1'b0;
        end else begin
            clear_tail    <= tti_begin;
            missed_tail   <= missed_now;
            pending_clear <= tti_begin || (pending_clear && clear_tail);
            event_missed  <= missed_now || (event_missed && missed_tail);
        end
    end

    // The counters' gates also open while the reset is asserted, so the
    // counters still clear at a clock edge.
    wire record_clock;
    wire number_clock;

    mrx_clock_gate u_record_gate (
        .clk     (clk),
        .enable  (!rst_n || tti_begin),
        .scan_en (scan_en),
        .gclk    (record_clock)
    );

    mrx_clock_gate u_number_gate (
        .clk     (clk),
        .enable  (!rst_n || (tti_begin && !bist_drop)),
        .scan_en (scan_en),
        .gclk    (number_clock)
    );

    always @(posedge record_clock) begin
        if (!rst_n) begin
            missed_count    <= 16'd0;
            tti_taken       <= 16'd0;
            tti_taken_valid <= 1'b0;
        end else begin
            if (missed_now && (missed_count != 16'hFFFF)) begin
                missed_count <= missed_count + 16'd1;
            end
            if (tti_begin && copied_valid) begin
                tti_taken       <= tti_count + 16'd1;
                tti_taken_valid <= 1'b1;
            end
        end
    end

    always @(posedge number_clock) begin
        if (!rst_n) begin
            tti_count <= 16'hFFFF;
            tti_seen  <= 1'b0;
        end else begin
            tti_count <= tti_count + 16'd1;
            tti_seen  <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tti_start  <= 1'b0;
            front_idle <= 1'b0;
        end else begin
            tti_start  <= tti_begin;
            front_idle <= (count == 2'd0) && !push && !beat_valid && chest_idle && precoder_idle && combiner_idle;
        end
    end

    // A ds_tti_first beat taken before the last beat of slot 2 has issued
    // cuts the TTI in progress short, and that TTI's set turns FULL only
    // when the beat leaves the buffer. re_ready is held from the transfer to
    // tti_start, where the precoder's hold takes over. The current settings
    // are still the cut TTI's own at the transfer, since they change only
    // when the beat issues.
    wire slot2_closed = (slot == 2'd2) && (symbol == 8'd159) && advance;
    wire cut_start    = push && ds_tti_first && current_valid && current_s2 && !slot2_closed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_hold <= 1'b0;
        end else begin
            cut_hold <= cut_start || (cut_hold && !tti_start && !bist_drop);
        end
    end

    wire tti_clock;

    mrx_clock_gate u_tti_gate (
        .clk     (clk),
        .enable  (tti_begin || !rst_n),
        .scan_en (scan_en),
        .gclk    (tti_clock)
    );

    always @(posedge tti_clock or negedge rst_n) begin
        if (!rst_n) begin
            tti_scheduled <= 1'b0;
            tti_s2_enable <= 1'b0;
        end else begin
            tti_scheduled <= copied_valid;
            tti_s2_enable <= copied_valid && copied_s2;
        end
    end

endmodule
