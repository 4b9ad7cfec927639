# ---------------------------------------------------------------------------
# cumin_mrx_eco.toml  sign-off of the release 1.2 functional ECO
# ---------------------------------------------------------------------------

include = ["signoff/cumin_mrx.limits.toml", "signoff/cumin_mrx.power.toml"]
name    = "cumin_mrx-eco"
design  = "eco/design.json"

# The frozen layout of release 1.1 and the ECO's own work folder
[vars]
frozen = "build/pnr/results/ihp-sg13g2/cumin_mrx/base"
layout = "build/eco/pnr"

# The ECO's netlist is the frozen synthesis with the patched RTL's changed
# cones (make eco-reference). A fresh synthesis of the patched RTL also
# restructures the canceller and solver arithmetic that the change leaves
# alone, and equivalence leaves 206 of those registers undecided against
# the layout; the rtl check compares the layout with the patched RTL.
[files]
synth = "build/eco/reference/cumin_mrx.v"
def   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.def"
gds   = "$layout/results/ihp-sg13g2/cumin_mrx/base/6_final.gds"

[decks]
extra_rules = false

# ===========================================================================
# Frozen layout
# ===========================================================================

[frozen]
start  = "$frozen/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the old next-state logic that drive nothing after the patch
    "u_precoder._06654_", "u_precoder._08282_", "u_symbuf._04960_", "u_symbuf._05968_",
    "u_symbuf._05988_", "u_symbuf._07776_", "u_symbuf._07777_", "u_symbuf._08135_",
    "u_symbuf._08136_", "u_symbuf._08137_", "u_symbuf._08155_", "u_symbuf._08156_",
    "u_symbuf._08193_", "u_symbuf._08225_", "u_symbuf._08226_", "u_symbuf._08227_",
    "u_symbuf._08228_",
    # the new flip-flop, a sink of an ungated clk_core leaf net
    "u_precoder.slot_solve_open$_DFFE_PN0P_",
]
reason = "the ECO removes 17 gates of the old next-state logic of the set states, current_scheduled and last_terms_busy, which drive nothing after the patch, and adds the flip-flop slot_solve_open on an existing ungated clk_core leaf net; no other cell moves, and the tree's cells stay in place"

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

[[extra_bench]]
top      = "gate_activity_tb"
files    = ["tb/gate_activity_tb.sv"]
plusargs = ["+test=workload", "+test=bist", "+test=reset_core", "+test=reset_cfg", "+test=tti_change"]

[[extra_bench]]
top      = "repeat_tti_tb"
files    = ["tb/repeat_tti_tb.sv"]
plusargs = ["+test=repeat_tti"]

# Pauses in the despread stream, cut TTIs, races with the instant a set
# turns FULL, resets and BIST runs in a pause; cases from the patched model
[[extra_bench]]
top      = "pause_tb"
files    = ["eco/tb/pause_tb.sv"]
plusargs = ["+test=pause_full", "+test=f1_pause", "+test=f2_cut", "+test=pause_mod", "+test=cut_slot",
            "+test=race_terms", "+test=race_first", "+test=pause_core_reset", "+test=pause_cfg_reset",
            "+test=pause_bist", "+test=bist_slot2", "+test=set_taken"]

# ===========================================================================
# Goals
# ===========================================================================

[[goal]]
figure = "power_mw"
max    = 46.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.03

[[goal]]
figure = "hold_slack_ns"
min    = 0.03

# Size of the ECO against the frozen layout (run 024)
[[goal]]
figure = "cells_added"
max    = 31

[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 144
