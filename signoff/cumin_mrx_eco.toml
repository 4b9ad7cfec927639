# ---------------------------------------------------------------------------
# cumin_mrx_eco.toml  sign-off of the release 1.4 metal-only ECO
# ---------------------------------------------------------------------------

include = ["signoff/cumin_mrx.limits.toml", "signoff/cumin_mrx.power.toml"]
name    = "cumin_mrx-eco"
design  = "eco/design.json"

# Release 1.3's layout, rebuilt and held to its recorded digests, and the
# ECO's own work folder
[vars]
start  = "build/pnr/results/ihp-sg13g2/cumin_mrx/base"
layout = "build/eco/pnr"

# The reference is release 1.3's synthesis with the patched RTL's changed
# cones (make eco-reference); the rtl check compares the layout with the
# patched RTL.
[files]
synth = "build/eco/reference/cumin_mrx.v"
def   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.def"
gds   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.gds"

# As at a release of over 10,000 cells, the kit's extra DRC rules are left
# out, which takes the deck from over an hour to about twenty minutes.
[decks]
extra_rules = false

# ===========================================================================
# Frozen layout
# ===========================================================================

# Only connections change: every cell of release 1.3 keeps its master and
# place, fill included, and the grid's top layer and its vias stay as drawn.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the spare cells of release 1.3, whose base layers are taken as taped out"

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
# turns FULL, resets and BIST runs in a pause, with cases from the patched
# model. Its figures and goals are judged in signoff/cumin_mrx_eco_pause.toml,
# where it is the design's bench.
[[extra_bench]]
top      = "pause_tb"
files    = ["eco/tb/pause_tb.sv"]
plusargs = ["+test=pause_full", "+test=f1_pause", "+test=f2_cut", "+test=pause_mod", "+test=cut_slot",
            "+test=race_terms", "+test=race_first", "+test=race_slot2", "+test=pause_core_reset",
            "+test=pause_cfg_reset", "+test=pause_bist", "+test=bist_slot2", "+test=set_taken",
            "+test=cut_no_hold", "+test=cut_mixed", "+test=cut_mixed_reverse", "+test=hold_bist",
            "+test=hold_core_reset", "+test=cut_gap"]

# ===========================================================================
# Goals
# ===========================================================================

# Workload power held as in release 1.3
[[goal]]
figure = "power_mw"
max    = 46.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_ns"
min    = 0.03

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
