=========================================================
Run 028: clean-checkout sign-off of the release 1.4 ECO
=========================================================

Run 028 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ca371a7, with ``build/`` a link to an empty folder
under ``/var/cache``. The checkout did not move during the run, which
took 2 h 13 min and ended with exit status 2. The run rebuilt
release 1.3, whose final DEF and GDS equalled run 027's digests, ran its
project checks, its sign-off and pause runs, and then built the
metal-only ECO on that database and judged it::

    SIGNOFF PASS cumin_mrx-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 1255 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  rtl          7 of 7 items passed, 2733 s
    PASS  electrical   19 of 19 items passed, 766 s
    PASS  slack        39 of 39 items passed, 783 s
    PASS  drc          3 of 3 items passed, 2686 s
    PASS  lvs          10 of 10 items passed, 2803 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PARTIAL cumin_mrx-eco_pause (not signed off): 8 passed; not run: size, equiv, rtl, ...
    PASS  goals        14 of 14 items passed, 0 s
    eco-fault-runs: race_first race_slot2 cut_no_hold cut_mixed cut_mixed_reverse hold_bist fail on release 1.3's RTL and netlist, and pass on the ECO's netlist
    PASS  mask check: only Metal1 to Metal5 and Via1 to Via4 differ
    PASS  used spares            17 spares in use with every input driven and the output on its net and loaded, ...
    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE clk_core_leaf_spread_ns 0.279 (goal 0.35)

The pause configuration gave a window of 1 cycle
(``bench_max_race_first_window_cycles``), ``re_ready`` low for at most 2
cycles after a cut TTI without bits, a pause of at most 233 cycles, a
latency of 7 cycles, one beat per two cycles and a beat taken 2 cycles
after a BIST run in the hold. Its mutants caught 29 of 30 and 19 of 20.
The survivors are ``unformed`` without reset, as in release 1.1, and
``solve_request`` inverted as the load enable of the solve context,
survivor 95 of release 1.3, argued in the testbench notes.

The frozen check took release 1.3's final DEF as its start and kept
ports, pins, pin order, outline, placement, clock tree and base layers,
with TopMetal1 and TopVia1 held too. ``equiv`` compared the layout with
the reference netlist, release 1.3's synthesis with the patched cones,
and ``rtl`` with the patched RTL. The goals held cells added, removed,
moved and resized at 0, setup and hold at 0.030 ns and power at 46.0 mW.

Release 1.3's own sign-off ended as in run 027::

    release13-digest: the final DEF and GDS equal release 1.3's
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL cumin_mrx-pause (not signed off): 7 passed; not run: coverage, size, ...

Its 18 recorded figures equalled run 027's, so the rebuilt database is
release 1.3 as signed off, and every project check of release 1.3 passed
on it again.

1. Patch
========

The patched RTL adds the register ``u_ingress.cut_hold`` and changes the
next state of ``u_canceller.re_ready`` and ``u_precoder.last_terms_busy``.
The patch script found those three registers against release 1.3's final
netlist and built their changed cones from existing nets and spare
cells. The ingress cone came out at 10 gates when rebuilt from its truth
table over 11 existing nets, against 19 when copied from the new
synthesis, and the precoder cone at 3 against 5. The gates are given in
the next table.

.. list-table:: Spare cells taken into use
   :header-rows: 1

   * - Master
     - Cells
     - Use
   * - ``sg13g2_mux2_1``
     - 1
     - ``re_ready`` next state with ``cut_hold`` as an extra term
       (``spare_east_15``)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_inv_1``
     - 3, 3, 3, 3
     - next state of ``u_ingress.cut_hold`` (10 cells) and of
       ``u_precoder.last_terms_busy`` (2 of its 3)
   * - ``sg13g2_a21oi_1``
     - 1
     - next state of ``u_precoder.last_terms_busy``
   * - ``sg13g2_buf_4``
     - 2
     - ``cut_hold``'s fan-out and the ingress cone's long net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``u_ingress.cut_hold`` (``spare_band_07_ff0``)

The spares lie in nine groups: 9 cells in the north band, 7 in the west
region and 1 in the east region. The farthest lies 641.7 um from a fixed
pin that it connects to, and the longest new net,
``top_eco_buffer_1``, spans 1,194.9 um (half perimeter).

The new register is ``spare_band_07_ff0``, a spare scan flip-flop on clk_core whose
D input alone was rewired. Its reset net was proved to be the RTL
register's core reset, so it stays. The 14 tie nets that the patch
touched all started at the fanout limit of 8 loads and ended at 5 to 7.
Two inputs whose function needs a constant stay on their own group's tie
net. The first patch of this release connected a spare gate to the
``ds_tti_first`` port net ahead of its port buffer, which sign-off's
electrical check refused in a trial. The script now takes only the port
buffer's output.

