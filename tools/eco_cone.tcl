# ---------------------------------------------------------------------------
# eco_cone.tcl  gatesyn script for one cone on spare masters
# ---------------------------------------------------------------------------

# words: OUT_DIR SPARE_MASTERS VERILOG
lassign $argv out_dir spare_masters verilog

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set usable [concat $spare_masters sg13g2_tielo sg13g2_tiehi]
set barred {}
foreach cell [get_lib_cells sg13g2_*] {
  if {[get_name $cell] ni $usable} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# Patterns that never occur are x in the table, which synthesis may fill.
read_rtl -top eco_cone $verilog
synthesize -goal area -effort high

report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/cone.v
