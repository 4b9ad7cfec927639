# -----------------------------------------------------------------------------
# timing_model.tcl  Liberty timing model of one corner
# -----------------------------------------------------------------------------

foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The port budgets in the SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name cumin_mrx_$::env(CORNER) -cell_name cumin_mrx $::env(LIB_FILE)
