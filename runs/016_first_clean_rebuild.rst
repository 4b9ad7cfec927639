======================================
Run 016: first clean-checkout rebuild
======================================

Run 016 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ed571ad, with ``build/`` a link to an empty folder.
It rebuilt synthesis (75,928 standard cells), the layout to GDS with the
ECO, ran the project's checks, the whole sign-off command and the views.
Global routing ended with 7,262 tracks of overflow, and detailed routing
with no violation. The sign-off command passed::

    PASS  lvs          10 of 10 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cumin_mrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The target still failed, on the trunk rule report and on the views, which
run the same report::

    FAIL  clk_core   551 trunk nets, 0 unrouted, 60301.2 um on Metal4/Metal5, 0.8 um elsewhere (Metal3 0.8 Metal4 29860.6 Metal5 30440.5)
    FAILED rules
    FAILED views

The wire off the trunk layers was a 0.83 um Metal3 jog between two trunk
pin stacks on ``clknet_leaf_8_clk_core_tap_channel2_sink_3``. That net is a
leaf net: its loads are the inverters of eight falling-edge pin registers
of ``u_sram_b2`` and ``u_sram_b3``. The flow and the rule script both took
a net whose loads are all repeaters for a trunk, while the rule of the
specification ends the trunk at the last buffer ahead of the leaf
clusters. Both now treat the inverter of one register as part of its leaf
(commit 0187662 in the flow's trunk search and in the rule script).

A trial with that fix (F4 in the manner of run 015) then showed 0.41 um of
Metal3 on a real trunk net, ``clknet_2_0_0_clk_core_tap_band_sink_2``, at
(539.6, 938.7) um: the router stepped down to Metal3 to pass the Metal4
jog of a rail stack, which the tree's non-default rule of double spacing
kept the Metal4 wire from passing. Trunk nets now take the default
spacing (next commit), and the rule is judged again in run 017.

The other figures of run 016, which run 017 repeats on the same netlist
and floorplan, are listed there.