2. Layout
=========

The 47 changed nets were routed from Metal2 to Metal5 in a session in
which every other net was held as special wiring, and their wiring was
spliced into release 1.3's DEF with the connections changed::

    [INFO FLW-0972] 85999 nets held with 1670344 shapes, 47 nets to route
    [INFO FLW-0974] route: 0 violations, 0 antenna violations, 0 nets unrouted , 0 held nets released
    [INFO FLW-0975] spliced layout: 0 violations, 0 wiring faults, 0 antenna violations

The layout check compares the final DEF with release 1.3's::

    FIGURE cells_added 0
    FIGURE cells_removed 0
    FIGURE cells_resized 0
    FIGURE cells_moved 0
    FIGURE nets_added 16
    FIGURE pins_moved 49
    FIGURE nets_rewired 47
    FIGURE nets_rewired_not_changed 0
    PASS  SPECIALNETS unchanged

    Layer      Shapes before   Shapes after   Wire after (um)
    Via1                 202            218              0.00
    Metal2               266            382           1144.47
    Via2                 131            216              0.00
    Metal3               161            326           4286.22
    Via3                  33            104              0.00
    Metal4                35            123            983.70
    Via4                  10            112              0.00
    Metal5                 5             58           2539.14

    Held mask  XOR polygons   XOR area (um2)
    Metal1                0            0.000
    TopVia1               0            0.000
    TopMetal1             0            0.000
    VERDICT PASS

The shapes are those of the 47 changed nets before and after. The
layout check's bad cases (a patch that names a pin its cell lacks, an
unrouted splice, a spliced DEF with a short, an open and antennas, a
final DEF with ten faults, and a GDS with a via taken out and a Metal1
square added) were each rejected in the same run.

The mask check compares the ECO's GDS with release 1.3's, layer by
layer. The layers that differ are given below with their changed shapes.
The Metal1 shapes are the enclosures of new and removed Via1 cuts, which
lie inside the cells' Metal1 pins, so the merged Metal1 geometry is
unchanged (XOR area 0). Every layer below Metal1, TopVia1 and TopMetal1
are the same::

    layer                      gds  class    start shapes     eco shapes    changed  status
    Activ.drawing             1/0   base          5924359        5924359          0  same
    GatPoly.drawing           5/0   base          4639128        4639128          0  same
    Cont.drawing              6/0   base         12371447       12371447          0  same
    Metal1.drawing            8/0   metal         9818978        9818994         60  differs
    Metal2.drawing           10/0   metal         4884682        4884899        715  differs
    Via1.drawing             19/0   metal         3680548        3680564         60  differs
    Via2.drawing             29/0   metal         1827463        1827548        251  differs
    Metal3.drawing           30/0   metal         2147963        2148284        831  differs
    Via3.drawing             49/0   metal          884942         885013        137  differs
    Metal4.drawing           50/0   metal          442861         443122        417  differs
    Via4.drawing             66/0   metal          200668         200770        122  differs
    Metal5.drawing           67/0   metal          154645         154800        185  differs
    TopVia1.drawing         125/0   top             10102          10102          0  same
    TopMetal1.drawing       126/0   top             10244          10244          0  same
    PASS  mask check: only Metal1 to Metal5 and Via1 to Via4 differ

The start's GDS digest was checked against run 027's in the same step
(``4f20494e...``), and the ECO's GDS digest is ``cc3f4711...`` (dates
zeroed). The mask check's bad case, a copy of release 1.3's GDS with
``u_combiner._19390_`` moved by one site, failed on Activ, GatPoly,
Cont, pSD and NWell and named the cell.

A trial route with Metal4 as the top layer was also made on the same
patch. It routed clean, but Metal5 and Via4 still changed, because the
changed nets' old wiring on Metal5 is taken out, and func setup fell to
-0.212 ns at the slow corner. Metal5 was kept.

3. Timing
=========

Sign-off's slack check of the ECO gives the worst paths below, each at
the corner where it is least::

    setup/func/slow_1p08V_125C   0.087038 ns, ds_valid to spare_band_07_ff0/D
    hold/func/fast_1p32V_m40C    0.088024 ns, u_chest.g_finger[4].sum[87]$_DFF_P_/Q to u_chest.g_finger[1].sum[87]$_DFF_P_/SCD
    setup/shift/slow_1p08V_125C  0.32668 ns, scan_en to u_symbuf.u_sram_b1.pin_data[14]$_DFF_N_/SCE

