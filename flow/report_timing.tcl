# -----------------------------------------------------------------------------
# report_timing.tcl  slack, skew and latency by clock after CTS
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extracted wires on a detailed route, estimates before it, or a given
# extraction
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
  }
  extracted {
    set spef [file rootname $::env(ODB_FILE)].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
}

# Worst and total negative slack of each clock, with recovery checks at
# reset pins kept apart from data paths
proc slack_table {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst [dict create]
  set total [dict create]
  foreach path $paths {
    set target [$path target_clk]
    if {$target == "NULL" || $target == ""} {
      set clock "no clock"
    } else {
      set clock [get_name $target]
    }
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

slack_table max slow
slack_table min fast

# Clock tree
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_latency -corner $corner
}

report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
