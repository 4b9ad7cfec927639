# -----------------------------------------------------------------------------
# clock_report.tcl  insertion delay and skew per clock and tap
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Branch of each clock pin
# =============================================================================

# Walks from a clock pin up the tree to its trunk tap: the tap's name, the
# number of cells between, whether a clock gate lies on the way and how
# many inverters. Pins that reach a trunk node or the port without a tap
# hang on the trunk.
proc branch_of {iterm} {
  set levels 0
  set gated 0
  set inversions 0
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return [list trunk $levels $gated $inversions]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *_tap_*_buffer $name]} {
      return [list [string range $name 0 end-7] $levels $gated $inversions]
    }
    if {[string match *_trunk_* $name]} {
      return [list trunk $levels $gated $inversions]
    }
    if {[string match $::env(CTS_GATE_PATTERN) [[$inst getMaster] getName]]} {
      set gated 1
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    incr levels
    set input "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] != "NULL" && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
        break
      }
    }
    if {$input == "NULL"} {
      return [list unknown $levels $gated $inversions]
    }
    set net [$input getNet]
  }
  return [list unknown $levels $gated $inversions]
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $high $mean [expr {$high - $low}]]
}

proc stats_line {label values} {
  lassign [stats $values] count low high mean spread
  return [format "%-34s %7d %8.3f %8.3f %8.3f %8.3f" $label $count $low $high $mean $spread]
}

# =============================================================================
# Arrivals
# =============================================================================

set header [format "%-34s %7s %8s %8s %8s %8s" group pins min max mean spread]
puts "Clock insertion delay at the $corner corner, in ns, from the active edge at the port"
puts "[expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" ? "extracted: $::env(SPEF_FILE)" : "placement estimate"}]\n"

foreach clock [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  set leaves {}
  set srams {}
  set by_tap [dict create]
  set gated_leaves {}
  set free_leaves {}
  set rows {}
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF"} {
      continue
    }
    set iterm [$block findITerm $name]
    lassign [branch_of $iterm] tap levels gated inversions

    # A falling-edge register sees the rising edge that the falling edge of
    # the port clock makes through an inverter.
    if {$inversions % 2} {
      set arrival [expr {$arrival - $half_period}]
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master == $::env(SRAM_MASTER)} {
      lappend srams $arrival
      dict lappend by_tap "$tap (SRAM)" $arrival
    } else {
      lappend leaves $arrival
      dict lappend by_tap $tap $arrival
      lappend [expr {$gated ? "gated_leaves" : "free_leaves"}] $arrival
    }
    lappend rows [list $arrival $name $tap $levels $gated]
  }
  if {[llength $rows] == 0} {
    continue
  }

  puts "== $clock"
  puts $header
  puts [stats_line "leaf registers" $leaves]
  puts [stats_line "  behind a clock gate" $gated_leaves]
  puts [stats_line "  free" $free_leaves]
  puts [stats_line "SRAM clock pins" $srams]
  puts [stats_line "all" [concat $leaves $srams]]

  puts "\nBy tap, sorted by mean"
  puts $header
  set tap_rows {}
  dict for {tap values} $by_tap {
    lassign [stats $values] count low high mean spread
    lappend tap_rows [list $mean [stats_line $tap $values]]
  }
  foreach row [lsort -real -index 0 $tap_rows] {
    puts [lindex $row 1]
  }

  set rows [lsort -real -index 0 $rows]
  puts "\nEarliest and latest clock pins"
  foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    lassign $row arrival name tap levels gated
    puts [format "%8.3f  %-56s %-34s levels %d%s" $arrival $name $tap $levels [expr {$gated ? " gated" : ""}]]
  }
  puts ""
}
