// Cut down from the sign-off folder of the released layout: the clock paths from clk_core
// to the registers u_canceller.stage_code[0]$_DFF_P_ and u_core_reset.first_stage$_DFF_P_,
// the first cell on clk_cfg and on clk_bus,
// with the same instances' rows in power/instances.tsv and report.json's power_mw set to their sum.
module cumin_mrx (clk_bus,
    clk_cfg,
    clk_core);
 input clk_core;
 input clk_cfg;
 input clk_bus;

 sg13g2_buf_2 clk_cfg_delay27779 (.A(clk_cfg),
    .X(clk_cfg_delay26550));
 sg13g2_buf_16 clk_bus_trunk_root_buffer (.X(clk_bus_trunk_root),
    .A(clk_bus));
 sg13g2_buf_16 clk_core_trunk_root_buffer (.X(clk_core_trunk_root),
    .A(clk_core));
 sg13g2_buf_16 clk_core_trunk_spine_2_buffer (.X(clk_core_trunk_spine_2),
    .A(clk_core_trunk_root));
 sg13g2_buf_16 clk_core_trunk_east_7_buffer (.X(clk_core_trunk_east_7),
    .A(clk_core_trunk_spine_2));
 sg13g2_buf_8 clk_core_tap_east_gate_2_buffer (.A(clk_core_trunk_east_7),
    .X(clock_pad_net_24826507));
 sg13g2_buf_8 clock_pad_24827736 (.A(clock_pad_net_24826507),
    .X(clk_core_tap_east_gate_2));
 sg13g2_slgcp_1 \u_canceller.u_stage_gate.u_cell  (.GATE(net8098),
    .SCE(net3240),
    .CLK(clk_core_tap_east_gate_2),
    .GCLK(\u_canceller._00002_ ));
 sg13g2_buf_8 clkbuf_0_u_canceller__00002_ (.A(\u_canceller._00002_ ),
    .X(clknet_0_u_canceller__00002_));
 sg13g2_buf_16 clkbuf_1_0_0_u_canceller__00002_ (.X(clknet_1_0_0_u_canceller__00002_),
    .A(clknet_0_u_canceller__00002_));
 sg13g2_buf_16 clkbuf_2_3_0_u_canceller__00002_ (.X(clknet_2_3_0_u_canceller__00002_),
    .A(clknet_1_0_0_u_canceller__00002_));
 sg13g2_inv_16 clkbuf_3_5__f_u_canceller__00002_ (.A(clknet_2_3_0_u_canceller__00002_),
    .Y(clknet_3_5__f_u_canceller__00002_));
 sg13g2_inv_16 clkbuf_leaf_25_u_canceller__00002_ (.A(clknet_3_5__f_u_canceller__00002_),
    .Y(clknet_leaf_25_u_canceller__00002_));
 sg13g2_sdfrbpq_1 \u_canceller.stage_code[0]$_DFF_P_  (.Q(\u_canceller.stage_code[0] ),
    .CLK(clknet_leaf_25_u_canceller__00002_),
    .RESET_B(net15394),
    .SCD(net30579),
    .D(\u_canceller._04858_ ),
    .SCE(net16806));
 sg13g2_buf_16 clk_core_trunk_channel2_9_buffer (.X(clk_core_trunk_channel2_9),
    .A(clk_core_trunk_spine_2));
 sg13g2_buf_8 clk_core_tap_channel2_sink_1_buffer (.A(clk_core_trunk_channel2_9),
    .X(clock_pad_net_4033077));
 sg13g2_buf_8 clock_pad_4037474 (.A(clock_pad_net_4033077),
    .X(clock_pad_net_17126430));
 sg13g2_buf_8 clock_pad_17127659 (.A(clock_pad_net_17126430),
    .X(clock_pad_net_17026429));
 sg13g2_buf_8 clock_pad_17027658 (.A(clock_pad_net_17026429),
    .X(clock_pad_net_16926428));
 sg13g2_buf_8 clock_pad_16927657 (.A(clock_pad_net_16926428),
    .X(clock_pad_net_16826427));
 sg13g2_buf_8 clock_pad_16827656 (.A(clock_pad_net_16826427),
    .X(clk_core_tap_channel2_sink_1));
 sg13g2_buf_8 clock_pad_27027758 (.A(clk_core_tap_channel2_sink_1),
    .X(clock_pad_net_27026529));
 sg13g2_buf_4 clkbuf_1_4__f_clk_core_tap_channel2_sink_1 (.X(clknet_1_4__f_clk_core_tap_channel2_sink_1),
    .A(clock_pad_net_27026529));
 sg13g2_buf_8 clkbuf_leaf_26_clk_core_tap_channel2_sink_1 (.A(clknet_1_4__f_clk_core_tap_channel2_sink_1),
    .X(clknet_leaf_26_clk_core_tap_channel2_sink_1));
 sg13g2_sdfrbpq_1 \u_core_reset.first_stage$_DFF_P_  (.Q(\u_core_reset.first_stage ),
    .CLK(clknet_leaf_26_clk_core_tap_channel2_sink_1),
    .RESET_B(net15410),
    .SCD(\u_symbuf._00118_ ),
    .D(net34098),
    .SCE(net17930));
endmodule
