name,figure,value
cumin_mrx,bench_cancel_latency_cycles,7
cumin_mrx,bench_cycles_per_beat,2
cumin_mrx,bench_re_ready_pause_cycles,233
cumin_mrx,cell_area_um2,1.59597e+06
cumin_mrx,core_area_um2,4.176e+06
cumin_mrx,die_area_um2,4.21278e+06
cumin_mrx,excepted_endpoints,3192
cumin_mrx,exceptions,17
cumin_mrx,hold_slack_ns,0.081123
cumin_mrx,max_delays_ns,66.04
cumin_mrx,period_ns,8.68
cumin_mrx,power_mw,37.6576
cumin_mrx,setup_slack_ns,0.378642
cumin_mrx,synth_cells,74933
cumin_mrx,timed_endpoints,68898
cumin_mrx,wire_length_um,6.86601e+06
cumin_mrx-eco,bench_cancel_latency_cycles,7
cumin_mrx-eco,bench_cycles_per_beat,2
cumin_mrx-eco,bench_re_ready_pause_cycles,233
cumin_mrx-eco,cell_area_um2,1.52733e+06
cumin_mrx-eco,core_area_um2,4.176e+06
cumin_mrx-eco,die_area_um2,4.21278e+06
cumin_mrx-eco,excepted_endpoints,3206
cumin_mrx-eco,exceptions,17
cumin_mrx-eco,hold_slack_ns,0.088024
cumin_mrx-eco,max_delays_ns,66.04
cumin_mrx-eco,period_ns,8.68
cumin_mrx-eco,power_mw,36.8089
cumin_mrx-eco,setup_slack_ns,0.087038
cumin_mrx-eco,synth_cells,70901
cumin_mrx-eco,timed_endpoints,68355
cumin_mrx-eco,wire_length_um,6.58643e+06
