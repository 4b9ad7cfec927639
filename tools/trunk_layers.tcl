# -----------------------------------------------------------------------------
# trunk_layers.tcl  trunk nets held to the trunk layers by name
# -----------------------------------------------------------------------------

# The router's per-net layer range; ::clock_trunks comes from global_route.tcl.
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [lmap net $::clock_trunks {$net getName}]
