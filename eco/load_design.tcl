# -----------------------------------------------------------------------------
# load_design.tcl  a database, or a synthesized netlist with its libraries
# -----------------------------------------------------------------------------

if {[string match *.odb $::env(ECO_INPUT)]} {
  read_db $::env(ECO_INPUT)
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(ECO_INPUT)
  link_design cumin_mrx
}
