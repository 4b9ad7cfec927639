==========================================
Run 017: clean-checkout rebuild, sign-off
==========================================

Run 017 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 3dc4fcc, with ``build/`` a link to an empty folder
under ``/var/cache``. It synthesized the RTL (75,928 standard cells and
11,906 registers), laid it out to GDS with the ECO at 8 threads, ran the
project's checks, the whole sign-off command and ``make views``, and ended
with exit status 0 in 32 minutes::

    VERDICT PASS (0 of 23 items failed)                       floorplan check
    VERDICT PASS                                              supply check
    VERDICT PASS                                              scan shift
    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE unpadded_pin_dense_cells 0
    FIGURE reserved_track_shapes 0  (power 0, signal 0, pin 0)
    PASS  lvs          10 of 10 items passed, 935 s
    PASS  drc          3 of 3 items passed, 982 s
    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bad inputs of the floorplan, grid, scan and rule checks failed as they
must, the cases equalled their generator's output, and the four-state
reset check passed. The sign-off figures are in ``runs/signoff.csv``.

1. Layout
=========

Global routing ended with 6,714 tracks of overflow, all in the two pin
channels, on 4,430 gcell edges and with 792 edges short of tracks. Its
tightest area, from (1454.4, 648.0) to (1483.2, 676.8) um, held 136% of
what detailed routing can fill, and 2.2% of the die was above 100%.
Detailed routing took 148 s with no violation. The router's lines are kept
with the tool notes.

The ECO's shift session changed 394 cells and routed 166 nets again in
7.0 s, the functional session 57 cells and 30 nets in 3.9 s. The clk_core
trunk has 499 nets and 55,140 um of wire, all on Metal4 and Metal5.

.. list-table:: Run 014 against run 017
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 017
   * - Global-route overflow (tracks)
     - 11,068
     - 6,714
   * - Worst setup slack, func / shift, slow (ns)
     - 0.000 / 0.000 (latch)
     - 0.148 / 0.312
   * - Worst hold slack, fast (ns)
     - 0.062
     - 0.097
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.801
     - 0.314
   * - clk_core latency / skew, sign-off (ns)
     - 1.52 / 0.76
     - 2.02 / 0.30
   * - Hold buffers in the final database
     - 1,145
     - 1,010
   * - Clock power / total power (mW)
     - 15.81 / 48.40
     - 19.14 / 51.11
   * - Static IR drop, worst rail
     - 0.27% (run 013)
     - 0.26% (3.1 mV)
   * - Placed cells, cell area
     - 88,838, 1.524 mm2 (run 013)
     - 90,237, 1.536 mm2
   * - Functional ECO route
     - 6.7 s
     - 3.9 s

2. Worst paths
==============

.. list-table:: Five worst setup paths of each mode, slow corner
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Path
   * - func
     - 0.148
     - ``u_precoder.u_solver.toint_value[1]`` to ``u_precoder.u_solver.m12_re[0]``
   * - func
     - 0.159
     - ``u_precoder.u_solver.toint_value[1]`` to ``u_precoder.u_solver.m11[0]``
   * - func
     - 0.180
     - ``u_precoder.u_solver.toint_value[1]`` to ``u_precoder.u_solver.m12_im[0]``
   * - func
     - 0.227
     - ``u_combiner.s1_stage_rx[11]`` to ``u_combiner.s2_stage_re[23]``
   * - func
     - 0.268
     - ``u_precoder.u_solver.exponent_largest[0]`` to ``u_precoder.u_solver.m11[12]``
   * - shift
     - 0.312
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_addr[0]``
   * - shift
     - 0.312
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_bist_men``
   * - shift
     - 0.315
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_men``
   * - shift
     - 0.316
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_addr[6]``
   * - shift
     - 0.555
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_addr[7]``

.. list-table:: Worst hold paths, fast corner, both modes
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - 0.097
     - ``s_axi_wdata[3]`` to ``u_regs.write_data[3]``
   * - 0.099
     - ``u_symbuf.terms_a0[62]`` to ``u_symbuf.terms_b1[61]``
   * - 0.100
     - ``u_symbuf.terms_a0[50]`` to ``u_symbuf.terms_b1[50]``
   * - 0.100
     - ``s_axi_araddr[3]`` to ``u_regs.read_address[3]``
   * - 0.101
     - ``s_axi_awaddr[3]`` to ``u_regs.write_address[3]``

The worst setup paths are real ones in the solver's integer conversion
and the combiner, with 0.148 ns to spare against the ECO's margin of
0.03 ns. No latch borrows time on a setup path any more.

3. Clock tree
=============

``make clock-report`` on the final database with the ECO's slow
extraction gave, in ns:

.. list-table:: Insertion delay at the slow corner, run 017
   :header-rows: 1

   * - Group
     - Pins
     - Min
     - Max
     - Spread
   * - clk_core registers
     - 11,606
     - 1.942
     - 2.257
     - 0.314
   * - behind a clock gate
     - 7,476
     - 1.952
     - 2.257
     - 0.305
   * - free
     - 4,130
     - 1.942
     - 2.255
     - 0.312
   * - clk_core SRAM clock pins
     - 10
     - 1.916
     - 2.184
     - 0.268
   * - clk_bus registers
     - 144
     - 0.613
     - 0.856
     - 0.243
   * - clk_cfg registers
     - 156
     - 2.119
     - 2.134
     - 0.014

::

    FIGURE clk_core_leaf_spread_ns 0.314 (goal 0.35)

The padding put 318 buffers ahead of early branches, after the tree
and again on the global routes. It lengthened the insertion delay by about
0.4 ns and cost 3.3 mW of clock power against run 014, and the hold
buffers fell by 135.

4. Views
========

``make views`` built the views of section 2 of the integration notes from
this database, and each of their checks failed first on its bad input::

    total           589    589
    FIGURE obs_on_reserved_tracks 0.0000 um2 of 401163.26 um2 (751 tracks, 0.2 um wide)
    FIGURE slow  clk_core  rising_edge    2.589   4.342
    FIGURE typ   clk_core  rising_edge    1.680   2.852
    FIGURE fast  clk_core  rising_edge    1.173   1.959

5. Release run
==============

``signoff run signoff/cumin_mrx.toml --release`` on the same database,
with the release bars, passed as well, and its ``record`` check found the
figures equal to those of ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1094 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

6. What stays open
==================

The global-route overflow is half of run 014's, but not zero; the trials
of run 015 name its cause. Everything else that the sign-off command and
the project's checks judge passed.
