=============================================
Run 022: clean-checkout sign-off of release 1.1
=============================================

Run 022 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
clean clone of commit dd70857, with ``build/`` a link to an empty folder
under ``/var/cache``. It synthesized the RTL (71,693 standard cells and
11,911 registers), laid it out to GDS with the three ECO sessions at 8
threads, ran the project's checks, the whole sign-off command, the clock
and power reports and ``make views``, and ended with exit status 0 in 39
minutes::

    VERDICT PASS (0 of 23 items failed)                       floorplan check
    VERDICT PASS                                              scan shift
    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE unpadded_pin_dense_cells 0
    FIGURE reserved_track_shapes 0  (power 0, signal 0, pin 0)
    PASS  power        5 of 5 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FIGURE clk_core_leaf_spread_ns 0.346 (goal 0.35)

Its final DEF equals run 021's line for line outside the header, and the
figures that ``--record`` wrote are those of ``runs/signoff.csv``. Between
commits 4f2a9d1 and dd70857 only the models' port check changed (run
021). The view check compared 1,128 port figures at each corner and
passed, with the block within 0.1 ps of sign-off's slack at every output.

The release run, ``signoff run signoff/cumin_mrx.toml --release`` on run
022's database from a clone of commit 4c93d6d, passed with the release
bars, its recorded figures equal to ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

A dry run of ``.ci/run`` from a clean clone of the same commit, with an
empty HOME, passed in 6 min 3 s.

1. Before and after
===================

The next table compares run 022 with release 1.0 (run 017, whose power
split is that of run 019). Power is sign-off's, at the typical corner on
the workload run, split by ``scripts/power_report.py``.

.. list-table:: Release 1.0 against run 022
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 022
   * - Workload power (mW)
     - 51.11
     - 34.16
   * - clk_core trunk and taps (mW)
     - 1.22
     - 1.34
   * - clk_core padding buffers (mW, buffers)
     - 3.54, 318
     - 1.38, 234
   * - clk_core clock gates (mW, gates)
     - 0.25, 138
     - 0.38, 195
   * - clk_core leaf drivers (mW)
     - 13.46
     - 7.95
   * - clk_cfg and clk_bus networks (mW)
     - 0.67
     - 0.64
   * - Registers on full-rate clocks (mW, registers)
     - 20.87, 4,432
     - 9.94, 1,975
   * - Registers behind gates (mW, registers)
     - 4.57, 7,476
     - 5.68, 9,938
   * - Combinational logic (mW)
     - 3.18
     - 3.29
   * - Repair and port buffers (mW)
     - 3.02
     - 3.23
   * - Hold buffers (mW, cells)
     - 0.05, 1,027
     - 0.06, 732
   * - SRAM macros (mW)
     - 0.28
     - 0.28
   * - Worst setup, func / shift, slow (ns)
     - 0.148 / 0.312
     - 0.336 / 2.817
   * - Worst hold, fast (ns)
     - 0.097
     - 0.087
   * - clk_core latency / sign-off skew (ns)
     - 2.02 / 0.30
     - 1.74 / 0.33
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.314
     - 0.346
   * - Global-route overflow (tracks)
     - 6,714
     - 6,304
   * - Synthesized cells
     - 75,928
     - 71,693
   * - Placed cells, cell area
     - 90,237, 1.536 mm2
     - 85,430, 1.503 mm2
   * - Static IR drop, worst rail
     - 0.26% (3.1 mV)
     - 0.26% (3.1 mV)

The hold buffers are counted by the power report, which takes the delay
cells and every ``hold*`` cell (run 017's record gave 1,010 buffers). The
registers on full-rate clocks include the 144 of clk_bus and those of
clk_cfg.

2. Where the power went
=======================

The gates took the registers on the free clk_core from 4,130 to 1,673,
and with them the leaf drivers that clock them in every cycle. The
registers and leaf drivers together fell by 15.3 mW, and the 2x padding
buffers saved 2.2 mW. The symbol buffer is now the largest unit, with
10.9 mW, of which 5.5 mW is in its clock network, because its SRAM
wrappers' registers stay on the free clock (run 020, P5)::

    unit               cells  clock mW   regs mW  other mW  total mW share %
    u_symbuf            7796     5.484     5.117     0.296    10.897    31.9
    u_combiner         20633     1.639     4.973     2.157     8.769    25.7
    u_precoder         15571     0.953     0.912     0.556     2.422     7.1

3. Worst paths
==============

The worst functional setup path at the slow corner runs in the canceller,
from ``u_canceller.beat_tti[1]`` to ``u_canceller.stage_e[178]``
(+0.336 ns). The solver path that was worst in release 1.0 now starts and
ends behind clock gates and no longer leads. The worst hold path at the
fast corner lies between two estimator registers (+0.087 ns), and the
worst shift path runs from ``scan_en`` to the symbol buffer's pin
registers (+2.817 ns).

4. Not checked or open
======================

* The clk_core leaf spread meets the 0.35 ns goal by 4 ps.
* Global-route overflow is 6,304 tracks, under release 1.0's 6,714, in
  the same two pin channels.
* Mutants 2 (``unformed`` without reset) and 9 (``low_pass_q`` without
  reset) survive, as argued in ``tb/README.rst``. Mutant 109 survived run
  022's draw too, since ``repeat_tti_tb`` came after it; that bench kills
  it in the draw at commit bcbad54 (``--only lock,design,bench,coverage,mutants``:
  28 of 30 caught, 20 of 20 in control logic, coverage 98.8% of lines and
  97.5% of branches). By the locked bench alone, which is what a release
  counts, control logic is at 17 of 20 (85%), above the bar of 14.
