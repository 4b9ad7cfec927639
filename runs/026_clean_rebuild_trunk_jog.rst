====================================================================
Run 026: clean-checkout sign-off of release 1.3, trunk rule and pins
====================================================================

Run 026 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 19c1411, with ``build/`` a link to an empty folder
under ``/var/cache``. The checkout did not move during the run. The
layout was the same as trial 4 of run 025: every stage's database had the
same digest up to the clock tree, and its sign-off figures equal trial
4's. The sign-off command ended ``SIGNOFF PASS`` with 29 checks (``record``
not applicable with ``--record``), and the pause configuration passed its
7 checks (``SIGNOFF PARTIAL`` by construction).

One project check failed, the trunk rule of ``make rules``. A clock tree
net below a clk_core tap, ``clknet_4_6__f_clk_core_tap_band_sink_3``, had
a Metal3 segment of 0.015 um. The router had offset the Via2 and Via3 of
the stack down to the pin of the leaf driver ``clkbuf_leaf_7``, and
joined them on Metal3. The report printed 0.0 um elsewhere and still
failed, since any length off Metal4 and Metal5 counts. The segment lies
within the pads of the two vias and carries no length, so it is part of
the via stack, which the rule leaves out. The report now counts a segment
below Metal4 that is shorter than its layer's minimum width with the vias
and names each one (commit 36151d2). The bad trunk case still fails with
9 um on Metal2. On run 026's final DEF the corrected report passes::

    PASS  clk_core   362 trunk nets, 0 unrouted, 45812.4 um on Metal4/Metal5, 0.0 um elsewhere
          1 via-stack jogs below Metal4, each shorter than its layer's minimum width, counted
          with the vias: clknet_4_6__f_clk_core_tap_band_sink_3 Metal3 0.015 um

Every other project check passed. ``make views`` stopped on the same
trunk report, which it copies into the views.

A comparison of run 026's abstract with release 1.2's then showed that
578 of the 591 pins had moved within their edges, by up to 1,074 um,
because the pin placer orders each group by the placement. A second clean
run, at commit 36151d2 with the corrected trunk rule, was stopped during
its layout, and the pins are now placed from a table of release 1.2's
places (trial 5 of run 025). Run 026 is kept as the record of both
misses. Its figures are not those of the release, which come from run
027.
