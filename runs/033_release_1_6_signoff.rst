=====================================================
Run 033: clean-checkout sign-off of release 1.6
=====================================================

Run 033 was ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 1f497be, the RTL of both mends with the flow of
trial g6 (run 031). It took 21 min 56 s and ended with exit status 0:
every project check passed, the block's sign-off gave ``SIGNOFF PASS``
with 28 checks (lock, frozen, rebuilt, levels, faults and record not
applicable), and the pause configuration passed its six checks. Its
figures went to ``runs/signoff.csv``.

The lines below are from its logs::

    PASS  utilization            0.528 at freeze (1346706 um2 over 2552752 um2 free core), target 0.52;
                                 now 0.538 (1372721 um2 of 74933 synthesized cells)
    PASS  placement density      0.575 with the layout's own cells (1467937 um2), 0.538 synthesized, limit 0.60
    FIGURE trunk_on_metal4_metal5 100.00 %
    FIGURE clk_core_leaf_spread_ns 0.290 (goal 0.35)
    FIGURE spare_reach_um 148.1 (site (2230.9 519.8) in east, 336018 sites sampled 2 um apart)
    SIGNOFF PASS cumin_mrx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The next table compares it with release 1.5's run 030.

=====================================  ==================  ==================
Figure                                 Run 030             Run 033
=====================================  ==================  ==================
Synthesized cells                      72,841              74,933
Placed cells                           89,520              92,290
Setup, slow, func / shift (ns)         0.173 / 0.441       0.379 / 2.736
Hold, fast (ns)                        0.079               0.081
clk_core leaf spread (ns)              0.349               0.290
Workload power, of it clocks (mW)      37.03, 13.9         37.66, 14.09
Wire length (mm)                       6,861.4             6,866.0
Global-route overflow (tracks)         11,093              11,027
DRC markers, LVS                       0, clean            0, clean
Static IR drop, worst rail             0.23%               0.233% (2.80 mV)
Spare reach (um)                       145.7               148.1
=====================================  ==================  ==================

The mutants of the block's configuration scored 28 of 30 and 20 of 20,
with ``unformed`` and ``low_pass_q`` surviving, and those of the pause
configuration 28 of 30 and 19 of 20, with ``unformed``, survivor 27
(``!solver_busy`` stuck at 1 in ``solve_start``) and survivor 103
(``solve_request`` inverted as the load enable of the solve context).
These are the changes that survived in release 1.5. They were not
applied again by hand to this RTL. Coverage by the design's own bench was
98.6% of lines and 97.1% of branches. The lock check was not applicable
in the clone, which holds no copy of the locked files beside it.

The release run ``signoff run signoff/cumin_mrx.toml --release`` on run
033's database at the release commit e69f383 gave ``SIGNOFF PASS`` with 29
checks, its 18 recorded figures equal to ``runs/signoff.csv``. The dry run
of ``.ci/run`` at e69f383 from a clean clone with an empty HOME passed in
6 min 56 s.
