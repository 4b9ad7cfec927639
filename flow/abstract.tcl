# -----------------------------------------------------------------------------
# abstract.tcl  LEF abstract and pin shapes of the block
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[$block getTech] findLayer Metal5]
set half [expr {[$metal5 getWidth] / 2}]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
set origin [expr {round($::env(RESERVED_TRACK_OFFSET) * $dbu)}]

# Reserved Metal5 tracks
# The router's obstructions on the reserved tracks are taken out of this
# session only. They hold the tracks for the chip and are not the block's
# own shapes.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] != $metal5 || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
    continue
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box dy] == 2 * $half && ($centre - $origin) % $pitch == 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 990 "$removed reserved-track obstructions left out of the abstract"

write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

# Pin shapes for the check
# Microns, one line a shape, after a header with the die and the track.
set shapes [open $::env(PIN_SHAPES) w]
puts $shapes "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $shapes "reserved Metal5 [expr {2 * $half / double($dbu)}] $::env(RESERVED_TRACK_PITCH)\
  $::env(RESERVED_TRACK_OFFSET)"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $shapes
