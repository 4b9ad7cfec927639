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

  # A pad beside the cell that drives it, or beside the one that it drives,
  # makes a trunk net of a few microns between two pin stacks, which the
  # router joined once through a Metal3 jog of 0.41 um (run 031). A pad
  # that drives registers therefore goes to the centre of its loads, and
  # one that drives a repeater halfway between its driver and that load.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match clock_pad_* [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
          set box [[$other getInst] getBBox]
          lappend points [list [$iterm isInputSignal] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [regexp {^sg13g2_(buf|inv)_} [[[$other getInst] getMaster] getName]]]
        }
      }
    }
    set driver [lsearch -all -inline -index 0 $points 1]
    set loads [lsearch -all -inline -index 0 $points 0]
    if {[llength $driver] == 1 && [llength $loads] > 0} {
      set lx [expr {[tcl::mathop::+ {*}[lmap p $loads {lindex $p 1}]] / [llength $loads]}]
      set ly [expr {[tcl::mathop::+ {*}[lmap p $loads {lindex $p 2}]] / [llength $loads]}]
      if {[lsearch -index 3 $loads 0] >= 0} {
        $inst setLocation $lx $ly
      } else {
        $inst setLocation [expr {([lindex $driver 0 1] + $lx) / 2}] [expr {([lindex $driver 0 2] + $ly) / 2}]
      }
    }
  }

  # The pads' nets between repeaters are trunk nets by the trunk rule, so
  # they keep to the trunk layers like the others.
  source $::env(LAYOUT_DIR)clock_trunk_nets.tcl
  hold_clock_trunks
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

# Trunk nets among them, made by the clock padding, get their pin stacks
# as on the global routes.
if {[info exists ::clock_trunks]} {
  set ::stack_nets [lmap net $::clock_trunks {expr {[dict exists $nets [$net getName]] ? $net : [continue]}}]
  source $::env(LAYOUT_DIR)trunk_stacks.tcl
}

global_connect
global_route -end_incremental

# =============================================================================
# Routing and fill
# =============================================================================

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# A pad whose net the router still took below Metal4, through a stack
# that a routed neighbour crowds, is taken out again, and its loads go
# back to the driver as a leaf net. The next session times the branch.
if {[info exists ::stack_nets] && [llength $::stack_nets] > 0} {
  set removed {}
  foreach net $::stack_nets {
    if {[$net getWire] == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    set off 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set routed [expr {[$decoder getWireType] != "FIXED"}]
        set point {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set xy [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point != {} && $routed && [$layer getName] ni {Metal4 Metal5}} {
          set length [expr {abs([lindex $xy 0] - [lindex $point 0]) + abs([lindex $xy 1] - [lindex $point 1])}]
          if {$length >= [$layer getWidth]} {
            set off 1
          }
        }
        set point $xy
      }
    }
    if {!$off} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pad [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clock_pad_* [$pad getName]] || [dict exists $before [$pad getName]]} {
        continue
      }
      set out [[$pad findITerm X] getNet]
      set loads [lmap load [$out getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[lsearch -regexp [lmap load $loads {[[$load getInst] getMaster] getName}] {^sg13g2_(buf|inv)_}] >= 0} {
        continue
      }
      lappend removed [list $pad $out $loads $net]
    }
  }
  if {[llength $removed] > 0} {
    global_route -start_incremental
    foreach entry $removed {
      lassign $entry pad out loads net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbWire_destroy [$net getWire]
      if {[$out getWire] != "NULL"} {
        odb::dbWire_destroy [$out getWire]
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  }
  utl::info FLW 967 "[llength $removed] clock pads taken out where their net left the trunk layers"
}

if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_antennas

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_OUTPUT_DEF)
