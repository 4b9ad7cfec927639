===================================
Run 011: ECO with a session a mode
===================================

The ECO was run again on the routed database of run 010 with one session
for the shift mode and one for the functional mode, each with its own
incremental route (commit 0a361ff), and sign-off judged the timing groups
of the result (``--only slack,electrical,parasitics``).

The shift session saw what sign-off had seen, -0.670 ns on 62 endpoints,
and closed it by sizing up two loaded ``sg13g2_buf_1`` of the scan enable
tree. It added 9 load buffers and 205 hold buffers and routed 99 nets
again. The functional session then added 27 hold buffers and routed 24
nets. Each detailed route ended with no violation in under a minute.

.. list-table:: Timing groups before and after
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Setup, shift, slow
     - -0.667 ns, 62 endpoints
     - met
   * - Hold, fast, func and shift
     - met
     - 0.081 ns
   * - Pins over the load limit
     - 4
     - 0

Both groups passed every item. DRC, LVS and the rest were not run on this
trial, since run 012 takes the same ECO into the full flow.
