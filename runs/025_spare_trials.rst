=======================================================
Run 025: trial layouts of the spare cells (release 1.3)
=======================================================

Run 025 is five layouts of the RTL with the pause fix and the spare
groups, each ``make finish`` from a work tree of its own commit at eight
threads, with the synthesis of commit 7aa98e4 (70,895 cells). Each was
judged by the spare report, ``make clock-report``, the global-route
overflow and, for trials 1 and 4, the sign-off command. The synthesis
and the global placement were the same in the first four, so those trials
differ only from the spare insertion on.

The next table gives the trials and their figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Overflow (tracks)
     - clk_core leaf spread (ns)
     - Spare reach (um)
     - Result
   * - 1
     - c983400
     - 107 groups laid out eastward from their sites
     - 5,653
     - 0.237
     - 160.1
     - SIGNOFF FAIL on ``record`` alone (figures moved from release 1.2);
       every other check passed
   * - 2
     - 9677001
     - groups centred on their sites, six clk_cfg groups
     - 5,467
     - 0.368
     - 150.7
     - reach and leaf spread fail
   * - 3
     - cba15cd
     - five groups in each channel piece
     - 4,890
     - 0.396
     - 144.2
     - leaf spread fails
   * - 4
     - ef3d257
     - clock gates copied for widely spread registers
     - 4,777
     - 0.335
     - 144.2
     - sign-off as in trial 1; every project check that was run passed
   * - 5
     - 1321ac3
     - every signal pin placed from release 1.2's table
     - 6,889
     - 0.278
     - 146.2
     - every project check that was run passed; taken to the release
       (run 027)

The first trial placed each group's cells in three rows eastward from the
site, so the groups' centres lay up to 28 um east of their sites and a
site at the west edge of the east region, beside the SRAM block, was
160.1 um from a complete group. The report then also counted the sites
under the macros' halos, which can hold no cell; it leaves them out now.
From trial 2 on, the cells share five rows, each centred on the site, and
the centres lie within about 4 um of their sites. Trial 2 then missed the
rule by 0.7 um in channel 2's west piece, where legalization between the
pin-register rows moved two groups' centres 18 um apart. Five groups in
each channel piece took the worst site to 144.2 um, in the east region.

The clk_core leaf spread came out at 0.237 ns in trial 1 and at 0.368
and 0.396 ns in trials 2 and 3. In both, the latest leaves were the
solver's ``ms`` registers behind the gate ``g_result[0]``, 0.25 ns after
the others at seven or eight levels. That gate drives 22 registers over
1,136 x 472 um, and the tree below it ran from the gate at x = 1,748 um to
x = 565 um and back. The padding of clock_balance.tcl cannot help such a
branch, because its own leaves spread over more than a padding step. At
global route the leaves already spanned 0.38 ns. The spare flip-flops
moved the taps' clusters, so the same gate fell well in trial 1 and badly
in the others. From trial 4 on, a gate of 48 registers or fewer whose
registers spread over more than 500 um is copied, one copy for each
500 um, before the trunks are built. Seven gates got nine copies, and the
spread came out at 0.335 ns. The sign-off command's ``equiv`` proved the
copies as enables (6 of 6 items).

Global routing gave no warning of nets that must cross a channel's cut.
``make channel-nets`` counts the nets with pins on both sides of each
channel piece's edge at global route. The next table compares trial 4
with release 1.2's layout.

=========  ============  =======  =====================
Piece      Release 1.2   Trial 4  Spare nets in trial 4
=========  ============  =======  =====================
ch1w       797           755      2
ch1e       905           904      1
ch2w       977           968      3
ch2e       1,123         1,058    4
=========  ============  =======  =====================

The channel groups thus add a few nets at each piece's edge, their clock,
reset and chain nets, and the overflow of every trial stayed below
release 1.2's 6,304 tracks. The router's detailed-route step inserted no
diode in trials 1 and 4 (it repaired the antennas with jumpers), so the
padding hook of the detailed-route step had nothing to move there. On a
routed database of an earlier trial with the same hook left out, 17 of
the 58 diodes that detailed routing added sat in padding sites; routed
again with the hook, none did, with the same wire length (6,746,393 um).

Trial 4's layout was signed off a second time from a clean checkout (run
026), and its abstract was compared with release 1.2's. Every pin group
kept its edge, layer and shape, but 578 of the 591 pins had moved within
their edges, by up to 1,074 um (``re_``), because the pin placer orders
each group by the placement. Release 1.1 had placed its pins the same
way, and release 1.2 kept them. Trial 5 places every signal pin from a
table of release 1.2's places (``flow/pin_places.csv``, written by
``scripts/pin_table.py``), and the pin step stops if a pin lies off its
place (``make pin-places-bad`` shows it on a table with one pin off the
edge and one left out). The fixed pins changed the global placement.
Nine gates got twelve copies, the leaf spread came out at 0.278 ns, and
the overflow rose to 6,889 tracks, within release 1.2's 6,304 tracks plus
the spread of about 600 between layouts of one floorplan. Its cause is
the pin order: with the pins of release 1.1 the placement of the port
registers follows the pins rather than the pins following the placement.

Trial 1's sign-off gave 36.65 mW of workload power, of which the spare
cells drew 1.09 mW and their clock leaves 0.39 mW (``make power-report``).
Not judged in the trials: the views and the scan shift of trials 2 to 5,
and the sign-off of trials 2, 3 and 5. Trials 2 and 3 were stopped once
their leaf spread was known, and trial 5's layout was signed off in run
027, which rebuilt it from a clean checkout.
