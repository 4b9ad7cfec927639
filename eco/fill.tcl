# -----------------------------------------------------------------------------
# fill.tcl  fill of the rows that the ECO opened, and a rule check
# -----------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 992 "placement check: $message"
}

# The router's own count of violations with the fill in place
detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas
write_db $::env(ECO_OUTPUT)
