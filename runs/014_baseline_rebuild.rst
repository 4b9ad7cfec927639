=======================================
Run 014: baseline rebuilt on a new host
=======================================

Run 014 rebuilt the layout of commit 7990781 (the RTL and flow of run 013)
from an empty build folder, synthesis to the ECO and fill, at 4 and 8
threads. It is the reference for the closure work that followed. Sign-off
judged it with ``--only slack,electrical,clocks`` and ``--only power``; no
whole sign-off run was made on it.

Global routing ended as in run 013, with 11,068 tracks of overflow on
6,397 gcell edges and 1,313 edges short of tracks. Its tightest area, from
(2232.0, 633.6) to (2260.8, 662.4) um, held 167% of what detailed routing
can fill, and 4.2% of the die was above 100%. The router's lines are kept
with the tool notes.

Both ECO sessions routed their changes in seconds, not minutes as in runs
010 to 013. The functional session inserted 22 hold buffers and its
incremental route met 259 markers in its first pass and none in the
second::

    [INFO DRT-0199]   Number of violations = 259.
    [INFO DRT-0199]   Number of violations = 0.

That detailed routing took 6.66 s of wall time and 14.15 s of CPU time,
with a peak of 1,425 MB. The shift session took 12.5 s. The slow routes of
the earlier runs did not come back on this host and router build, so their
cause could not be examined further.

1. Worst paths
==============

Sign-off's slack run passed 39 of 39 items, with these worst paths.

.. list-table:: Five worst setup paths of each mode, slow corner
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Path
   * - func
     - 0.000
     - ``u_symbuf.u_sram_b0.pin_data[1]`` to ``scan_lockup_5_0`` (latch, 0.731 ns borrowed)
   * - func
     - 0.238
     - ``u_mbist.state[0]`` to itself
   * - func
     - 0.347
     - ``u_symbuf.u_sram_a4.read_data[10]`` to ``u_mbist.mbist_fail``
   * - func
     - 0.394
     - ``u_precoder.u_solver.toint_valid`` to ``u_precoder.u_solver.m12_re[3]``
   * - func
     - 0.573
     - ``u_combiner.context_group[4]`` to ``u_canceller.re_ready``
   * - shift
     - 0.000
     - ``u_symbuf.u_sram_b0.pin_data[1]`` to ``scan_lockup_5_0`` (the same latch)
   * - shift
     - 0.326
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_bist_addr[5]``
   * - shift
     - 0.327
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_addr[5]``
   * - shift
     - 0.328
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_wen``
   * - shift
     - 0.329
     - ``scan_en`` to ``u_symbuf.u_sram_b1.pin_bist_addr[4]``

The zero slack is no miss. Chain 5 passes from the falling-edge pin
registers of ``u_sram_b0`` to rising-edge registers through a lockup latch
that is open while clk_core is low. The bit leaves at the falling edge,
reaches the latch as it opens, and the latch borrows 0.731 ns::

     0.7314    6.0807   time borrowed from endpoint
                                        6.0807   data required time
                                       -6.0807   data arrival time
                                        0.0000   slack (MET)

From the falling to the rising edge of one clock the next stage takes the
bit half a period after it leaves, so the latch is not needed there. It
was removed at its cause, in the stitching step (commit 13e1461).

.. list-table:: Worst hold paths, fast corner, both modes
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - 0.062
     - ``bus_in_ctrl[15]`` to ``u_feedthrough.bus_out_ctrl[15]``
   * - 0.063
     - ``bus_in_ctrl[13]`` to ``u_feedthrough.bus_out_ctrl[13]``
   * - 0.068
     - ``bus_in_ctrl[14]`` to ``u_feedthrough.bus_out_ctrl[14]``
   * - 0.070
     - ``bus_in_data[125]`` to ``u_feedthrough.bus_out_data[125]``
   * - 0.093
     - ``u_chest.g_finger[2].sum[48]`` to ``u_chest.g_finger[5].sum[48]``

2. Clock tree
=============

``flow/clock_report.tcl`` read the routed database with the ECO's slow
extraction (capacitance times 1.12) and gave, in ns:

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1

   * - Group
     - Pins
     - Min
     - Max
     - Spread
   * - clk_core registers
     - 11,603
     - 1.129
     - 1.930
     - 0.801
   * - behind a clock gate
     - 7,476
     - 1.312
     - 1.930
     - 0.618
   * - free
     - 4,127
     - 1.129
     - 1.608
     - 0.479
   * - clk_core SRAM clock pins
     - 10
     - 1.270
     - 1.608
     - 0.338
   * - clk_bus registers
     - 144
     - 0.445
     - 0.801
     - 0.357
   * - clk_cfg registers
     - 156
     - 1.590
     - 1.600
     - 0.010

The spread comes from three sources. The taps lie from 1.19 to 1.43 ns
after the port (at placement), because the band taps sit next to the
spine while the channel taps hang on 1,000 um drops down the column gap.
A branch behind a clock gate arrives 0.2 to 0.5 ns later than a free one,
since the gate and the tree below it add one or two stages and gates with
many registers get deeper trees (``u_canceller.stage_e``, six stages).
The SRAM pins follow the register tree of their channel and add nothing
of their own.

The clock tree and clock gates drew 14.71 mW of the 48.40 mW of the
workload (sign-off's power run, instances with a clock buffer, trunk, tap
or clock gate cell summed). The final database holds 1,145 hold buffers;
the flow inserted 734 after the tree, 209 at global route and 202 in the
ECO.
