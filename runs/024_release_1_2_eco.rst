=======================================================
Run 024: clean-checkout sign-off of the release 1.2 ECO
=======================================================

Run 024 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 5138e80, with ``build/`` a link to an empty folder
under ``/var/cache``. The checkout was brought to commit 65af84f while the
frozen layout was being routed. Those commits changed only the tool notes,
a make default of the pause runs and the ECO configuration's [frozen]
start, which the first trial of the configuration had given as the
routed database, whose schema the sign-off command's reader refuses; the
start is now release 1.1's final DEF.

The run synthesized release 1.1 and the patched RTL side by side, laid out
release 1.1 to GDS with its three timing ECO sessions, ran its project
checks and its sign-off, and beside that sign-off applied the functional
ECO to the frozen database (``make eco-layout eco-reference``, 3 minutes).
It then signed the ECO'd layout off, ran the pause testbench with its
goals, proved the patched RTL against its synthesis, and repeated the
project's checks, the clock and power reports and the views on the ECO'd
layout::

    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 495 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  rtl          7 of 7 items passed, 1080 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS cumin_mrx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 250 s
    SIGNOFF PARTIAL cumin_mrx-eco_pause (not signed off): 7 passed; not run: coverage, size, ...
    PASS  every setup and hold slack of both modes >= 0.03 ns
    FIGURE clk_core_leaf_spread_ns 0.346 (goal 0.35)

The proof of the patched RTL against its synthesis
(``build/eco/synth/cumin_mrx.v``) ended with exit status 0.

The release run, ``signoff run signoff/cumin_mrx_eco.toml --release`` on
run 024's database from a clone of the release commit d30ce40, passed
with the release bars, its recorded figures equal to ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx-eco: 31 passed; not applicable: rebuilt, levels, faults

A dry run of ``.ci/run`` from a clean clone of commit ca44d57, with an
empty HOME, passed in 6 min 54 s, the patched design's benches included.

Release 1.1's layout came out equal to run 022's: the same figures, and
``--record`` left its rows of ``runs/signoff.csv`` unchanged. The rows of
``cumin_mrx-eco`` were written by this run.

1. The ECO
==========

The patch changes the next state of six registers (the symbol buffer's
``state_a``, ``state_b`` and ``current_scheduled``, and the precoder's
``last_terms_busy``) and adds one (``slot_solve_open``). The ECO script
finds them by signatures of random vectors on every net of the new
synthesis and of the frozen database, copies their cones and reuses 30
existing nets, each reuse checked exactly, then removes the 17 gates that
drive nothing after the patch::

    [INFO FLW-0986] ECO patch: 31 cells added, 17 removed
    [INFO FLW-0988] ECO placement: 0 old cells moved
    [INFO FLW-0989] ECO route: 76 nets touched, 45 of them had wires
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

In the incremental global route, 13 gcell edges exceeded the adjusted
capacity by 13 tracks, and all of them had free tracks. The router's lines
are kept with the tool notes.

The new flip-flop takes its clock from an ungated clk_core leaf net near
it and joins scan chain 3 between ``u_mbist.drop_count[13]`` and
``[15]``. The router moved 51 untouched neighbours of the 45 routed nets,
and the sign-off command counts 144 rerouted nets, the added and removed
ones included. No timing repair was needed.

2. Before and after
===================

The next table compares the ECO'd layout with the frozen layout of
release 1.1, both from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (frozen)
     - Release 1.2 (ECO'd)
   * - Cells added, removed, moved, resized
     - 
     - 31, 17, 0, 0
   * - Nets rerouted (sign-off's count)
     - 
     - 144
   * - Global-route overflow
     - 6,304 tracks (full route)
     - 13 gcell edges over the adjusted capacity, all with free tracks
       (incremental route)
   * - Setup, slow, func / shift (ns)
     - +0.336 / +2.817
     - +0.336 / +2.817
   * - Hold, fast, func / shift (ns)
     - +0.087 / +0.087
     - +0.087 / +0.087
   * - clk_core leaf spread, ``make clock-report`` (ns)
     - 0.346
     - 0.346
   * - clk_core latency / sign-off skew (ns)
     - 1.744 / 0.330
     - 1.744 / 0.330
   * - Workload power (mW)
     - 34.16
     - 34.17
   * - Static IR drop
     - 0.26% (3.1 mV)
     - 0.26% (3.1 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Synthesized cells, registers
     - 71,693, 11,911
     - 71,707, 11,912 (the ECO's netlist)
   * - Placed cells, cell area
     - 85,430, 1.5029 mm2
     - 85,444, 1.5030 mm2

The pause runs gave, on the patched RTL, the ECO's netlist and the
frozen synthesis with the patch: 2,400 stream-2 words and none wrong in
``pause_full``, 2.000 cycles per despread beat, a cancel latency of 7, a
``re_ready`` pause of at most 233 cycles, DROP_COUNT rising by exactly 1
at each BIST run, and 178 cycles from the first offer after a pause to its
transfer. Mutants of the two patched units: 29 of 30 and 18 of 20 with
every bench, 90% and 70% with the pause runs alone.

3. Unchecked and failed
=======================

* ``make eco-fault-runs`` failed in this run on its own pattern: without
  ``+report_all`` the fault runs stop at their first miss and never print
  the missing stream-2 words. The target now runs them to the end (commit
  9d5b36b) and passed on release 1.1's database of run 022, which this
  run reproduced.
* The pause configuration runs only its function checks, placement and
  goals; its layout is the one that the ECO configuration signs off.
* The project's own proof of the patched RTL against the ECO's netlist
  (the frozen synthesis with the patch) ended undecided after 1,200 s in
  a trial. That link rests on sign-off's ``rtl`` check of the layout
  against the patched RTL.
