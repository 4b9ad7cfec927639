# -----------------------------------------------------------------------------
# eco_route.tcl  router steps of the metal-only ECO
# -----------------------------------------------------------------------------

# Detailed route that adds no cell. The router cures antenna violations
# with metal bridges alone, and without timing it places no repeater.
proc eco_detailed_route {args} {
  detailed_route -bridge_antennas -no_timing {*}$args
}

# Rule violations of the whole layout into a report, without routing, and
# the count of wiring faults (opens, dead ends, rings) by metal alone
proc eco_layout_faults {report args} {
  detailed_route -check_only -output_drc $report {*}$args
  return [check_wiring]
}
