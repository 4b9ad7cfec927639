# -----------------------------------------------------------------------------
# fill_db.tcl  spliced DEF checked and written as the fill database
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../tools/eco_route.tcl

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# Rule check of the whole layout, every net routed as a normal net again
set faults [eco_layout_faults $::env(ECO_DRC_REPORT) \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER)]

set violations 0
set handle [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $handle
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "drc_violations\t$violations"
puts $summary "wiring_faults\t$faults"
puts $summary "antenna_violations\t$antennas"
close $summary
utl::info FLW 975 "spliced layout: $violations violations, $faults wiring faults, $antennas antenna violations"

write_db $::env(ECO_OUTPUT)
