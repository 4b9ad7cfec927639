# -----------------------------------------------------------------------------
# extract.tcl  wire parasitics of a routed DEF
# -----------------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's pattern rules, with the via resistances of the tech LEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
