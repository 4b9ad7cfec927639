# -----------------------------------------------------------------------------
# clock_trunk.tcl  designed clock trunks and their taps
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round($::env(ROW_HEIGHT) * $dbu)}]

# =============================================================================
# Regions of the floorplan
# =============================================================================

# The regions are read back from the placed SRAMs, so they follow the
# floorplan script without a second copy of its sizes.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macro_boxes] == 0} {
  utl::error FLW 970 "no $::env(SRAM_MASTER) found for the trunk regions"
}
set block_llx [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set block_urx [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set block_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set west_column [lsearch -all -inline -index 0 -integer $macro_boxes $block_llx]
set gap_llx [lindex $west_column 0 2]
set gap_urx $block_urx
foreach box $macro_boxes {
  if {[lindex $box 0] > $gap_llx} {
    set gap_urx [expr {min($gap_urx, [lindex $box 0])}]
  }
}
set gap_x [expr {($gap_llx + $gap_urx) / 2}]
set band_bottom [expr {$block_top + $halo}]

# Pin channels are the spaces between macro rows that are wider than two halos.
set channels {}
set rows [lsort -integer -index 1 $west_column]
for {set i 1} {$i < [llength $rows]} {incr i} {
  set lower [lindex $rows [expr {$i - 1}] 3]
  set upper [lindex $rows $i 1]
  if {$upper - $lower > 2 * $halo} {
    lappend channels [list $block_llx $lower $block_urx $upper]
  }
}

set regions [dict create \
  band [list [$core xMin] $band_bottom [$core xMax] [$core yMax]] \
  west [list [$core xMin] [$core yMin] [expr {$block_llx - $halo}] $band_bottom] \
  east [list [expr {$block_urx + $halo}] [$core yMin] [$core xMax] $band_bottom]]
set channel_index 0
foreach box $channels {
  dict set regions channel[incr channel_index] $box
}

proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}

# =============================================================================
# Sink clusters
# =============================================================================

# k-means on the sink locations, started from sinks spread evenly along
# the longer side of their spread
proc cluster_sinks {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    lappend centers [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} {
        continue
      }
      set cx [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]
      if {[list $cx $cy] != [lindex $centers $k]} {
        set moved 1
      }
      lset centers $k [list $cx $cy]
    }
    if {!$moved} {
      break
    }
  }
  set clusters {}
  for {set k 0} {$k < $count} {incr k} {
    if {[llength [lindex $members $k]] > 0} {
      lappend clusters [list [lindex $centers $k] [lindex $members $k]]
    }
  }
  return $clusters
}

proc tap_count {points sinks_per_tap spacing} {
  set spacing [expr {$spacing * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {max(1, int(ceil([llength $points] / double($sinks_per_tap))),
                    int(ceil($span / double($spacing))))}]
}

# =============================================================================
# Trunk cells
# =============================================================================

set ::trunk_cells {}
set ::trunk_nets {}
set ::tap_nets {}

# The buffer and its output net differ in name, since a Verilog netlist
# can't hold a cell and a wire of one name.
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Taps of one clock: each cluster gets a tap at its centre, and its sinks
# move from the port net to the tap net. With a hard limit, clusters are
# added until none is larger than sinks_per_tap.
proc build_taps {clock region points parent sinks_per_tap spacing {hard 0}} {
  set count [tap_count $points $sinks_per_tap $spacing]
  set clusters [cluster_sinks $points $count]
  while {$hard && [tcl::mathfunc::max {*}[lmap cluster $clusters {llength [lindex $cluster 1]}]] > $sinks_per_tap} {
    set clusters [cluster_sinks $points [incr count]]
  }
  set taps {}
  set index 0
  foreach cluster $clusters {
    lassign $cluster center members
    lassign $center x y
    set net [trunk_buffer ${clock}_tap_${region}_[incr index] $::env(CTS_TAP_BUFFER) $parent $x $y]
    foreach point $members {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::tap_nets $net
    lappend taps [list $x $y [[$net getFirstOutput] getInst]]
  }
  return $taps
}

# Sinks of a clock port by region, clock gates kept apart from registers
proc port_sinks {clock regions} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [sink_point $iterm]
    set region [region_of $regions {*}[lrange $point 0 1]]
    if {$region == ""} {
      set region band
    }
    set kind [expr {[string match $::env(CTS_GATE_PATTERN) [[[$iterm getInst] getMaster] getName]] ? "gate" : "sink"}]
    dict lappend groups [list $region $kind] $point
  }
  return $groups
}

# =============================================================================
# clk_core trunk
# =============================================================================

# The root sits under the port. Its Metal5 spine runs along the foot of the
# north band, where one or more nodes per region take up to eight taps each:
# band nodes below their taps, west and east nodes at the head of their
# region, and one node per pin channel at the head of the column gap, whose
# output drops down the gap and runs along the channel.
set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y [expr {$band_bottom + 3 * $row_height}]
set groups [port_sinks clk_core $regions]

