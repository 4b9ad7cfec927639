# -----------------------------------------------------------------------------
# eco_shift.tcl  shift-mode hold misses for the ECO
# -----------------------------------------------------------------------------

read_liberty $::env(ECO_FAST_LIB)
foreach lib $::env(ECO_FAST_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)

# The flow repairs the functional mode only, so the hold of the shift
# mode at the fast corner is listed here for the repair session. The port
# budgets count from clock arrivals with the wires in, and the SDC's port
# loads only once the parasitics are read again after it.
read_spef $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_FAST_SPEF)

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $margin]
set listing [open $::env(ECO_SHIFT_HOLDS) w]
foreach path $paths {
  puts $listing [format "%s %.4f" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
}
close $listing
utl::info FLW 974 "[llength $paths] shift-mode hold ends under [format %.3f $margin] ns"
report_worst_slack -min
