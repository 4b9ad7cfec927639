==========================================
Run 013: split tap fanout, whole sign-off
==========================================

Run 013 is run 012 restarted at the clock tree, after the tree step
learned to split a clock net over the fanout limit (commit 8ef44e6,
reusing run 012's placement). The two taps of run 012 were split::

    [INFO FLW-0956] clk_core_tap_channel2_sink_3: 11 loads split into 2 groups
    [INFO FLW-0956] clk_bus_tap_band_3: 10 loads split into 2 groups

The router held 325 trunk nets to Metal4 and Metal5 and drew 1,645 pin
stacks, none missing. Global routing ended with 11,068 tracks of overflow,
mostly in the column gap and channel 2 as in the runs before, and detailed
routing took 6 min 51 s at 8 threads with no violation. The ECO's shift
session changed 260 cells and routed 159 nets again, the functional
session 34 cells and 20 nets, each ending with no violation.

The whole sign-off run (``build/signoff/cumin_mrx_013``, recorded in
``runs/signoff.csv``) passed 28 checks and ended::

    OPEN  goals        2 of 3 items passed
            fail logic_cells: 71662 (at most 46500) [open]
    SIGNOFF OPEN cumin_mrx (not signed off): 28 passed; open: goals

.. list-table:: Main figures of runs 012 and 013
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup, slow, func and shift
     - met
     - met
   * - Hold, fast, func and shift
     - 0.078 ns
     - 0.062 ns
   * - Pins over a fanout limit
     - 2 (11 and 10 against 8)
     - 0
   * - Clock latency, skew (clk_core)
     - 1.50 / 0.77 ns
     - 1.52 / 0.76 ns
   * - Static IR drop, worst rail
     - 0.27%
     - 0.27% (3.3 mV)
   * - Power, workload
     - 48.3 mW
     - 48.4 mW
   * - Placed cells, cell area
     - 88,732, 1.522 mm2
     - 88,838, 1.524 mm2
   * - DRC, LVS
     - clean
     - clean

The project's rule reports on the routed database::

    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE unpadded_pin_dense_cells 0
    FIGURE reserved_track_shapes 0  (power 0, signal 0, pin 0)

The floorplan check passed 23 of 23 items (utilization 0.527 of the
changed RTL in the outline of the freeze), the supply check passed, and
the scan shift simulation flushed all eight chains (1,487 and 1,488 flops)
with no wrong bit. The only open item is the size goal, which no layout
run can close.

``make views`` then wrote the hand-off views from this database, with
sign-off's extraction of each corner. The abstract's own checks gave::

    total           589    589
    FIGURE obs_on_reserved_tracks 0.0000 um2 of 401163.26 um2 (751 tracks, 0.2 um wide)
    FIGURE slow  clk_core  rising_edge    2.100   3.718
    FIGURE typ   clk_core  rising_edge    1.377   2.472
    FIGURE fast  clk_core  rising_edge    0.964   1.705

Every pin of the netlist is in the LEF, no Metal5 obstruction covers a
reserved track, and every clock-to-output arc is shortest at the fast
corner and longest at the slow one.

