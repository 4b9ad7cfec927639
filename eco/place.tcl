# -----------------------------------------------------------------------------
# place.tcl  netlist patch, placement and global route of the ECO
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]

# Every cell's place before the patch, to find what moved
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
remove_fillers

# =============================================================================
# Netlist patch
# =============================================================================

source $::env(ECO_SCRIPTS)apply_patch.tcl
global_connect
utl::info FLW 986 "ECO patch: [llength $added] cells added, [llength $removed] removed"

# =============================================================================
# Placement
# =============================================================================

# Every old cell is held, so that only the new ones find legal sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(LAYOUT_DIR)padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 987 "placement check: $message"
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] != [$inst getLocation]} {
    lappend moved $name
  }
}
utl::info FLW 988 "ECO placement: [llength $moved] old cells moved"

# =============================================================================
# Global route
# =============================================================================

set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
utl::info FLW 989 "ECO route: [dict size $touched] nets touched, $rerouted of them had wires"

set record [open $::env(ECO_RECORD) w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [join [list added [$inst getName] [[$inst getMaster] getName] $x $y] \t]
}
foreach name $removed {
  puts $record "removed\t$name"
}
foreach name $moved {
  puts $record "moved\t$name"
}
foreach name [lsort [dict keys $touched]] {
  puts $record "touched\t$name"
}
close $record

write_db $::env(ECO_OUTPUT)