The func setup path is the new register's: ``ds_valid`` through its port
buffer and the ingress's handshake logic, then the rebuilt cone of
``cut_hold`` on spares in the west region and the north band, to
``spare_band_07_ff0`` in the band. The patch script's estimate from
placement was 0.293 ns on that path, and the routed wires of 1 ns slew
take the rest. It meets the goal of 0.030 ns, but it is the block's least
margin. The patch's own timing check (``make eco-timing``, placement
estimates) gave 0.173 ns setup and 0.467 ns hold through the touched nets,
and the ECO layout's timing of both modes, at both corners, passed at
0.030 ns after it was seen to fail at 1.0 ns.

The ``scan_en`` tree is unchanged by the ECO: none of its nets was
rewired. Its worst path, to ``u_symbuf.u_sram_b1.pin_data[14]``, a
falling-edge SRAM input register, runs from the port buffer through 30
``sg13g2_buf_1`` repair buffers and 2 inverters, 32 stages in all, and
arrives after 8.75 ns. The register captures half a 40 ns shift period
after the launch, so shift setup has 0.327 ns at the slow corner, as in
run 027.

4. Against release 1.3
======================

The next table compares the run with release 1.3 (run 027).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 027)
     - Release 1.4 (run 028)
   * - Synthesized cells (sign-off's ``synth_cells``)
     - 70,885
     - 70,901 (reference netlist)
   * - Placed cells, spare cells in use
     - 86,515, none
     - 86,515, 17
   * - Cells added / removed / moved / resized
     - (new layout)
     - 0 / 0 / 0 / 0
   * - Setup, slow, func / shift (ns)
     - +0.287 / +0.327
     - +0.087 / +0.327
   * - Hold, fast, func / shift (ns)
     - +0.088 / +0.088
     - +0.088 / +0.088
   * - clk_core leaf spread, ``make clock-report`` (ns)
     - 0.278
     - 0.279
   * - Workload power (mW)
     - 36.80
     - 36.81
   * - Wire length (mm)
     - 6,580.3
     - 6,586.4
   * - Timed endpoints
     - 68,353
     - 68,355
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop, worst rail
     - 0.24%
     - 0.24% (2.9 mV)
   * - Spare groups complete, farthest site from one
     - 111, 146.2 um
     - 102, 272.8 um (a note)
   * - Latest dropped first beat after the cutting ``ds_`` transfer (cycles)
     - 15
     - 1
   * - ``re_ready`` low after a cut TTI without bits (cycles)
     - 199
     - 2

The workload power breaks down as 13.9 mW in the clock networks, 15.5 mW
in the registers and 1.14 mW in the 2,016 spare cells, the 17 in use
among them (``make power-report``). The worst static drop is 0.24%
(2.87 mV on VSS).

The release run, ``signoff run signoff/cumin_mrx_eco.toml --release`` on
this run's database at commit 064f41e, which holds this run's recorded
figures, passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx-eco: 31 passed; not applicable: rebuilt, levels, faults

5. Not run or not met
=====================

The ECO's sign-off and pause configurations inside ``make signoff``
started before the patched model was written, since
``eco/design.json`` and ``eco/design_pause.json`` name it in the ECO tree
and only the ECO's case check wrote it, later in the run. Their design
check failed (``fail files: 1 named files do not exist:
build/eco/tree/model/mrx_model.py``). The sign-off was stopped about ten
minutes in. The pause configuration ran to its end, with every other
check and all 14 goals passed. Once the case check had written the
model, both were run again by hand on the same database and checkout, as
``signoff run signoff/cumin_mrx_eco.toml --out
build/signoff/cumin_mrx-eco -j 8 --record`` and ``signoff run
signoff/cumin_mrx_eco_pause.toml --only
lock,design,bench,gatesim,coverage,mutants,placement,goals --out
build/signoff/cumin_mrx-eco_pause -j 4``, and their results are the ones
given above. Commit 66d9764 makes ``make signoff`` write the patched RTL
and model before the sign-off runs. It has not been run from a clean
checkout since, so ``make signoff`` of run 028 itself ended with exit
status 1 on that one failure.

The sign-off command leaves the kit's extra DRC rules out, as at every
release of this size. ``cut_gap``, added to the pause runs in this
release, ran in Verilator (sign-off) but not in the project's simulator.
The route kept every unchanged net's wiring, so no held net was rerouted,
but each changed net was rerouted whole, and its old Metal5 and Via4
shapes went with it.

The power report and the views of ``make signoff`` failed in the run,
because they read the ECO's sign-off folder, which the stopped run had
left without a report. They were made again by hand after the release
run, which writes the same folder with the same DEF's extraction:
``make power-report`` passed. ``make views`` failed once more, because
the views' SPEF copies had been taken, in the failed run, from the
flow's own extraction, and their target depends on the database alone,
so the choice was kept. With those copies removed, ``make views`` took
sign-off's extraction and passed every check, the port check at all
three corners included, and ``cumin_mrx_spares.csv`` marks the 17 spares
in use. A SPEF copy that keeps a stale source this way is a weakness of
the views' rules.
