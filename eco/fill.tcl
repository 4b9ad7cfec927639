# -----------------------------------------------------------------------------
# fill.tcl  fill of the rows that the ECO opened
# -----------------------------------------------------------------------------

read_db $::env(ECO_INPUT)
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 992 "placement check: $message"
}
check_antennas
write_db $::env(ECO_OUTPUT)
