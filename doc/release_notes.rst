.. ---------------------------------------------------------------------------
.. release_notes.rst  contents and limits of each release
.. ---------------------------------------------------------------------------

=========================
Cumin-MRX release notes
=========================

1. Release 1.3
==============

Release 1.3 of ``cumin_mrx`` is a new layout of the block for the next
tape-out of the base layers. Its function is release 1.2's, now in the
RTL of record: a buffer set turns FULL at its TTI's slot-2 terms or at the
next ``ds_tti_first``, and ``re_ready`` is held through a cut TTI's
closing solve (*Cumin-MRX interface*, sections 4.3, 4.6 and 7.6). The
layout holds 111 groups of spare cells, so that a later fix can be made in
Metal1 to Metal5 and their vias alone (*Cumin-MRX specification*, section
8.6). Floorplan, outline, pins, macro placement, power grid and clock
trunks are release 1.2's, and the flow builds everything else from the
RTL. The release is the layout of run 027, built from a clean checkout of
commit 1321ac3 by ``make signoff``. Its changes from release 1.2 are
listed below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
RTL, model            release 1.2's patches applied to ``rtl/`` and ``model/``;
                      no other change
Testbench             the locked bench unchanged; ``tb/pause_tb.sv`` with its
                      twelve runs, its cases in ``tests/cases`` and its
                      generator in ``model/``; it now ends with a non-zero
                      exit after a failed check, and it is an extra bench of
                      the block's configuration
Sign-off              ``signoff/cumin_mrx.toml`` for the block;
                      ``signoff/cumin_mrx_pause.toml`` for the pause runs and
                      their goals; the ECO configurations of release 1.2 are
                      removed
Spare cells           111 groups after global placement, on a staggered
                      lattice in the side regions and the north band and five
                      groups in each channel piece; 2,016 cells, of them 234
                      scan flip-flops on the chains
Pins                  every signal pin placed from a table of release 1.2's
                      places (``flow/pin_places.csv``); the pin step stops on
                      a pin off its place
Clock tree            nine clock gates with few, widely spread registers get
                      twelve copies ahead of the trunks
ECO stage             every placement fault stops it; the router's diodes are
                      legalized with the padding, and the padding rule report
                      counts a diode in a padding site
Project checks        the spare report and its bad case, the placement check's
                      bad case, the pause bench's bad case
Views                 the list of spare instances (``cumin_mrx_spares.csv``)
Documents             specification 2.1, 8.3, 8.6, 9 and 10, design review
                      section 6, integration notes
====================  ==========================================================

The release commit is ec906f6. Its code equals that of commit 1321ac3,
which run 027 built, but for the bad case of the pin step
(``make pin-places-bad``), which was run on run 027's database. Release
1.2 stays buildable at commit d30ce40, release 1.1 at commit d43714a and
release 1.0 at commit bf1d7d9.

2. Figures
==========

The next table compares release 1.3 (run 027) with release 1.2 (run 024).
Each figure that moved is given with its cause below the table.

