# -----------------------------------------------------------------------------
# eco_timing.tcl  setup and hold slack of one mode at both corners
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Worst and total negative slack by clock, recovery at reset pins apart
proc slack_table {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst [dict create]
  set total [dict create]
  foreach path $paths {
    set target [$path target_clk]
    set clock [expr {$target == "NULL" || $target == "" ? "no clock" : [get_name $target]}]
    if {[string match */RESET_B [get_full_name [$path pin]]]} {
      set clock "$clock reset"
    }
    set slack [$path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
    }
  }
  puts "\n[expr {$delay == "max" ? "Setup" : "Hold"}] at the $corner corner"
  puts [format "%-16s %10s %10s" clock "WNS (ns)" "TNS (ns)"]
  foreach clock [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    puts [format "%-16s %10.3f %10.3f" $clock [expr {[dict get $worst $clock] * 1e9}] [expr {$tns * 1e9}]]
  }
}

foreach corner {slow fast} {
  slack_table max $corner
  slack_table min $corner
}
puts ""

# Worst paths
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -format end
  }
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
