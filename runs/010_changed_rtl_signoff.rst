==============================================
Run 010: changed RTL with the tree builder's trunk
==============================================

Run 010 laid out the RTL with the five fixes of the second review (commit
b984ece) with the flow as it stood, that is with the tree builder's own
clock trunk and the one-session ECO of run 009, and ran the whole sign-off
on it (``build/signoff/runA``). It ran beside the designed-trunk trial so
that a complete result of the changed RTL existed early. Synthesis gave
75,465 cells and 11,903 registers, 708 cells more than the frozen RTL.

The sign-off command passed 25 checks, DRC, LVS, IR, crossings, equiv,
rtl, mutants and coverage among them, and ended SIGNOFF FAIL::

    fail setup/shift/slow_1p08V_125C: -0.66703 ns (at least 0), scan_en to
         u_symbuf.u_sram_a1.pin_data[11]$_DFF_N_/SCE; 62 of 38063 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst max_cap33732/X 329.5 fF (at most 300)
    fail synth/test=workload: BENCH FAIL workload at cycle 0: stream-2 word 0 (re beat 0):
         got tti 47 code 10 group 153 ...
    fail logic_cells: 71662 (at most 46500)
    fail record: cell area, power, wire length and slack moved from run 008

Three causes were found:

- The scan enable tree is constant in the functional mode, so the flow's
  load repair buffered it without timing, into chains of up to 35
  ``sg13g2_buf_1``, and the ECO's functional session did not time it
  either. The half-cycle shift paths into the falling-edge SRAM input
  registers then took 10.1 ns from ``scan_en``. The ECO now repairs each
  mode in a session of its own, shift first (run 011).
- The four pins over the load limit were on the same tree.
- The reset synchronizers now take the assertion to a clock edge, so the
  netlist's outputs keep their random start state for two edges after
  power-up. The bench judged a word offered at cycle 0. It now judges the
  outputs from the first core reset on, and all 22 gatesim items then
  passed on this run's netlists (``build/signoff/gatesimA``).

.. list-table:: Run 008 against run 010
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Setup, slow, func / shift
     - -0.154 ns / met
     - met / -0.667 ns
   * - Hold, fast, func and shift
     - -0.064 ns
     - met
   * - Pins over the load limit
     - 6
     - 4
   * - Cell area, power
     - 1.458 mm2, 41.8 mW
     - 1.489 mm2, 43.9 mW
   * - Trunk on Metal4 and Metal5
     - 93.52%
     - 98.25%
   * - DRC, LVS
     - clean
     - clean

The layout of run 010 is not kept as the result. Run 012 lays out the same
RTL with the designed trunk and the two-session ECO.
