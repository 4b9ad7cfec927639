# -----------------------------------------------------------------------------
# route.tcl  antenna repair, trunk pin stacks and global route checks
# -----------------------------------------------------------------------------

# Clock skew on the global routes
# The placement estimate of the tree step missed the routed insertion
# delays by up to 0.15 ns a tap, and the leaves spread over 0.41 ns once
# extracted (run 015). The early branches are padded again on the global
# routes, and the new trunk nets are held to the trunk layers before they
# are routed. The padding moves clock arrivals after the stage's repair,
# which left setup at -0.42 ns for the ECO to mend, so the repair runs
# again.
set ::balance_parasitics -global_routing
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(LAYOUT_DIR)clock_balance.tcl
estimate_parasitics -global_routing
repair_timing_helper
source $::env(LAYOUT_DIR)padding.tcl
detailed_placement
hold_clock_trunks
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_balance.rpt

# Antenna repair
# Diodes are legalized beside their gates, so the padding holds for them too.
# The port nets, held since their buffers went in, would get no diode, so
# they are released here, marked, and the ECO holds them again.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    odb::dbBoolProperty_create $net port_hold 1
    incr port_nets
  }
}
utl::info FLW 964 "$port_nets port nets released for the antenna repair"
source $::env(LAYOUT_DIR)padding.tcl
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Timing on the global route
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# =============================================================================
# Trunk pin stacks
# =============================================================================

set ::stack_nets $::clock_trunks
source $::env(LAYOUT_DIR)trunk_stacks.tcl
