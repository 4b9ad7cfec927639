# -----------------------------------------------------------------------------
# spares.tcl  spare-cell groups for metal-only ECOs
# -----------------------------------------------------------------------------

# Sourced by the scan hook after global placement and before stitching, so
# the spare flip-flops join the chains like every other scan flip-flop. It
# uses the hook's scan_clock procedure.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# =============================================================================
# Regions
# =============================================================================

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macro_boxes] == 0} {
  utl::error FLW 980 "no $::env(SRAM_MASTER) found for the spare regions"
}
set block_llx [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set block_urx [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set block_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set west_column [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $macro_boxes $block_llx]]
set gap_llx [lindex $west_column 0 2]
set gap_urx $block_urx
foreach box $macro_boxes {
  if {[lindex $box 0] > $gap_llx} {
    set gap_urx [expr {min($gap_urx, [lindex $box 0])}]
  }
}
set band_bottom [expr {$block_top + $halo}]

# Side regions and the band get a lattice each, the channel pieces a fixed row
set lattice_regions [list \
  west [list [$core xMin] [$core yMin] [expr {$block_llx - $halo}] $band_bottom] \
  east [list [expr {$block_urx + $halo}] [$core yMin] [$core xMax] $band_bottom] \
  band [list [$core xMin] $band_bottom [$core xMax] [$core yMax]]]

set channel_pieces {}
set channel 0
for {set row 1} {$row < [llength $west_column]} {incr row} {
  set lower [expr {[lindex $west_column [expr {$row - 1}] 3] + $halo}]
  set upper [expr {[lindex $west_column $row 1] - $halo}]
  if {$upper - $lower <= 0} {
    continue
  }
  incr channel
  lappend channel_pieces ch${channel}w [list [expr {$block_llx - $halo}] $lower $gap_llx $upper]
  lappend channel_pieces ch${channel}e [list $gap_urx $lower [expr {$block_urx + $halo}] $upper]
}

# =============================================================================
# Group sites
# =============================================================================

# Lines run east-west, the outer ones SPARE_INSET inside the region. Even
# lines hold segments + 1 groups from edge to edge, odd lines segments
# groups half a segment in, so that the groups form a staggered lattice.
set inset [expr {round($::env(SPARE_INSET) * $dbu)}]
set sites {}
foreach {name box} $lattice_regions {
  lassign $box x1 y1 x2 y2
  lassign $::env(SPARE_LATTICE_[string toupper $name]) lines segments
  set width [expr {$x2 - $x1 - 2 * $inset}]
  set height [expr {$y2 - $y1 - 2 * $inset}]
  set index 0
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {round($y1 + $inset + ($lines > 1 ? $line * $height / double($lines - 1) : $height / 2.0))}]
    set xs {}
    if {$line % 2 == 0} {
      for {set step 0} {$step <= $segments} {incr step} {
        lappend xs [expr {$x1 + $inset + $step * $width / double($segments)}]
      }
    } else {
      for {set step 0} {$step < $segments} {incr step} {
        lappend xs [expr {$x1 + $inset + ($step + 0.5) * $width / double($segments)}]
      }
    }
    foreach x $xs {      lappend sites [list [format "spare_%s_%02d" $name $index] [expr {round($x)}] $y]
      incr index
    }
  }
}

# Groups in a channel piece sit on its middle line, between the pin-register
# rows of the two macro rows, evenly along it.
foreach {name box} $channel_pieces {
  lassign $box x1 y1 x2 y2
  set count $::env(SPARE_CHANNEL_GROUPS)
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round($x1 + ($index + 0.5) * ($x2 - $x1) / double($count))}]
    lappend sites [list [format "spare_%s_%02d" $name $index] $x [expr {($y1 + $y2) / 2}]]
  }
}

# =============================================================================
# Clocks and resets
# =============================================================================