set root_net [trunk_buffer clk_core_trunk_root $::env(CTS_TRUNK_BUFFER) [$port getNet] \
  $port_x [expr {[$core yMax] - $row_height}]]
lappend ::trunk_nets $root_net

set region_heads [dict create \
  band {} west [list [expr {([$core xMin] + $block_llx - $halo) / 2}] $spine_y] \
  east [list [expr {($block_urx + $halo + [$core xMax]) / 2}] $spine_y]]
for {set k 1} {$k <= [llength $channels]} {incr k} {
  dict set region_heads channel$k [list $gap_x $spine_y]
}

set nodes 0
dict for {region head} $region_heads {
  # The taps hang on the root until their node exists.
  set taps {}
  foreach kind {sink gate} {
    if {[dict exists $groups [list $region $kind]]} {
      set per_tap [expr {$kind == "gate" ? $::env(CTS_TAP_GATES) : $::env(CTS_TAP_SINKS)}]
      lappend taps {*}[build_taps clk_core ${region}_$kind [dict get $groups [list $region $kind]] \
        $root_net $per_tap $::env(CTS_TAP_SPACING) [expr {$kind == "gate"}]]
    }
  }

  # Each node takes up to eight taps, in order along the band.
  set taps [lsort -integer -index 0 $taps]
  set node_count [expr {int(ceil([llength $taps] / 8.0))}]
  for {set n 0} {$n < $node_count} {incr n} {
    set share [lrange $taps [expr {$n * [llength $taps] / $node_count}] \
      [expr {($n + 1) * [llength $taps] / $node_count - 1}]]
    if {$head == {}} {
      set head_x [expr {round([tcl::mathop::+ {*}[lmap tap $share {lindex $tap 0}]] / double([llength $share]))}]
      set node_xy [list $head_x $spine_y]
    } else {
      set node_xy $head
    }
    set node_net [trunk_buffer clk_core_trunk_${region}_[incr nodes] $::env(CTS_TRUNK_BUFFER) \
      $root_net {*}$node_xy]
    lappend ::trunk_nets $node_net
    foreach tap $share {
      set input [[lindex $tap 2] findITerm A]
      $input disconnect
      $input connect $node_net
    }
  }
}
# The nodes get a level of spine buffers between them and the root, in
# groups from west to east, so that every node sees the same number of
# stages. Two groups at least keep each net short: with the nodes on the
# root alone, its die-wide net was estimated on the global routes up to
# 0.22 ns later than it routed, and the padding missed by as much (run 020).
if {$nodes > 1} {
  set node_points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend node_points [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set node_points [lsort -integer -index 0 $node_points]
  set groups [expr {max(2, int(ceil([llength $node_points] / 8.0)))}]
  for {set g 0} {$g < $groups} {incr g} {
    set share [lrange $node_points [expr {$g * [llength $node_points] / $groups}] \
      [expr {($g + 1) * [llength $node_points] / $groups - 1}]]
    set spine_x [expr {round([tcl::mathop::+ {*}[lmap point $share {lindex $point 0}]] / double([llength $share]))}]
    set spine_net [trunk_buffer clk_core_trunk_spine_[expr {$g + 1}] $::env(CTS_TRUNK_BUFFER) \
      $root_net $spine_x [expr {$spine_y + $row_height}]]
    lappend ::trunk_nets $spine_net
    foreach point $share {
      set input [lindex $point 1]
      $input disconnect
      $input connect $spine_net
    }
  }
  utl::info FLW 976 "$nodes trunk nodes on $groups spine buffers"
}
if {[llength [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 8} {
  utl::error FLW 971 "clk_core trunk root drives more than the fanout limit of 8"
}

# =============================================================================
# clk_cfg and clk_bus trunks
# =============================================================================

# Both clocks stay in the north band: a root under the port drives the taps
# along Metal5 directly.
foreach clock {clk_cfg clk_bus} {
  set port [$block findBTerm $clock]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set points {}
  dict for {key group} [port_sinks $clock $regions] {
    lappend points {*}$group
  }
  set root_net [trunk_buffer ${clock}_trunk_root $::env(CTS_TRUNK_BUFFER) [$port getNet] \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMax] - 2 * $row_height}]]
  lappend ::trunk_nets $root_net
  build_taps $clock band $points $root_net $::env(CTS_TAP_SINKS) $::env(CTS_TAP_SPACING)
  if {[llength [$root_net getITerms]] > 9} {
    utl::error FLW 972 "$clock trunk root drives more than the fanout limit of 8"
  }
}

# =============================================================================
# Legalize and fix
# =============================================================================

global_connect
source $::env(LAYOUT_DIR)padding.tcl
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $::trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

foreach inst $::trunk_cells {
  lassign [$inst getLocation] x y
  set fanout [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  utl::info FLW 973 [format "%-28s %-14s (%8.2f, %8.2f) fanout %d" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $fanout]
}
utl::info FLW 974 "[llength $::trunk_cells] trunk cells, [llength $::tap_nets] taps"
