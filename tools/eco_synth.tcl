# ---------------------------------------------------------------------------
# eco_synth.tcl  gatesyn script mapped on the spare-cell masters
# ---------------------------------------------------------------------------

# words: OUT_DIR NUM_FINGERS THREADS SDC SPARE_MASTERS RTL_FILE..
lassign $argv out_dir num_fingers threads sdc spare_masters
set rtl_files [lrange $argv 5 end]
if {![llength $rtl_files]} { error "eco_synth.tcl: no RTL files given" }
file mkdir $out_dir

set_thread_count $threads

# ===========================================================================
# Libraries
# ===========================================================================

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram  RM_IHPSG13_1P_512x64_c2_bm_bist

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Logic is mapped on the spare gates alone, so that every changed cone can
# be built from spare cells. Registers take the plain reset flip-flop that
# the spare scan flip-flops stand for, and the clock gates of the RTL stay.
set usable [concat $spare_masters sg13g2_dfrbpq_1 sg13g2_slgcp_1 sg13g2_tielo sg13g2_tiehi]
set barred {}
foreach cell [get_lib_cells sg13g2_*] {
  if {[get_name $cell] ni $usable} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# ===========================================================================
# Design
# ===========================================================================

read_rtl -top cumin_mrx -parameter NUM_FINGERS=$num_fingers -ignore_assertions {*}$rtl_files

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff $sdc

# ===========================================================================
# Synthesis
# ===========================================================================

synthesize -stages $out_dir/stages

report_results            > $out_dir/results.txt
report_cell_usage -flat   > $out_dir/cell_usage.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/cumin_mrx.v