# A spare flip-flop takes the reset net of the nearest register of its
# clock whose reset is driven, which leaves out the tie nets of registers
# without reset.
proc driven_reset {net} {
  if {$net == "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

set registers {}
set reset_points {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [lindex [lindex [scan_clock [[$inst findITerm CLK] getNet]] 0] 0]
  set reset [[$inst findITerm RESET_B] getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend registers [list $clock $x $y]
  if {[driven_reset $reset]} {
    dict lappend reset_points $clock [list $x $y $reset]
  }
}

proc nearest_reset {reset_points clock x y} {
  set best ""
  set best_distance -1
  foreach point [dict get $reset_points $clock] {
    lassign $point rx ry reset
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $reset
      set best_distance $distance
    }
  }
  return $best
}

foreach clock {clk_core clk_cfg} {
  if {![dict exists $reset_points $clock]} {
    utl::error FLW 981 "no reset net of $clock"
  }
}

# The groups nearest the clk_cfg registers also take clk_cfg flip-flops
set cfg_points [lsearch -all -inline -index 0 $registers clk_cfg]
if {[llength $cfg_points] == 0} {
  utl::error FLW 982 "no clk_cfg registers"
}
set cfg_x [expr {[tcl::mathop::+ {*}[lmap point $cfg_points {lindex $point 1}]] / [llength $cfg_points]}]
set cfg_y [expr {[tcl::mathop::+ {*}[lmap point $cfg_points {lindex $point 2}]] / [llength $cfg_points]}]
set by_distance [lsort -integer -index 0 [lmap site $sites {
  list [expr {abs([lindex $site 1] - $cfg_x) + abs([lindex $site 2] - $cfg_y)}] [lindex $site 0]
}]]
set cfg_groups [lmap entry [lrange $by_distance 0 [expr {$::env(SPARE_CFG_GROUPS) - 1}]] {lindex $entry 1}]

# =============================================================================
# Insertion
# =============================================================================

set scan_enable [$block findNet scan_en]
set clock_nets [dict create \
  clk_core [[$block findBTerm clk_core] getNet] \
  clk_cfg  [[$block findBTerm clk_cfg] getNet]]

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Cells of a group are shared over SPARE_LANES rows centred on the site,
# each row centred on it too, and detailed placement legalizes them. Laid
# out from the site eastward, the groups' centres ended up to 28 um east of
# their sites, and the farthest site lay 162 um from a group.
set lanes $::env(SPARE_LANES)
set row_height [expr {round($::env(ROW_HEIGHT) * $dbu)}]
set site_width [expr {round($::env(SITE_WIDTH) * $dbu)}]
set groups 0
set cells 0
foreach site $sites {
  lassign $site group x y
  set members {}

  set roles {}
  foreach {role master} $::env(SPARE_FLOPS) {
    lappend roles $role $master clk_core
  }
  set ties $::env(SPARE_TIES)
  if {$group in $cfg_groups} {
    foreach {role master} $::env(SPARE_CFG_FLOPS) {
      lappend roles $role $master clk_cfg
    }
    lappend ties {*}$::env(SPARE_CFG_TIES)
  }
  foreach {role master} [concat $::env(SPARE_GATES) $ties $::env(SPARE_DIODES)] {
    lappend roles $role $master ""
  }

  # Each cell goes to the row with the least width so far
  set widths [lrepeat $lanes 0]
  set lane_of {}
  foreach {role master clock} $roles {
    set cell_master [$db findMaster $master]
    if {$cell_master == "NULL"} {
      utl::error FLW 983 "spare master $master not found"
    }
    set lane [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    dict set lane_of $role [list $lane [lindex $widths $lane]]
    lset widths $lane [expr {[lindex $widths $lane] + [$cell_master getWidth] + 2 * $site_width}]
  }

  set tie_nets {}
  foreach {role master clock} $roles {
    set cell_master [$db findMaster $master]
    lassign [dict get $lane_of $role] lane offset
    set inst [odb::dbInst_create $block $cell_master ${group}_$role]
    $inst setLocation [expr {$x - [lindex $widths $lane] / 2 + $offset}] \
      [expr {$y + ($lane - $lanes / 2) * $row_height}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    incr cells
    dict set members $role $inst
    if {[regexp {^sg13g2_tie(lo|hi)$} $master -> level]} {
      set net [spare_net $block ${group}_tie_[string range $role 3 end]]
      [$inst findITerm [expr {$level == "lo" ? "L_LO" : "L_HI"}]] connect $net
      dict set tie_nets $role $net
    }
  }

  # Inputs by the tie table, flip-flops on their clock, reset and scan enable
  foreach {role pin tie} $::env(SPARE_TIE_MAP) {
    if {![dict exists $members $role]} {
      continue
    }
    [[dict get $members $role] findITerm $pin] connect [dict get $tie_nets $tie]
  }
  foreach {role master clock} $roles {
    set inst [dict get $members $role]
    if {$clock != ""} {
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm RESET_B] connect [nearest_reset $reset_points $clock $x $y]
      [$inst findITerm Q] connect [spare_net $block ${group}_${role}_q]
    } else {
      $inst setDoNotTouch 1
    }
  }

  # Every tie net within the fanout limit
  dict for {role net} $tie_nets {
    $net setDoNotTouch 1
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::env(SPARE_TIE_FANOUT)} {
      utl::error FLW 984 "[$net getName] has $loads loads, limit $::env(SPARE_TIE_FANOUT)"
    }
  }
  incr groups
}

global_connect
utl::info FLW 985 "[llength $sites] spare groups, $cells cells; clk_cfg flip-flops in [join $cfg_groups {, }]"
