# ---------------------------------------------------------------------------
# cumin_mrx_func.sdc  functional mode constraints
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# clk_cfg is clk_core divided by two outside the block with rising edges
# aligned. Both start at time 0, so paths between them are timed as one
# synchronous pair.
create_clock -name clk_core -period  8.680 -waveform {0.000 4.340} [get_ports clk_core]
create_clock -name clk_cfg  -period 17.360 -waveform {0.000 8.680} [get_ports clk_cfg]
create_clock -name clk_bus  -period 10.416 -waveform {0.000 5.208} [get_ports clk_bus]

# clk_bus is asynchronous to both. The only paths to and from its rank are
# the scan chain's, through a lockup latch, and scan_en = 0 cuts them in
# functional operation; shift times them at one common 40 ns clock. Here
# they keep a bound of one clk_core period without the clock latencies.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_bus]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks clk_bus] -to [get_clocks {clk_core clk_cfg}]
# The same scan paths carry no hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_bus]
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks {clk_core clk_cfg}]

set_clock_uncertainty -setup 0.260 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -setup 0.300 [get_clocks clk_bus]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_cfg clk_bus}]

# ===========================================================================
# Mode
# ===========================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit in functional operation.
set_case_analysis 0 [get_ports scan_mode]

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

# despread input, clk_core
set ds_inputs  [get_ports {ds_valid ds_finger* ds_code* ds_rx0_i* ds_rx0_q* ds_rx1_i* ds_rx1_q* ds_slot_first ds_tti_first ds_symbol_last ds_tti* ds_pilot_sign}]
set ds_outputs [get_ports ds_ready]
set_input_delay  {*}$core_clock -max 3.900 $ds_inputs
set_input_delay  {*}$core_clock -min 0.000 $ds_inputs
set_output_delay {*}$core_clock -max 3.900 $ds_outputs
set_output_delay {*}$core_clock -min 0.000 $ds_outputs

# soft-symbol output, clk_core
set so_inputs  [get_ports so_ready]
set so_outputs [get_ports {so_valid so_data* so_stream so_code* so_group* so_tti*}]
set_input_delay  {*}$core_clock -max 3.500 $so_inputs
set_input_delay  {*}$core_clock -min 0.000 $so_inputs
set_output_delay {*}$core_clock -max 3.500 $so_outputs
set_output_delay {*}$core_clock -min 0.000 $so_outputs

# re-encoded bit input, clk_core
set re_inputs  [get_ports {re_valid re_data* re_first re_tti*}]
set re_outputs [get_ports re_ready]
set_input_delay  {*}$core_clock -max 4.300 $re_inputs
set_input_delay  {*}$core_clock -min 0.000 $re_inputs
set_output_delay {*}$core_clock -max 4.300 $re_outputs
set_output_delay {*}$core_clock -min 0.000 $re_outputs

# memory BIST and scan, clk_core, half the period
set test_inputs  [get_ports {mbist_start scan_en scan_mode scan_in*}]
set test_outputs [get_ports {mbist_busy mbist_done mbist_fail scan_out*}]
set_input_delay  {*}$core_clock -max 4.340 $test_inputs
set_input_delay  {*}$core_clock -min 0.000 $test_inputs
set_output_delay {*}$core_clock -max 4.340 $test_outputs
set_output_delay {*}$core_clock -min 0.000 $test_outputs

# AXI4-Lite slave, clk_cfg
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$cfg_clock -max 6.900 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0.000 $axi_inputs
set_output_delay {*}$cfg_clock -max 6.900 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.000 $axi_outputs

# bus feedthrough, clk_bus
set bus_inputs  [get_ports {bus_in_data* bus_in_ctrl*}]
set bus_outputs [get_ports {bus_out_data* bus_out_ctrl*}]
set_input_delay  {*}$bus_clock -max 5.200 $bus_inputs
set_input_delay  {*}$bus_clock -min 0.000 $bus_inputs
set_output_delay {*}$bus_clock -max 5.200 $bus_outputs
set_output_delay {*}$bus_clock -min 0.000 $bus_outputs

# ===========================================================================
# Asynchronous resets
# ===========================================================================

# rst_core_n and rst_cfg_n are asserted asynchronously and released through
# a two-stage synchronizer in their own domain.
set_input_delay {*}$core_clock -max 0.000 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.000 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock  -max 0.000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock  -min 0.000 [get_ports rst_cfg_n]

# The assertion must reach the synchronizers within one clk_core period.
set_max_delay  8.680 -ignore_clock_latency -from [get_ports rst_core_n]
# The assertion must reach the synchronizers within one clk_cfg period.
set_max_delay 17.360 -ignore_clock_latency -from [get_ports rst_cfg_n]
# The synchronizers retime the release, so the ports carry no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ===========================================================================
# Scan ports
# ===========================================================================

# scan_in reaches only the scan data pins and scan_out only carries the last
# flop of each chain, so with scan_en = 0 neither port moves any functional
# value. Shift times both at 10 ns. Here they keep a bound of one clk_core
# period without clock latencies, because their budget of half a period
# would time a falling-edge head register against no time at all.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 8.680 -ignore_clock_latency -to [get_ports scan_out*]
# The same scan ports carry no hold check in functional operation.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
