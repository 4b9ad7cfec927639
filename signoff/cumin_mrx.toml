# ---------------------------------------------------------------------------
# cumin_mrx.toml  block sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/cumin_mrx.limits.toml", "signoff/cumin_mrx.power.toml"]
design  = "design.json"

# The layout's work folder; a trial in another folder is judged with
# -D layout=build/OTHER.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/cumin_mrx.v"
def   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.def"
gds   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.gds"

# As at a release of over 10,000 cells, the kit's extra DRC rules are left
# out, which takes the deck from over an hour to about twenty minutes.
[decks]
extra_rules = false

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cumin_mrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cumin_mrx_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, asserted and released through the two-stage synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous configuration reset, asserted and released through the two-stage synchronizer on clk_cfg"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers so that the tester drives the resets directly"

# ===========================================================================
# Test logic added after synthesis
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["re_data[30]", "re_data[31]"]
reason = "a re-encoded beat carries at most 30 bits (15 QPSK symbols), so its two top bits are ignored"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or edge, transparent while the launching clock is low"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# ===========================================================================
# Benches
# ===========================================================================

# Counts each clock gate's edges against tests/gate_activity/RUN.txt, which
# must be recorded again after an RTL change (make gate-activity-record).
# The locked bench can't see a gate that opens too often, or one that
# misses a rare term such as the BIST clear.
[[extra_bench]]
top      = "gate_activity_tb"
files    = ["tb/gate_activity_tb.sv"]
plusargs = ["+test=workload", "+test=bist", "+test=reset_core", "+test=reset_cfg", "+test=tti_change"]

# Two FULL sets that hold one ds_tti number, which no generated case
# reaches; re_first must take the older set.
[[extra_bench]]
top      = "repeat_tti_tb"
files    = ["tb/repeat_tti_tb.sv"]
plusargs = ["+test=repeat_tti"]

# Pauses in the despread stream, cut TTIs, races with the instant a set
# turns FULL, resets and BIST runs in a pause. Its figures and goals are
# judged in signoff/cumin_mrx_pause.toml, where it is the design's bench.
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=pause_full", "+test=f1_pause", "+test=f2_cut", "+test=pause_mod", "+test=cut_slot",
            "+test=race_terms", "+test=race_first", "+test=race_slot2", "+test=pause_core_reset",
            "+test=pause_cfg_reset", "+test=pause_bist", "+test=bist_slot2", "+test=set_taken",
            "+test=cut_no_hold", "+test=cut_mixed", "+test=cut_mixed_reverse", "+test=hold_bist",
            "+test=hold_core_reset", "+test=cut_gap"]

# Directed runs of the functional faults mended in release 1.5: 64QAM
# levels, single-stream weights, slot-2 terms and claims around short TTIs,
# the BIST flag, cut symbols and slots, the read queue at a claim, slot 0's
# buffer scale, the level normalisations, and slot 0's buffer scale and
# sums after a cut slot
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=qam64_levels", "+test=single_stream_weights", "+test=slot2_terms_short_tti",
            "+test=bist_no_drop", "+test=cut_symbol_sums", "+test=short_tti_claim", "+test=claim_read_queue",
            "+test=slot0_scale", "+test=cut_slot_sums", "+test=level_norms", "+test=cut_scale",
            "+test=cut_slot_sums_mid"]

# Directed runs of the functional faults of release 1.5, each of which
# fails on that release's RTL: symbols of a single beat back to back, and
# slot 0 after a cut slot with another precoding index, other streams or
# another amplitude in the new TTI, after a TTI or a training slot
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=single_beat_training", "+test=single_beat_tti", "+test=cut_precoding", "+test=cut_streams",
            "+test=cut_swap", "+test=cut_training"]

# Slot terms of a TTI that takes no set must not reach an older TTI's set,
# which is still FULL (the mutant that keeps combine_claimed set)
[[extra_bench]]
top      = "pause_tb"
files    = ["tb/pause_tb.sv"]
plusargs = ["+test=unclaimed_terms"]

# ===========================================================================
# Goals
# ===========================================================================

# Workload power of release 1.1, held since the clock gates and padding
# took it from 51.1 mW to 34.2 mW (run 020)
[[goal]]
figure = "power_mw"
max    = 46.0
