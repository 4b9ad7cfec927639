# ---------------------------------------------------------------------------
# cumin_mrx_pause.toml  pause runs, their goals and mutants
# ---------------------------------------------------------------------------

include = ["signoff/cumin_mrx.limits.toml"]
name    = "cumin_mrx-pause"
design  = "design_pause.json"

# The sign-off command takes figures and the netlist runs from the design's
# own bench alone, so the pause runs are the bench of this configuration,
# on the RTL, the synthesized and the final netlist.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/cumin_mrx.v"
def   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.def"
gds   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.gds"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Every other module but the top, which only connects the units, is
# simulated as written, so the draw of mutants comes from the ingress, the
# precoder and the canceller, which hold and release re_ready, and the
# symbol buffer, which holds the set states.
[[mutants.keep]]
module = "mrx_sram_512x64"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_egress"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_mbist"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_chest"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_solver"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_combiner"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_regs"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_feedthrough"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_reset_sync"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

[[mutants.keep]]
module = "mrx_clock_gate"
reason = "no part of the pause handling; its mutants are drawn in the configuration of the whole block"

# ===========================================================================
# Benches
# ===========================================================================

[[extra_bench]]
top      = "gate_activity_tb"
files    = ["tb/gate_activity_tb.sv"]
plusargs = ["+test=workload", "+test=bist", "+test=reset_core", "+test=reset_cfg", "+test=tti_change"]

[[extra_bench]]
top      = "repeat_tti_tb"
files    = ["tb/repeat_tti_tb.sv"]
plusargs = ["+test=repeat_tti"]

# The pause runs that give no figure of their own. The design's bench
# takes twelve runs at most, so they run here, where they count for
# coverage and mutants.
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=pause_mod", "+test=race_terms", "+test=pause_core_reset", "+test=pause_cfg_reset",
            "+test=bist_slot2", "+test=set_taken", "+test=cut_gap"]

# The fault runs, which drive the cut paths of slot 0's buffer scale
# (tti_closed, cut_pending and scale_running) and the claims of the sets
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=qam64_levels", "+test=single_stream_weights", "+test=slot2_terms_short_tti",
            "+test=bist_no_drop", "+test=cut_symbol_sums", "+test=short_tti_claim", "+test=claim_read_queue",
            "+test=slot0_scale", "+test=cut_slot_sums", "+test=level_norms", "+test=cut_scale",
            "+test=cut_slot_sums_mid"]

# Slot terms of a TTI that takes no set must not reach an older TTI's set,
# which is still FULL (the mutant that keeps combine_claimed set)
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=unclaimed_terms"]

# The fault runs of release 1.5: single-beat symbols back to back, and slot
# 0 after a cut slot
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=single_beat_training", "+test=single_beat_tti", "+test=cut_precoding", "+test=cut_streams",
            "+test=cut_swap", "+test=cut_training"]

# The locked bench's twelve runs
[[extra_bench]]
top      = "cumin_mrx_tb"
files    = ["tb/cumin_mrx_tb.sv"]
plusargs = ["+test=workload", "+test=re_burst", "+test=re_skip", "+test=tti_change", "+test=amplitude",
            "+test=commit", "+test=bist", "+test=reset_core", "+test=reset_cfg", "+test=backpressure",
            "+test=overrun", "+test=axi"]

# ===========================================================================
# Goals of the pause runs
# ===========================================================================

# Every stream-2 word of pause_full sent, none wrong in any run
[[goal]]
figure = "bench_stream2_words"
min    = 2400
max    = 2400

[[goal]]
figure = "bench_max_stream2_wrong_words"
max    = 0

# Each BIST run adds exactly one to DROP_COUNT for each dropped TTI
[[goal]]
figure = "bench_min_drop_count_change"
min    = 1

[[goal]]
figure = "bench_max_drop_count_change"
max    = 1

[[goal]]
figure = "bench_max_cancel_latency_cycles"
max    = 7

[[goal]]
figure = "bench_max_re_ready_pause_cycles"
max    = 250

# The first beat after a 20,000-cycle pause waits only for the last terms
[[goal]]
figure = "bench_re_first_wait_cycles"
max    = 250

# A cut TTI's first beat is dropped only when handed over by the edge after
# the ds_tti_first handshake, and a cut TTI without bits is not held
[[goal]]
figure = "bench_max_race_first_window_cycles"
max    = 1

[[goal]]
figure = "bench_max_cut_no_hold_low_cycles"
max    = 2

# A beat that waits through a BIST run in the hold is taken soon after it
[[goal]]
figure = "bench_max_re_transfer_after_bist_cycles"
max    = 8
