# -----------------------------------------------------------------------------
# move_cell.tcl  one cell into a padded neighbour's padding site
# -----------------------------------------------------------------------------

# The padding script has run, so padded holds the padded masters.
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$::env(PAD_SITES) * $site}]

# Placed logic cells by row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE" || [$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# The first padded cell, lowest row first, whose right neighbour is not
# padded and starts exactly at the end of the padding. That neighbour moves
# one site left, which keeps it on the site grid and clear of every cell.
# The check names the later cell of a pair in database order, so the
# neighbour must come after the padded cell there.
set moved {}
foreach y [lsort -integer [dict keys $rows]] {
  set cells [lsort -integer -index 0 [dict get $rows $y]]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
    lassign [lindex $cells $index] right_x0 right_x1 right
    if {[[$left getMaster] getName] in $padded && [[$right getMaster] getName] ni $padded
        && $right_x0 - $left_x1 == $gap && [$right getId] > [$left getId]} {
      set moved $right
      break
    }
  }
  if {$moved != ""} {
    break
  }
}
if {$moved == ""} {
  utl::error FLW 969 "no padded cell with an unpadded neighbour at the padding's edge"
}

lassign [$moved getLocation] x y
$moved setLocation [expr {$x - $site}] $y
utl::info FLW 979 [format "moved %s (%s) one site left into the padding of %s (%s)" \
  [$moved getName] [[$moved getMaster] getName] [$left getName] [[$left getMaster] getName]]
