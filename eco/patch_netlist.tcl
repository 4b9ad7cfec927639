# -----------------------------------------------------------------------------
# patch_netlist.tcl  ECO patch applied to a synthesized netlist
# -----------------------------------------------------------------------------

source $::env(ECO_SCRIPTS)load_design.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_SCRIPTS)apply_patch.tcl
utl::info FLW 986 "ECO patch: [llength $added] cells added, [llength $removed] removed"
write_verilog $::env(ECO_OUTPUT)
