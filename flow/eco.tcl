# -----------------------------------------------------------------------------
# eco.tcl  timing and load repair of one mode on the routed database
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Wire loads of every routed net, extracted from the routed DEF as at
# sign-off and scaled for each corner. The port budgets count from clock
# arrivals with the wires in, and the SDC's port loads only once the
# parasitics are read again after it.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set block [ord::get_db_block]

proc slack_summary {title} {
  puts "\n$title"
  puts [format "  setup slow %8.3f ns   TNS %9.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts [format "  hold  fast %8.3f ns   TNS %9.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  report_check_types -max_capacitance -max_slew -violators
}

slack_summary "Before the ECO, $::env(ECO_MODE)"

# A later round edits only a database that still has a violation. The
# legalization can move a new repair cell far from its place where the rows
# are full, and the slew that this leaves shows only on the extracted wires.
if {[info exists ::env(ECO_ONLY_IF_NEEDED)] && $::env(ECO_ONLY_IF_NEEDED)} {
  if {[sta::max_slew_violation_count] == 0 && [worst_slack -max -corner slow] >= 0 &&
      [worst_slack -min -corner fast] >= 0} {
    utl::info FLW 966 "no slew, setup or hold violation left, database unchanged"
    exit
  }
}

# =============================================================================
# Edits
# =============================================================================

# Every instance as it stands, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The port nets that the global route released for its antenna repair are
# held again, so the repair keeps the port buffers at the pins.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [odb::dbBoolProperty_find $net port_hold] != "NULL"} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 965 "$held port nets held"

remove_fillers
global_route -start_incremental

# Clock branches that the detailed route left early are padded again on the
# extracted wires. Between the global route and the extraction the leaves
# of one gated band branch came 0.19 ns later and those of the pin channels
# 0.05 ns, which took the leaf spread to 0.36 ns (run 031).
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE)} {
  set ::balance_parasitics extracted
  set ::balance_index 900
  source $::env(LAYOUT_DIR)clock_balance.tcl
}

# Loads first, then setup, then hold. Each mode gets a session of its own,
# because a net that is constant in one mode, such as the scan enable tree
# in func, is neither timed nor repaired there.
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# =============================================================================
# Legalization
# =============================================================================

# Cells that the repair left alone are locked, so that only new and resized
# cells move into legal sites.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
source $::env(LAYOUT_DIR)padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router legalizes its diodes with the padding set, so a cell in a
# padding site is a fault here like any other, and every fault stops the
# session.
source $::env(LAYOUT_DIR)placement_check.tcl

# Nets of every new, resized or moved cell lose their wires and are routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 972 "[llength $changed] cells changed, $rerouted nets routed again"

global_connect
global_route -end_incremental

# =============================================================================
# Routing and fill
# =============================================================================

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_antennas

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_OUTPUT_DEF)
