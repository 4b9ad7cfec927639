===============================================
Run 027: clean-checkout sign-off of release 1.3
===============================================

Run 027 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 1321ac3, with ``build/`` a link to an empty folder
under ``/var/cache``. The checkout did not move during the run, which
took 40 minutes and ended with exit status 0. Its layout is trial 5 of
run 025: every stage's database had the same digest up to global
routing. The run synthesized the RTL of record, laid it out to GDS with
the spare groups, the gate copies, the pins of release 1.2 and the timing
ECO, and ran every project check, the sign-off command beside the pause
configuration, the clock and power reports and the views::

    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL cumin_mrx-pause (not signed off): 7 passed; not run: coverage, size, ...
    PASS  goals        11 of 11 items passed, 0 s
    PASS  scan chains            8 chains, each traced from scan_in to scan_out
    PASS  scan balance           lengths 1519 1519 1518 1518 1518 1518 1518 1518, spread 1, limit 4
    PASS  spare groups           111 of 111 groups complete, 6 of them with clk_cfg flip-flops
    PASS  spare reach            146.2 um from the farthest site (2230.9 519.8) in east to a complete group, limit 150 um
    FIGURE clk_core_leaf_spread_ns 0.278 (goal 0.35)
    PASS  clk_core   352 trunk nets, 0 unrouted, 44122.3 um on Metal4/Metal5, 0.0 um elsewhere
    FIGURE unpadded_pin_dense_cells 0
    FIGURE reserved_track_shapes 0  (power 0, signal 0, pin 0)

The spare report's bad case tied ``spare_west_00_ff0``'s scan enable to
its group's tie-low net and loaded ``spare_west_00_inv1``'s output with a
diode, and the report failed naming both (``spare_west_00_inv1 Y drives
spare_west_00_inv1_loaded``, ``spare_west_00_ff0 SCE tied by
spare_west_00_tielo0``). The placement check's bad case moved one cell
into a padded neighbour's padding site and the check stopped, naming it.
The scan shift through the eight chains, 12,146 flip-flops with the 234
spares, passed on the placed netlist, and the four-state reset check,
the clock-gate activity and pause bench bad cases, the rule reports'
bad cases and the views' checks passed.

The next table compares the run with release 1.2 (run 024).

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 024)
     - Release 1.3 (run 027)
   * - Synthesized / placed cells
     - 71,707 / 85,444
     - 70,895 / 86,515
   * - Spare cells (groups, share of placed cells)
     - none
     - 2,016 (111, 2.33%)
   * - Setup, slow, func / shift (ns)
     - +0.336 / +2.817
     - +0.287 / +0.327
   * - Hold, fast, func / shift (ns)
     - +0.087 / +0.087
     - +0.088 / +0.088
   * - clk_core leaf spread, ``make clock-report`` (ns)
     - 0.346
     - 0.278
   * - Workload power (mW), of it spare cells
     - 34.17, none
     - 36.80, 1.14 (1.82 with their own clock leaves)
   * - Global-route overflow (tracks)
     - 6,304 (release 1.1's layout)
     - 6,889
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Die area (um2) / cell area (mm2)
     - 4,212,776 / 1.503
     - 4,212,776 / 1.527
   * - Static IR drop, worst rail
     - 0.26%
     - 0.24%

The causes of the moved figures are given in *Cumin-MRX release notes*,
section 6.1. The pins of the final DEF, written out again by
``scripts/pin_table.py``, equal the committed table of release 1.2's
places. ``make channel-nets`` counts 790, 920, 950 and 1,140 nets across
the edges of channel pieces 1 west, 1 east, 2 west and 2 east (4, 1, 3
and 5 of them spare nets), against 797, 905, 977 and 1,123 in release
1.2's layout.

The release run, ``signoff run signoff/cumin_mrx.toml --release`` on this
run's database at commit ec906f6, which holds this run's recorded
figures, passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run in this run: ``make pin-places-bad``, added at commit 2b841ad
after the run started. It was run afterwards on this run's database and
passed (the pin step stopped on a table with one pin off the edge and
one left out). The sign-off command leaves the kit's extra DRC rules
out, as at every release of this size. The spare report checks dont_touch
by connections only, because the DEF holds none.
