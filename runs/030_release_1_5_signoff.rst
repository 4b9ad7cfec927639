=====================================================
Run 030: clean-checkout sign-off of release 1.5
=====================================================

Run 030 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 541ef73, with ``build/`` a link to an empty folder
under ``/var/cache``. The checkout did not move during the run, which took
32 min 44 s and ended with exit status 0. It synthesized the RTL of
record with the ten mends of run 029, laid it out to GDS with the timing
ECO, ran every project check, the block's sign-off and the pause
configuration, and then the clock and power reports and the hand-off
views::

    SIGNOFF PASS cumin_mrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  slack        39 of 39 items passed, 390 s
    PASS  ir           2 of 2 items passed, 903 s
    PASS  lvs          10 of 10 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1079 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL cumin_mrx-pause (not signed off): 6 passed; not applicable: lock; not run: ...
    fault-due: the model gives every due value of the fault runs
    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE clk_core_leaf_spread_ns 0.349 (goal 0.35)
    PASS  spare reach            145.7 um from the farthest site (2230.9 519.8) in east to a complete group, limit 150 um

The lock check had nothing to compare in the clone, which holds no copy
of the locked files beside it, and passed in the working tree (run 029,
trial 2). The pause configuration's goals held a window of 1 cycle, a
wait of at most 2 cycles after a cut TTI without bits, a pause of 233
cycles, a latency of 7 cycles and one beat per two cycles.

1. Before and after
===================

The next table compares run 030 with release 1.4 (run 028) and the
layout that release 1.4 kept, release 1.3 (run 027).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 028
     - Run 030
   * - Synthesized cells, registers
     - 70,885, 11,912
     - 70,901, 11,913
     - 72,841, 11,973
   * - Placed cells
     - 86,515
     - 86,515
     - 89,520
   * - Setup, slow, func / shift (ns)
     - 0.287 / 0.327
     - 0.087 / 0.327
     - 0.173 / 0.441
   * - Hold, fast, func / shift (ns)
     - 0.088 / 0.088
     - 0.088 / 0.088
     - 0.079 / 0.079
   * - clk_core leaf spread (ns)
     - 0.278
     - 0.279
     - 0.349
   * - Workload power (mW), clock network, spare cells
     - 36.80, 13.9, 1.14
     - 36.81, 13.9, 1.14
     - 37.03, 13.9, 1.14
   * - Static IR drop, worst rail
     - 0.24%
     - 0.24%
     - 0.23% (2.73 mV), limit 2%
   * - Global-route overflow (tracks)
     - 6,889
     - (release 1.3's)
     - 11,093
   * - Coverage, lines and branches
     - 98.79%, 97.65%
     - 
     - 99.15%, 98.52%
   * - Mutants caught, all and control (section 3)
     - 28 of 30, 20 of 20
     - 
     - 28 of 30, 20 of 20

The setup path of release 1.4's ECO register is gone. The worst func path
now runs from ``u_combiner.context_group[0]`` to
``u_symbuf.u_sram_a3.launch_ren`` (0.173 ns), and the next from the
matched filter's stage 1 to stage 2 (0.177 ns). Shift setup is still the
``scan_en`` tree into the SRAM input registers (0.441 ns), and hold the
bus feedthrough's ``bus_in_ctrl[0]`` input (0.079 ns). The leaf spread of
0.349 ns lies 1 ps under the limit, from a leaf of the east region's gate
2 at 1.858 ns to one of the band's gate 15 at 2.207 ns. Global routing
left 8,979 of its 11,093 tracks of overflow on Metal3, tightest at
(1440, 720) um in the column gap, and detailed routing ended with 0
violations. The 111 spare groups are complete, with 2,016 cells free.
Scan shift passed through 12,207 flip-flops on eight chains of 1,525 and
1,526, with 0 wrong bits.

2. Mutants
==========

The block's mutants caught 28 of 30 and 19 of 20 (90% and 80% by the
design's own bench alone, against the bars of 85% and 70%). Survivors 2
and 9, ``unformed`` and ``low_pass_q`` without reset, are those of release
1.1. Survivor 96 is new: ``combine_claimed`` held at 1 once set, in the
symbol buffer's bookkeeping of which TTI took its set. The pause
configuration, whose draw comes from the ingress, the precoder, the
canceller and the symbol buffer, caught 27 of 30 and 17 of 20. Its
survivors are 0 (``unformed``), 23 (``tti_closed`` stuck at 1), 26
(``!solver_busy`` stuck at 1 in ``solve_start``), 92 (``scale_running``
stuck at 0), 93 (the same ``combine_claimed`` mutant) and 103
(``solve_request`` inverted as the solve context's load enable, survivor
95 of release 1.3). The fault runs were then an extra bench of the
block's configuration only. Section 3 gives the rerun.

3. Mutant rerun
===============

Every survivor of section 2 was applied by hand to a copy of the RTL and
run through the 50 runs of both configurations. ``cut_scale`` and
``cut_slot_sums_mid`` catch 23 and 92 once they run in the pause
configuration too, and a new run, ``unclaimed_terms``, catches 96 and 93:
an older TTI's set stays FULL under a reused ``ds_tti`` number while a TTI
of its parity with stream 2 on and no codes closes its slots, and the
older TTI's words must keep their own terms. That run reproduces no fault
of release 1.4, so it sits in an extra bench of its own in both
configurations. Survivor 26 never acts: no solve request comes while the
solver runs its program, which a counter bound into the precoder saw in
no run, and every output port traced over the 50 runs equals the RTL of
record's. Survivors 0 and 103 are argued in the testbench notes, as
before, and their traces were equal too.

The checks that the mutants need were run again at commit 86a251f in the
working tree, into ``build/signoff/mut_block`` and ``build/signoff/mut_pause``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 2 (all): rtl/mrx_precoder.v:219: u_precoder.unformed is never reset
            note: survivor 9 (all): rtl/mrx_float_mul.v:62: u_precoder.u_solver.u_multiply.low_pass_q is never reset
    PASS  mutants      12 of 12 items passed, 245 s
            note: survivor 0 (all): rtl/mrx_precoder.v:219: u_precoder.unformed is never reset
            note: survivor 26 (all): rtl/mrx_precoder.v:397: '!solver_busy' stuck at 1 in ...
            note: survivor 103 (control): rtl/mrx_precoder.v:427: u_precoder.solve_request inverted ...

The block caught 28 of 30 and 20 of 20, the pause configuration 28 of 30
and 19 of 20. Coverage stayed at 99.15% of lines and 98.52% of branches.

4. Release run
==============

``signoff run signoff/cumin_mrx.toml --release`` ran on run 030's database
in its clone, brought to the release commit 5ea8dae, which adds the
recorded figures, ``unclaimed_terms``, the fault runs in the pause
configuration and the records to the code that run 030 built (20 min 30
s, ``-j 6``)::

    PASS  mutants      2 of 2 items passed, 1225 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release judges the mutants by the locked bench alone, which caught 27
of 30 and 16 of 20 against the bars of 85% and 70%. Its survivors beyond
``unformed`` and ``low_pass_q`` (19, 92, 94, 96 and 110) are caught by the
extra benches in the mutant rerun. The dry run of ``.ci/run`` from a clean
clone of 5ea8dae with an empty HOME passed in 7 min 53 s.

5. Not checked
==============

* Run 030 ran the fault runs, the pause runs and the locked bench in
  Verilator, and only the design's own bench on the netlists.
* The views wrote every file and their checks passed, with the spare
  list marking no spare in use.