.. list-table:: Sign-off figures of releases 1.2 and 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 024)
     - Release 1.3 (run 027)
   * - Synthesized cells with the SRAMs, registers
     - 71,707, 11,912 (the ECO's netlist)
     - 70,895, 11,912
   * - Placed cells, of them spare cells
     - 85,444, none
     - 86,515, 2,016 in 111 groups (2.33%)
   * - Cell area (mm2)
     - 1.503
     - 1.527
   * - Worst setup, slow, func / shift (ns)
     - 0.336 / 2.817
     - 0.287 / 0.327
   * - Worst hold, fast, func / shift (ns)
     - 0.087 / 0.087
     - 0.088 / 0.088
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.346
     - 0.278
   * - clk_core latency / sign-off skew (ns)
     - 1.74 / 0.33
     - 1.72 / 0.26
   * - Workload power, typical corner (mW)
     - 34.17
     - 36.80, of it 1.14 in the spare cells
   * - Global-route overflow (tracks)
     - 6,304 (release 1.1's layout)
     - 6,889
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop, worst rail
     - 0.26% (3.1 mV)
     - 0.24% (2.9 mV)
   * - Die area (um2), pins
     - 4,212,776, release 1.1's
     - 4,212,776, release 1.1's

* Synthesis of the RTL of record gives 812 cells fewer than release 1.2's
  ECO netlist, which was release 1.1's synthesis with the patched cones.
  The canceller came out 848 cells smaller with no change to its RTL.
* The spare cells add 2,016 placed cells and 0.023 mm2 of cell area.
* The worst func setup path now runs from the symbol buffer's read
  registers of ``u_sram_a3`` to ``u_mbist.mbist_fail``, against a
  canceller path in release 1.2, and has 0.049 ns less margin in the new
  placement.
* Shift setup is set by ``scan_en`` to the falling-edge SRAM input
  registers, which capture half a shift period after the launch. The
  ``scan_en`` tree also reaches the 234 spare flip-flops, and its repair
  buffers form a chain of 32 stages to that register in this layout, so
  the margin falls from 2.817 to 0.327 ns.
* Power rises by 2.6 mW. The spare cells draw 1.14 mW, mostly their
  flip-flops' clock pins, and the clock leaves that serve only them
  0.68 mW more. The rest comes with the new clock tree (13.9 against
  11.7 mW in the clock network).
* The leaf spread falls to 0.278 ns. The copies of nine widely spread
  clock gates took away the late branch that set the spread in the trials
  (run 025).
* The overflow rises by 585 tracks, within the spread of about 600
  between layouts of one floorplan. With release 1.1's pins fixed, the
  port registers follow the pins instead of the pins following the
  placement (run 025, trial 5). The channel groups add a few nets at the
  edge of each channel piece (``make channel-nets``).

3. Runs
=======

Release 1.3 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
027        clean-checkout ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
           of commit 1321ac3: layout, project checks, sign-off, pause runs,
           clock and power reports, views
027        ``signoff run --release`` on the same database at commit ec906f6,
           the release commit: ``SIGNOFF PASS``, 30 checks, its 18 recorded
           figures equal to ``runs/signoff.csv``
026        the same run at commit 19c1411, with the layout of trial 4 of run
           025: ``SIGNOFF PASS``, but the trunk rule failed on a via-stack
           jog of 0.015 um, and the pins had moved within their edges
025        five trial layouts of the spare groups, the gate copies and the
           fixed pins
=========  ======================================================================

4. Checks skipped, waived or unmet
==================================

The items of release 1.1 (section 7.3) hold for release 1.3, with the
changes below. Release 1.2's items on its ECO configuration no longer
apply.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
Pause runs                                judged in a second configuration, since the sign-off command
                                          takes figures and netlist runs from the design's bench alone;
                                          its figures are held as goals there, and its result is
                                          PARTIAL by construction
Spare report, dont_touch                  the DEF holds no dont_touch, so gates, buffers and tie nets are
                                          checked by their connections; the flow sets dont_touch in the
                                          database
``mutants``                               28 of 30 and 20 of 20 with every bench; ``unformed`` and
                                          ``low_pass_q`` survive as in release 1.1; in the pause
                                          configuration 95 and 110 survive as in release 1.2, argued in
                                          the testbench notes
========================================  ==================================================================

5. Known weaknesses
===================

The weaknesses of release 1.2 (section 6.4) hold, except that the pause
bench now ends with a non-zero exit after a failed check and that no ECO
netlist or rerouted net remains. The changes are listed below.

* The clk_core leaf spread depends on how the taps fall: between trial
  layouts of one floorplan it moved from 0.237 to 0.396 ns before the
  gate copies, and from 0.278 to 0.335 ns with them (run 025).
* The ``scan_en`` tree reaches the far falling-edge SRAM input registers
  through 32 repair buffers, and shift setup has 0.327 ns.
* The overflow, 6,889 tracks, lies 15 tracks under release 1.2's figure
  plus the spread between layouts.
* A spare group's distance is taken to the centre of its cells, which lie
  within 51 um of it. Only six groups near the register block hold
  clk_cfg flip-flops.
* The spare flip-flops draw clock power as free registers, and timing
  repair may resize them (four were upsized). A clk_cfg register can lie
  176 um from the nearest clk_cfg spare.

6. Release 1.2
==============

Release 1.2 of ``cumin_mrx`` changes one behaviour of release 1.1 as a
functional ECO on its routed database. A buffer set now turns FULL when
its TTI's slot-2 cancel terms are stored or at the next ``ds_tti_first``,
whichever comes first, so a TTI that a pause in the despread stream
follows is cancelled during the pause. ``re_ready`` is also held through
the closing solve of a TTI that an early ``ds_tti_first`` cuts short at a
slot's end, so its solved slots are cancelled (*Cumin-MRX interface*,
sections 4.3, 4.6 and 7.6). Ports, pins, outline, placement, the clock
tree and every target of release 1.1 are kept. The release is the ECO'd
block of run 024, built from a clean checkout by ``make signoff``, which
rebuilds release 1.1 as the frozen design and applies the ECO to it. Its changes from release 1.1 are listed below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
RTL                   ``eco/rtl.patch`` on a copy of ``rtl/``: the symbol
                      buffer's set states and TTI count, and the precoder's
                      hold of a cut TTI (one new flip-flop); ``rtl/`` stays
                      release 1.1
Model                 ``eco/model.patch`` on a copy of ``model/``
Testbench             the locked bench unchanged; ``eco/tb/pause_tb.sv`` with
                      twelve runs and its cases in ``eco/cases``
Layout                the ECO scripts in ``eco/`` on the frozen database: 31
                      cells added, 17 removed, none moved, the new flip-flop
                      on scan chain 3
Sign-off              ``signoff/cumin_mrx_eco.toml`` with the locked limits, a
                      [frozen] table and goals on the ECO's size;
                      ``signoff/cumin_mrx_eco_pause.toml`` for the pause runs
                      and their goals
Documents             interface 4.3, 4.6 and 7.6, specification 3.4 and 3.5,
                      design review section 5, integration notes 9.1
====================  ==========================================================

The release commit is d30ce40. It differs from the commit of run 024 only
in the make recipe of the fault runs and in the recorded figures. The
frozen design, release 1.1, stays buildable at commit d43714a, and
release 1.0 at commit bf1d7d9.

6.1 Figures
-----------

The next table compares the ECO'd layout (run 024) with the frozen layout
of release 1.1 (run 022).

.. list-table:: Sign-off figures of the frozen and the ECO'd layout
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Release 1.2 (run 024)
   * - Cells added, removed, moved, resized by the ECO
     - 
     - 31, 17, 0, 0
   * - Nets routed again (sign-off's count)
     - 
     - 144
   * - Worst setup, func / shift, slow (ns)
     - 0.336 / 2.817
     - 0.336 / 2.817
   * - Worst hold, fast (ns)
     - 0.087
     - 0.087
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.346
     - 0.346
   * - clk_core latency / sign-off skew (ns)
     - 1.74 / 0.33
     - 1.74 / 0.33
   * - Workload power, typical corner (mW)
     - 34.16
     - 34.17
   * - Global-route overflow (tracks)
     - 6,304
     - 13 gcell edges over the adjusted capacity after the incremental
       route, all with free tracks
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Synthesized cells, registers
     - 71,693, 11,911
     - 71,707, 11,912 (the ECO's netlist)
   * - Placed cells, cell area
     - 85,430, 1.503 mm2
     - 85,444, 1.503 mm2
   * - Static IR drop, worst rail
     - 0.26% (3.1 mV)
     - 0.26% (3.1 mV)

6.2 Runs
--------

Release 1.2 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
024        clean-checkout ``make signoff`` of commit 65af84f: release 1.1
           rebuilt and signed off, the ECO, its sign-off, pause runs, project
           checks, clock and power reports, views
024        ``signoff run signoff/cumin_mrx_eco.toml --release`` on the same
           database at commit d30ce40, the release commit: ``SIGNOFF PASS``,
           31 checks, its figures equal to ``runs/signoff.csv``
023        the fault cases ``f1_pause`` and ``f2_cut`` failing on release
           1.1's RTL and final netlist
=========  ======================================================================

6.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.1 (section 7.3) hold for the ECO'd layout, with the
changes below.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
``equiv``                                 compares the layout with the ECO's netlist, the frozen
                                          synthesis with the patched RTL's changed cones. A fresh
                                          synthesis of the patched RTL restructures the canceller and
                                          solver arithmetic, and against it 206 registers stay
                                          undecided. The project's own proof takes the patched RTL
                                          against that fresh synthesis, and ``rtl`` the layout
                                          against the patched RTL
``frozen``                                placement and clock tree kept but for 17 removed gates and the
                                          new flip-flop, named with their reason; base layers and the
                                          netlist are not kept, because the change is functional
Pause runs                                judged in a second configuration, since the sign-off command
                                          takes figures and netlist runs from the design's bench
                                          alone; its figures are held as goals there
``mutants`` of the patched units          29 of 30 and 18 of 20 with every bench; ``unformed``, 95 and
                                          110 survive, argued in ``eco/README.rst``
========================================  ==================================================================

6.4 Known weaknesses
--------------------

The weaknesses of release 1.1 (section 7.4) hold, with the changes below.

* The first-beat weakness of release 1.0 (section 8.4) is removed for
  TTIs received in full. A first re-encoded beat of a TTI that an early
  ``ds_tti_first`` cuts short is still dropped with its TTI when it is
  handed over within about 12 cycles of that ``ds_tti_first``
  (``+test=race_first``).
* A TTI that ends before slot 2 and is followed by a pause turns FULL only
  at the next ``ds_tti_first``, and its re-encoded beats offered in the
  pause are dropped and counted as overrun (``+test=cut_slot``).
* The cut hold also applies to a cut TTI with stream 2 off or with no set,
  where it is not needed.
* The new flip-flop lies on scan chain 3, which is one flip-flop longer.
* Fifty-one nets that the ECO did not touch were routed again by the
  router, which moves neighbours of the nets it routes.
* The pause runs other than ``pause_full`` use one finger and one or two
  codes, and every run keeps ``so_ready`` high. The testbench reads
  failures from its printed lines, and its exit status stays 0.

7. Release 1.1
==============

Release 1.1 of ``cumin_mrx`` recovers workload power with the function,
outline, ports and targets of release 1.0. It is the routed block of run
022, laid out from a clean checkout of commit dd70857 by ``make
signoff``, and the sources that build it. Its changes from release 1.0
are listed below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
RTL                   clock gates on registers that hold their value in most
                      cycles, in the combiner, precoder, solver, ingress,
                      egress and channel estimator (*Cumin-MRX specification*,
                      section 8.3); five one-bit flags in the solver
Testbench             the locked bench unchanged; the clock-gate activity bench
                      ``gate_activity_tb`` as an extra bench with its tables
Flow                  2x padding buffers on early clock branches, a spine level
                      in every clk_core trunk, and a last functional ECO session
Sign-off              workload power held at 46.0 mW as a goal
Scripts               ``scripts/power_report.py``, power by group, unit and
                      clock gate; ``make signoff`` also runs the clock and
                      power reports
Documents             specification, design review (section 4), testbench notes,
                      integration notes and these notes
====================  ==========================================================

7.1 Figures
-----------

The next table compares the sign-off figures of release 1.1 (run 022) with
those of release 1.0 (run 017).

.. list-table:: Sign-off figures of the two releases
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 017)
     - Release 1.1 (run 022)
   * - Workload power, typical corner (mW)
     - 51.11
     - 34.16
   * - Clock network, registers, other logic and SRAMs (mW)
     - 19.14, 25.44, 6.24, 0.28
     - 11.68, 15.63, 6.57, 0.28
   * - clk_core registers on the free clock
     - 4,130
     - 1,673
   * - Worst setup, func / shift, slow (ns)
     - 0.148 / 0.312
     - 0.336 / 2.817
   * - Worst hold, fast (ns)
     - 0.097
     - 0.087
   * - clk_core latency / sign-off skew (ns)
     - 2.02 / 0.30
     - 1.74 / 0.33
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.314
     - 0.346
   * - Global-route overflow (tracks)
     - 6,714
     - 6,304
   * - Synthesized cells, registers
     - 75,928, 11,906
     - 71,693, 11,911
   * - Placed cells, cell area
     - 90,237, 1.536 mm2
     - 85,430, 1.503 mm2
   * - Static IR drop, worst rail
     - 0.26% (3.1 mV)
     - 0.26% (3.1 mV)

7.2 Runs
--------

Release 1.1 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
022        clean-checkout ``make signoff`` of commit dd70857: layout, project
           checks, whole sign-off, clock and power reports, views
022        ``signoff run --release`` on the same database at commit 4c93d6d:
           ``SIGNOFF PASS``, 30 checks, its figures equal to ``runs/signoff.csv``
021        clean-checkout ``make signoff`` of commit 4f2a9d1: the same layout,
           signed off, but the view check failed on ``scan_out[7]``
020        trials P1 to P7 of the power changes
019        power baseline of release 1.0 by group and unit
=========  ======================================================================

7.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.0 (section 8.3) hold for release 1.1 with the
changes below.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
Global-route overflow                     open: 6,304 tracks in the two pin channels (run 022), under
                                          release 1.0's 6,714; detailed routing closes them with no
                                          violation
Clock skew goal                           met, 0.346 ns against 0.35 ns, and now judged by
                                          ``make signoff``
Port check of the timing models           leaves out the scan ports as well as the resets, since the
                                          SDC times them by exceptions that the models drop (run 021)
``mutants``                               ``unformed`` and ``low_pass_q`` without reset survive, argued
                                          in ``tb/README.rst``; ``repeat_tti_tb`` kills a third of run
                                          022's draw, as an extra bench that a release does not count
Clock-gate activity bench                 an extra bench, so it counts for coverage and mutants but
                                          not at a release; its tables record the RTL's own gating
========================================  ==================================================================

7.4 Known weaknesses
--------------------

The weaknesses of release 1.0 (section 8.4) hold, but for the clock
padding's cost, and the ones below are added.

* The clk_core leaf spread meets its goal by 4 ps. The padding is set on
  the global-route estimate, whose error on the north band's trunk and
  leaf nets is what remains (run 020).
* The locked bench sees no clock gate that opens too often, and passes
  some gates without a rarely used term (*Cumin-MRX design review*,
  section 4.2). The activity bench covers its five runs only.
* ``~rst_n`` in some gate enables is redundant in silicon and brings the
  reset tree into setup-timed paths. It is kept for the two-state power
  simulation.
* The symbol buffer and its SRAM wrappers stay on the free clock, because
  their gates broke global routing in channel 2. In run 022 they draw
  10.9 mW, a third of the block's power, 5.1 mW of it in registers and
  5.5 mW in their clock network.

8. Release 1.0
==============

8.1 Contents
------------

Release 1.0 of ``cumin_mrx`` is the routed block of run 017, laid out from
a clean checkout of commit 3dc4fcc by ``make signoff``, and the sources
that build it. The release holds the items below.

====================  ==========================================================
Item                  Content
====================  ==========================================================
RTL                   ``rtl/``, at the fixes of both plan reviews (F1 to F7 of
                      *Cumin-MRX specification*, section 8.1)
Testbench             ``tb/`` with twelve runs, the reference model and the
                      case generator (``model/``) and the generated cases
Constraints           one SDC for each mode, ``func`` and ``shift``
Flow                  ``flow/`` and ``Makefile``, synthesis to GDS with the
                      ECO, and the hand-off views (``make views``)
Sign-off              ``signoff/`` with the locked limits, the configuration
                      and the list of open items
Documents             specification, interface, design review, integration
                      notes and these notes
Run records           ``runs/`` with the table of runs and the sign-off figures
====================  ==========================================================

The views are built by ``make views`` into ``build/pnr/views`` and are not
committed. They are listed in *Cumin-MRX integration notes*, section 2.

8.2 Runs
--------

The release rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
017        clean-checkout ``make signoff`` at the release commit: layout,
           project checks, whole sign-off (``SIGNOFF PASS``, 29 checks), views
017        ``signoff run --release`` on the same database: ``SIGNOFF PASS``, 30
           checks, its figures equal to ``runs/signoff.csv``
018        clean-checkout ``make signoff`` at the release commit bf1d7d9: the
           same layout and figures as run 017
016        first clean rebuild, which found the trunk rule miss fixed before 017
015        floorplan, clock and margin trials
014        baseline of the run 013 layout on this host
=========  ======================================================================

8.3 Checks skipped, waived or unmet
-----------------------------------

The sign-off command marks some checks as not applicable or partial, and
the project leaves some of its own goals open. They are listed below with
their reasons, as the run 017 sign-off printed them or as the run records
give them.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
``frozen``, ``rebuilt``, ``levels``,      not applicable: the configuration freezes nothing, lists no
``faults``                                rebuilt view, no hardened block and no fault
``record``                                figures written to ``runs/signoff.csv``, not compared
DRC                                       the kit's extra rules and the density check are not run, as
                                          at every release of over 10,000 cells; the SRAMs are black
                                          boxes
LVS                                       the SRAMs are black boxes (the kit's macro)
``rtl``                                   not a full proof: 1,751 of 38,818 compare points rest on
                                          20,000 random cycles
``equiv``, ``rtl``                        compared with ``scan_en`` at 0; ``scan_out`` is not compared,
                                          since the chains are stitched in layout
``crossings``                             ``rst_core_n`` is listed with its reason, not verified
``routing``                               the router's checker skips some enclosure rules of the LEF,
                                          and nets with a non-default rule are held to the LEF spacing
``power``                                 activity from a simulation without cell delays, so glitch
                                          power is left out
``ir``                                    static, with ideal supplies at the feed points of the
                                          integration notes
``corners``                               the extraction rules are nominal; the slow and fast corners
                                          take the capacitance times 1.12 and 0.88
``mutants``                               two survivors, for which no port, register or specified
                                          behaviour can show a difference (``tb/README.rst``)
Global-route overflow                     open: 6,714 tracks in the two pin channels (run 017);
                                          detailed routing closes them with no violation
Timing models                             exceptions given with ``-to`` and hold arcs are left out,
                                          and there is no model of mode ``shift`` (integration notes,
                                          section 10)
Clock skew goal                           checked by ``make clock-report``, which ``make signoff`` does
                                          not run; 0.314 ns against 0.35 ns in run 017
========================================  ==================================================================

8.4 Known weaknesses
--------------------

The weaknesses below are known and not fixed. The design review
(*Cumin-MRX design review*, section 3) and the testbench notes
(``tb/README.rst``) give their detail.

* The block is 2.4 times the size that the requirements estimated before
  trial synthesis (75,928 synthesized cells against about 31,000), at every
  finger count. The specification takes the synthesized size as the plan
  (section 2.1).
* 16QAM and 64QAM re-encoded beats take three cycles of the link, and a TTI
  boundary costs two more cycles, about nine after a skipped TTI. The
  decoder must offer its beats without waiting for ``re_ready``.
* A re-encoded first beat handed over within about 14 cycles of the next
  ``ds_tti_first`` is dropped, because its set is not yet full (interface,
  section 7.6). Release 1.2 removes this for TTIs received in full
  (section 6.4).
* No bench run covers a set that turns full between the probe of a first
  beat and its handshake, or a TTI cut exactly at a slot boundary. Two
  parts of the 250-cycle pause bound are derived and not measured.
* The bench runs fixed, hand-chosen cases, not cases drawn anew by seed.
* The clock padding that brings the clk_core skew to 0.314 ns costs 3.3 mW
  of clock power against run 014 (19.1 mW of 51.1 mW in run 017).
