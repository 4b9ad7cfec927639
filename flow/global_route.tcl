# -----------------------------------------------------------------------------
# global_route.tcl  clock trunk layers ahead of global route
# -----------------------------------------------------------------------------

# Clock nets that reach no register or macro clock pin, from each port to
# the last buffer ahead of the leaf clusters, are held to the trunk layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# The stage's repair legalizes again, so the padding is set for it too.
source $::env(LAYOUT_DIR)padding.tcl

# Reserved Metal5 tracks
# The router places some wires and via pads between its tracks, so each
# reserved track is held by a Metal5 obstruction of the least wire width
# along the whole die. The router then keeps the spacing that a chip wire
# on the track will need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[$block getTech] findLayer Metal5]
set die [$block getDieArea]
set half [expr {[$metal5 getWidth] / 2}]
set pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
set reserved 0
for {set y [expr {round($::env(RESERVED_TRACK_OFFSET) * $dbu)}]} {$y <= [$die yMax]} {incr y $pitch} {
  if {$y < [$die yMin]} {
    continue
  }
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
  incr reserved
}
utl::info FLW 961 "$reserved reserved Metal5 tracks held by obstructions"

# =============================================================================
# Clock trunk nets
# =============================================================================

source $::env(LAYOUT_DIR)clock_trunk_nets.tcl
hold_clock_trunks
