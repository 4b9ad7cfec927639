// ---------------------------------------------------------------------------
// xprop_tb.sv  no unknown control output after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

    // Clocks: clk_cfg is clk_core divided by two with aligned rising edges
    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;
    reg clk_bus  = 1'b0;

    initial begin
        forever begin
            #4.34 clk_core = ~clk_core;
            if (clk_core) clk_cfg = ~clk_cfg;
        end
    end

    initial begin
        #3.1;
        forever #5.208 clk_bus = ~clk_bus;
    end

    reg rst_core_n = 1'b0;
    reg rst_cfg_n  = 1'b0;

    // Inputs idle at known values, data inputs left unknown
    wire         ds_ready;
    wire         so_valid;
    wire [47:0]  so_data;
    wire         so_stream;
    wire [3:0]   so_code;
    wire [7:0]   so_group;
    wire [7:0]   so_tti;
    wire         re_ready;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire [127:0] bus_out_data;
    wire [15:0]  bus_out_ctrl;
    wire         mbist_busy;
    wire         mbist_done;
    wire         mbist_fail;
    wire [7:0]   scan_out;

    cumin_mrx dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .clk_bus        (clk_bus),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .ds_valid       (1'b0),
        .ds_ready       (ds_ready),
        .ds_finger      (4'bx),
        .ds_code        (4'bx),
        .ds_rx0_i       (10'bx),
        .ds_rx0_q       (10'bx),
        .ds_rx1_i       (10'bx),
        .ds_rx1_q       (10'bx),
        .ds_slot_first  (1'bx),
        .ds_tti_first   (1'bx),
        .ds_symbol_last (1'bx),
        .ds_tti         (8'bx),
        .ds_pilot_sign  (1'bx),
        .so_valid       (so_valid),
        .so_ready       (1'b1),
        .so_data        (so_data),
        .so_stream      (so_stream),
        .so_code        (so_code),
        .so_group       (so_group),
        .so_tti         (so_tti),
        .re_valid       (1'b0),
        .re_ready       (re_ready),
        .re_data        (32'bx),
        .re_first       (1'bx),
        .re_tti         (8'bx),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (8'bx),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (32'bx),
        .s_axi_wstrb    (4'bx),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (8'bx),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b1),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .bus_in_data    (128'bx),
        .bus_in_ctrl    (16'bx),
        .bus_out_data   (bus_out_data),
        .bus_out_ctrl   (bus_out_ctrl),
        .mbist_start    (1'b0),
        .mbist_busy     (mbist_busy),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'bx),
        .scan_out       (scan_out)
    );

    // Control outputs: handshakes, valids and status
    wire [11:0] control = {ds_ready, so_valid, re_ready, s_axi_awready, s_axi_wready,
                           s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                           mbist_busy, mbist_done, mbist_fail, 1'b0};

    integer cycle;
    integer unknown_cycles = 0;

    initial begin
        // A run with +no_reset never asserts either reset, which must leave
        // unknown outputs and fail.
        if ($test$plusargs("no_reset")) begin
            rst_core_n = 1'b1;
            rst_cfg_n  = 1'b1;
        end else begin
            repeat (8) @(posedge clk_core);
            #1 rst_core_n = 1'b1;
            rst_cfg_n = 1'b1;
        end

        // The synchronizers release within three edges of each clock
        repeat (8) @(posedge clk_core);

        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk_core);
            if ($isunknown(control)) begin
                if (unknown_cycles == 0) begin
                    $display("XPROP FAIL cycle %0d after reset: control outputs %b", cycle, control);
                end
                unknown_cycles = unknown_cycles + 1;
            end
        end

        if (unknown_cycles != 0) begin
            $error("XPROP FAIL %0d cycles with an unknown control output", unknown_cycles);
        end else begin
            $display("XPROP PASS 200 cycles, no unknown control output");
        end
        $finish;
    end

endmodule
