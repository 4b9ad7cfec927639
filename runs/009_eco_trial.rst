=======================================
Run 009: ECO trial on the routed layout
=======================================

Run 008 missed setup by 0.154 ns in the solver, hold by 0.007 ns at the
``re_data`` inputs and by 0.064 ns at ``scan_in[7]`` in shift, and six
pins were over their load limit. The flow had met all of them with its own
wire estimates, so the ECO was tried on the routed database of run 008
(flow at commit 193b9bd, ECO at commit 35f1077) before the next full run.

The first trial extracted the wires with the router's own extraction and
found no setup miss at all. Two causes were found by timing the worst
solver path (``toint_value[0]`` to ``t21_im[9]``) with each extraction:

- Sign-off scales the wire capacitance of its one extraction by 1.12 at
  the slow corner and by 0.88 at the fast corner (``*C_UNIT`` of its
  SPEF files). The flow and the first trial used 1.0.
- The router's extraction gives 3% more capacitance in all than the
  sign-off extraction, spread differently over the nets. The open
  OpenROAD build, reading the routed DEF with the same kit rules, writes a
  SPEF equal to sign-off's but for its date and scale.

.. list-table:: Worst solver path at the slow corner, by extraction
   :header-rows: 1

   * - Extraction
     - Load on ``rebuffer29105/X``
     - Slack
   * - router's own, scale 1.0
     - 0.19 pF
     - +0.29 ns
   * - open build, scale 1.0
     - 0.19 pF
     - +0.23 ns
   * - open build, scale 1.12 (as sign-off)
     - 0.21 pF
     - -0.155 ns
   * - sign-off, run 008
     - 0.210 pF
     - -0.154 ns

The ECO now extracts the routed DEF with the open build, scales it per
corner and reads the SDC between two reads of the SPEF, as sign-off does.
It then saw what sign-off saw: setup -0.155 ns (TNS -1.343 ns), hold
-0.007 ns, and at the fast corner in shift -0.069 ns at the divider's scan
input. The repair resized 57 cells, added 2 load buffers, 183 hold buffers
and one delay cell at that scan pin, and routed 99 nets again. The
incremental detailed route took 17 s and ended with no violation.

A sign-off run of the timing groups on the result (``--only
slack,electrical,parasitics``) gave::

    PASS  parasitics   3 of 3 items passed
    slack: 40 of 40 timing items pass; hold 0.079 ns (func and shift, fast)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_symbuf.u_sram_b3.read_data[21]$_DFF_P_/Q 301.6 fF (at most 300)

.. list-table:: Before and after the ECO trial
   :header-rows: 1

   * - Figure
     - Run 008
     - After the ECO
   * - Setup, slow, func
     - -0.154 ns, 18 endpoints
     - met
   * - Hold, fast, func / shift
     - -0.007 / -0.064 ns
     - 0.079 / 0.079 ns
   * - Pins over the load limit
     - 6
     - 1 (1.6 fF over)

The load repair now keeps a margin of 5% of the limits. DRC, LVS and the
rest of sign-off were not run on the trial, because the next full run
lays out the changed RTL from the start and runs the ECO as a stage.
