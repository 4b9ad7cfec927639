# -----------------------------------------------------------------------------
# channel_nets.tcl  nets across the edge of each pin-channel piece
# -----------------------------------------------------------------------------

# A net with pins both inside and outside a piece must cross its edge. The
# count is judged against the 404 tracks across channel 2's east piece.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(SRAM_MASTER)} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set block_llx [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 0}]]
set block_urx [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 2}]]
set west_column [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $macros $block_llx]]
set gap_llx [lindex $west_column 0 2]
set gap_urx $block_urx
foreach box $macros {
  if {[lindex $box 0] > $gap_llx} {
    set gap_urx [expr {min($gap_urx, [lindex $box 0])}]
  }
}

set pieces {}
set channel 0
for {set row 1} {$row < [llength $west_column]} {incr row} {
  set lower [expr {[lindex $west_column [expr {$row - 1}] 3] + $halo}]
  set upper [expr {[lindex $west_column $row 1] - $halo}]
  if {$upper <= $lower} {
    continue
  }
  incr channel
  lappend pieces ch${channel}w [list $block_llx $lower $gap_llx $upper]
  lappend pieces ch${channel}e [list $gap_urx $lower $block_urx $upper]
}

foreach {name box} $pieces {
  lassign $box x1 y1 x2 y2
  set crossing 0
  set spare 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inside 0
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
      } else {
        set outside 1
      }
    }
    if {$inside && $outside} {
      incr crossing
      if {[string match *spare_* [$net getName]]} {
        incr spare
      }
    }
  }
  puts [format "FIGURE channel_nets_%s %d (%d of them spare nets)" $name $crossing $spare]
}
