# ---------------------------------------------------------------------------
# cumin_mrx_shift.sdc  scan shift and capture constraints
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# All three clocks run at the 25 MHz scan rate and in phase, so chains that
# cross domains through lockup latches are timed as synchronous paths.
create_clock -name clk_core -period 40.000 -waveform {0.000 20.000} [get_ports clk_core]
create_clock -name clk_cfg  -period 40.000 -waveform {0.000 20.000} [get_ports clk_cfg]
create_clock -name clk_bus  -period 40.000 -waveform {0.000 20.000} [get_ports clk_bus]

set_clock_uncertainty -setup 0.260 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -setup 0.300 [get_clocks clk_bus]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_cfg clk_bus}]

# ===========================================================================
# Mode
# ===========================================================================

# Test configuration with the reset synchronizers bypassed. scan_en stays
# free, so shift, capture and the scan_en tree are all timed.
set_case_analysis 1 [get_ports scan_mode]

# ===========================================================================
# Environment
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

# Budgets count from the mean clock arrival at the registers once the tree
# is built (::clock_tree_built), so this file is sourced again after CTS.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]
set bus_clock  [at_mean_arrival clk_bus]

# core ports and scan, clk_core
set core_inputs  [get_ports {ds_valid ds_finger* ds_code* ds_rx0_i* ds_rx0_q* ds_rx1_i* ds_rx1_q* ds_slot_first ds_tti_first ds_symbol_last ds_tti* ds_pilot_sign so_ready re_valid re_data* re_first re_tti* mbist_start scan_en scan_mode scan_in*}]
set core_outputs [get_ports {ds_ready so_valid so_data* so_stream so_code* so_group* so_tti* re_ready mbist_busy mbist_done mbist_fail scan_out*}]
set_input_delay  {*}$core_clock -max 10.000 $core_inputs
set_input_delay  {*}$core_clock -min  0.000 $core_inputs
set_output_delay {*}$core_clock -max 10.000 $core_outputs
set_output_delay {*}$core_clock -min  0.000 $core_outputs

# AXI4-Lite slave, clk_cfg
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$cfg_clock -max 10.000 $axi_inputs
set_input_delay  {*}$cfg_clock -min  0.000 $axi_inputs
set_output_delay {*}$cfg_clock -max 10.000 $axi_outputs
set_output_delay {*}$cfg_clock -min  0.000 $axi_outputs

# bus feedthrough, clk_bus
set bus_inputs  [get_ports {bus_in_data* bus_in_ctrl*}]
set bus_outputs [get_ports {bus_out_data* bus_out_ctrl*}]
set_input_delay  {*}$bus_clock -max 10.000 $bus_inputs
set_input_delay  {*}$bus_clock -min  0.000 $bus_inputs
set_output_delay {*}$bus_clock -max 10.000 $bus_outputs
set_output_delay {*}$bus_clock -min  0.000 $bus_outputs

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# With scan_mode high the resets bypass the synchronizers and reach every
# register of their domain directly.
set_input_delay {*}$core_clock -max 10.000 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min  0.000 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock  -max 10.000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock  -min  0.000 [get_ports rst_cfg_n]

# The assertion must reach every register of clk_core within one scan period.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_core_n]
# The assertion must reach every register of clk_cfg within one scan period.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# The reset is asynchronous to the scan clocks, so its ports carry no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
