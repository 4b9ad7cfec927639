# -----------------------------------------------------------------------------
# write_sdc.tcl  constraints of one mode resolved on the final tree
# -----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The port budgets count from the clock arrivals, with the wires in.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(ECO_OUTPUT)
