=====================================================================
Run 032: clean-checkout sign-off of commit e587471, trunk rule missed
=====================================================================

Run 032 was ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit e587471, the RTL of both mends with the flow of
trial f (run 031). It took 19 min 19 s and ended with exit status 2.

The block's sign-off gave ``SIGNOFF PASS`` with 28 checks, and the pause
configuration passed its six checks. Every project check passed except
the trunk rule, which ``make rules`` and the hand-off views both run::

    FAIL  clk_core   393 trunk nets, 0 unrouted, 44760.2 um on Metal4/Metal5,
          319.2 um elsewhere (Metal2 163.2 Metal3 156.0 Metal4 20940.7 Metal5 23819.5)
    FIGURE trunk_on_metal4_metal5 99.40 %

The ECO's clock padding on the extracted wires added 58 buffers. Each
pad made a new net whose loads are all repeaters, which the trunk rule
counts as a trunk net, but the ECO routed these nets on any layer. The
ECO now holds every trunk net to Metal4 and Metal5 after the padding, as
the global route does, with the net search moved into
``flow/clock_trunk_nets.tcl`` for both.

Its figures (setup +0.380 ns, hold +0.081 ns, 37.66 mW, 74,933
synthesized cells, wire length 6,865.5 mm) were recorded by the run in
its clone and are not kept, since run 033 built the release.
