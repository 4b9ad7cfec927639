=====================================================
Run 012: designed clock trunks and the two-session ECO
=====================================================

Run 012 laid out the changed RTL (as run 010) with the designed clock
trunks and the ECO with one session for each mode (flow at commit
f474dfc, where the trunk buffers were renamed apart from their nets), and
ran the whole sign-off on it (``build/signoff/cumin_mrx``, with
``--record``).

The trunk script placed 41 clk_core taps below a root under the port, a
Metal5 spine along the foot of the north band, Metal4 drops into the west
region, the column gap and the east region and Metal5 runs along both
pin channels, and short trunks for clk_cfg and clk_bus. The router held
321 trunk nets to Metal4 and Metal5 and drew 1,637 fixed via stacks into
their pins, none missing. Detailed routing took 12 min 55 s at 8 threads,
against 3 min without the stacks, and ended with no violation.

The ECO's shift session found -0.657 ns on 78 endpoints of the scan enable
tree and closed it, with 14 cells resized, 18 load buffers and 175 hold
buffers. The functional session resized 7 cells and added 19 buffers. Its
incremental route needed 17 min to clear 8 spacing markers next to the
fixed stacks, and ended clean.

The sign-off command passed 27 checks, and ended SIGNOFF FAIL on one::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst
         clk_core_tap_channel2_sink_3_buffer/X 11 (at most 8),
         clk_bus_tap_band_3_buffer/X 10 (at most 8)
    open logic_cells: 71662 (at most 46500)

The tree builder keeps each leaf cluster within the fanout limit, but it
hung all 11 and 10 clusters of two taps on the tap itself. The clock tree
step now splits every clock net over the limit into groups behind a tap
buffer each (run 013).

.. list-table:: Main figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Setup, slow, func and shift
     - -0.154 ns / met
     - met
   * - Hold, fast, func and shift
     - -0.064 ns
     - 0.078 ns
   * - Clock latency, skew (clk_core)
     - 1.93 / 0.82 ns
     - 1.50 / 0.77 ns
   * - Trunk on Metal4 and Metal5
     - 93.52%
     - 100.00%
   * - Static IR drop, worst rail
     - 0.18%
     - 0.27% (3.2 mV)
   * - Power, workload
     - 41.8 mW
     - 48.3 mW
   * - Placed cells, cell area
     - 87,159, 1.458 mm2
     - 88,732, 1.522 mm2
   * - DRC, LVS
     - clean
     - clean
