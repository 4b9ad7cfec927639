.. ---------------------------------------------------------------------------
.. release_notes.rst  contents and limits of each release
.. ---------------------------------------------------------------------------

=========================
Cumin-MRX release notes
=========================

1. Release 1.6
==============

Release 1.6 of ``cumin_mrx`` is a new layout of the block for the next
tape-out of the base layers. Its RTL mends two functional faults of
release 1.5 that input allowed by the interface could show: slot 0 after
a cut slot now takes the new TTI's precoding index and settings, and two
symbols of a single beat sent back to back are combined each at its own
``ds_symbol_last``. The floorplan, outline, pins, macro placement, power
grid, clock trunks and spare-cell groups are those of release 1.5, and the
flow builds everything else from the RTL. The release is the layout of
run 033, built from a clean checkout of commit 1f497be by ``make
signoff``. Its changes from release 1.5 are listed below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
Slot 0 after a cut    the matched filter reads each finger's G turned from the
                      precoding index it was formed with to the new TTI's; a
                      94-cycle solver program turns the Gram sums, held
                      doubled so that the turn is exact, and forms alpha^2,
                      the weights and b2 from the new TTI's NEXT_AMPLITUDE
                      fields and stream-2 switch, with stream 2 on or off
                      (specification 4.3 to 4.5)
Single-beat symbols   ``symbol_busy`` rises as a ``ds_symbol_last`` beat
                      arrives, so the ingress holds the next one until that
                      symbol's combine ends (interface 4.1, specification
                      4.4)
Interface 4.3         the sentence on how release 1.3 started the hold of a
                      cut TTI is deleted
RTL, model            both mends in ``rtl/`` and in the reference model;
                      74,933 synthesized cells
Testbench             the locked bench unchanged; six fault runs of release
                      1.5 in ``tb/pause_tb.sv``, each failing on release
                      1.5's RTL (``make fault-runs``) and checked against the
                      due values of its fault (``make fault-due``); the cases
                      of four cut runs generated again by the mended model
Layout                a reset branch of its own for the 70 falling-edge SRAM
                      pin registers, clock gates moved to their registers,
                      the port nets open to the router's antenna repair, the
                      clock padding formed again on the extracted wires, and
                      up to two more ECO rounds while a violation remains
Floorplan check       the freeze netlist's area held to the 52% target, the
                      present netlist and the layout's own cells to the
                      placement density (specification 8.1)
Documents             interface 4.1 and 4.3, specification 2.1, 3.2, 3.5, 4.1
                      and 4.3 to 4.5, 8.1 and 8.3, integration notes
====================  ==========================================================

The release commit is e69f383. Its code is that of commit 1f497be,
which run 033 built. Release 1.5 stays buildable at commit 5ea8dae
(RTL of commit 541ef73), release 1.4 at commit 064f41e (the metal-only
ECO on release 1.3, with ``eco/`` and ``signoff/cumin_mrx_eco*.toml``),
release 1.3 at commit ec906f6, release 1.2 at commit d30ce40, release 1.1
at commit d43714a and release 1.0 at commit bf1d7d9.

1.1 Figures
-----------

The next table compares release 1.6 (run 033) with release 1.5 (run 030).

.. list-table:: Sign-off figures of releases 1.5 and 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 030)
     - Release 1.6 (run 033)
   * - Synthesized cells with the SRAMs
     - 72,851
     - 74,943
   * - Placed cells, of them spare cells in use
     - 89,520, none
     - 92,290, none
   * - Worst setup, slow, func / shift (ns)
     - 0.173 / 0.441
     - 0.379 / 2.736
   * - Worst hold, fast, func / shift (ns)
     - 0.079 / 0.079
     - 0.081 / 0.081
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.349
     - 0.290
   * - Workload power, typical corner (mW), of it the clock network
     - 37.03, 13.9
     - 37.66, 14.1
   * - Wire length (mm)
     - 6,861.4
     - 6,866.0
   * - Global-route overflow (tracks)
     - 11,093
     - 11,027
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop, worst rail (limit)
     - 0.23%, 2.7 mV (2%)
     - 0.23%, 2.8 mV (2%)
   * - Spare reach to a complete group (um)
     - 145.7
     - 148.1

* The two mends add 2,092 cells to release 1.5's synthesis, most of them
  the precoder's turn of G on the matched filter's read, the turn of the
  Gram sums and the longer solver program (u_precoder 16,296 to 18,648).
* The leaf spread comes from the clock padding on the extracted wires of
  the ECO (57 buffers kept of 58), which brought the early branches of the pin
  channels up to the gated band branches that the detailed route had
  delayed (run 031).
* Shift setup is no longer set by the ``scan_en`` tree into the SRAM
  input registers.

1.2 Runs
--------

Release 1.6 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
031        the fault runs on release 1.5 and on the mended RTL, and the trial
           layouts of the new flow steps
032        clean-checkout ``make signoff`` of commit e587471: ``SIGNOFF PASS``
           with 28 checks, but the trunk rule failed on the ECO's clock pads
033        clean-checkout ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
           of commit 1f497be: the layout, every project check, the block's
           sign-off (``SIGNOFF PASS``, 28 checks) and the pause configuration,
           clock and power reports, views
033        ``signoff run signoff/cumin_mrx.toml --release`` on run 033's
           database at the release commit e69f383: ``SIGNOFF PASS``, 29 checks, its 18 recorded figures equal to ``runs/signoff.csv``
=========  ======================================================================

1.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.5 (section 2.3) hold, with the changes below.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
Fault runs                                the six runs of release 1.5's faults run in Verilator as extra
                                          benches of both configurations; ``make fault-runs`` takes release
                                          1.5's RTL from commit 541ef73 of the repository's history and runs
                                          in ``make signoff``, not in CI, which runs the due checks
Lock in a clean clone                     not applicable in runs 032 and 033, whose clones hold no copy of
                                          the locked files beside them; the twelve locked cases and the
                                          locked bench are byte-equal to the lock in the working tree
``mutants``                               28 of 30 and 20 of 20 for the block, with ``unformed`` and
                                          ``low_pass_q`` surviving; 28 of 30 and 19 of 20 for the pause
                                          handling, with ``unformed``, survivor 27 (``!solver_busy``
                                          stuck at 1 in ``solve_start``) and survivor 103 (``solve_request``
                                          inverted as the load enable of the solve context); the same
                                          changes survived in release 1.5 and are argued in the testbench
                                          notes, section 11, but they were not applied again by hand to the
                                          RTL of release 1.6; by the locked bench alone, which the release
                                          run judges, 27 of 30 and 16 of 20 for the block
========================================  ==================================================================

1.4 Known weaknesses
--------------------

The weaknesses of release 1.5 (section 2.4) hold, except the two faults
that this release mends. The changes are listed below.

* After a cut, slot 0 combines with the cut slot's effective channel, one
  slot older than slot 1's, turned to the new TTI's precoding index. For
  k = j or -j the turn rounds G by up to one LSB. Over seeds 2801 to 2840
  of the cut_precoding input, 12 decide slot 0 worse than slots 1 and 2
  (up to 29 of 480 symbols), equally with and without a change of index.
* After a cut, the combine of the new TTI's first symbol waits for the
  94-cycle program, which also waits until the combiner has drained the
  cut TTI's symbols, and can hold ``ds_ready`` low once. A BIST run can
  wait up to 95 cycles longer.
* With a NEXT_AMPLITUDE field of 0, the program after a cut takes that
  stream's alpha^2 of the last solve, which after a training slot is the
  default 2^-5. The runs check it bit for bit, but no run judges the
  decisions that follow.
* The program's wait for the combiner's drain (``drain_busy``) is
  exercised by no run that fails without it.
* After a cut into a TTI without a set, the RTL and the model can form
  different weights for slot 0. No output shows them, since such a TTI
  returns no words.
* A single-beat symbol is held until the combine of the symbol before it
  ends, so such symbols pass at one per combine. No run measures that
  rate.
* The mutants that survive in the pause handling were argued on release
  1.5's RTL and not applied again to this one.
* The ECO took one clock pad out again, whose net the router took below
  Metal4, so the leaves of that branch keep an earlier arrival (leaf
  spread 0.290 ns against 0.267 ns with it).
* Global routing left 11,027 tracks of overflow, which detailed
  routing closed.

2. Release 1.5
==============

Release 1.5 of ``cumin_mrx`` is a new layout of the block for the next
tape-out of the base layers. Its RTL mends ten functional faults of
release 1.4 that input allowed by the interface could show, and it
carries release 1.4's hold of a cut TTI in the RTL of record. The
floorplan, outline, pins, macro placement, power grid, clock trunks and
spare-cell groups are those of release 1.3, and the flow builds
everything else from the RTL, so every spare cell is free again. The
release is the layout of run 030, built from a clean checkout of commit
541ef73 by ``make signoff``. Its changes from release 1.4 are listed
below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
64QAM levels          the canceller maps the re-encoded bits with the Gray map
                      of the transmitter, mag(1, 0) = 5 and mag(1, 1) = 7
                      (interface 4.3, specification 4.6)
Single stream         with stream 2 off the weight is alpha1 / q11, finite at
                      sigma2 = 0 (specification 4.5 step 5)
Slot terms            the terms of a solved slot reach the set of the TTI
                      whose slot was solved, also when a short TTI follows
Claim of a set        a TTI takes its set at its own first stream-2 write,
                      also after the next ``ds_tti_first``, when the set turns
                      FULL at once (interface 7.6)
Read queue            a claim removes only the claimed set's words and reads
                      from the canceller's queue
``bist_drop``         set only by a BIST run that drops a TTI (interface 4.6)
Cut symbol            a ``ds_tti_first`` discards the partial sums of the
                      symbol that it cuts short (specification 4.4)
Slot 0's scale        b2 of a TTI's slot 0 comes from the new TTI's own
                      stream-2 amplitude and Gram sums, after a slot 2, a
                      training slot or a cut slot; a 19-cycle solver program
                      forms it after a cut (specification 3.2, 4.5 step 6)
Cut slot's sums       the power, noise and Gram sums and the finger set of a
                      slot cut before its solve are discarded (specification
                      4.5)
Level normalisations  1/sqrt(10) and 1/sqrt(42) as truncated 24-bit mantissas
                      (specification 4.5 step 3)
RTL, model            release 1.4's patch in ``rtl/`` and ``model/``, and the
                      ten mends in both; 72,841 synthesized cells
Testbench             the locked bench unchanged; its cases generated again by
                      the mended model; ``tb/pause_tb.sv`` with the 19 pause
                      runs and twelve fault runs (``model/gen_fault_cases.py``),
                      each fault run failing on release 1.4 (``make
                      fault-runs``) and checked against the due values of its
                      fault (``make fault-due``)
Sign-off              the locked limits with the block's 2% static IR-drop
                      share; the fault runs are an extra bench of both
                      configurations; the ECO's configurations and make files
                      stay in the tree, outside the build
Documents             interface 1, 4.1, 4.3, 4.6, 5.2 and 7.6, specification
                      2.1, 3.2, 3.4, 4.4 to 4.7, 6, 8.3, 8.4 and 10, integration
                      notes
====================  ==========================================================

The release commit is 5ea8dae. Its code differs from that of commit
541ef73, which run 030 built, only in the benches and the sign-off
configurations, whose runs are given in section 2.2. Release 1.4 stays
buildable at commit 064f41e (the metal-only ECO on release 1.3, with
``eco/`` and ``signoff/cumin_mrx_eco*.toml``), release 1.3 at commit
ec906f6, release 1.2 at commit d30ce40, release 1.1 at commit d43714a and
release 1.0 at commit bf1d7d9.

2.1 Figures
-----------

The next table compares release 1.5 (run 030) with release 1.4 (run 028)
and release 1.3 (run 027).

.. list-table:: Sign-off figures of releases 1.3, 1.4 and 1.5
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 027)
     - Release 1.4 (run 028)
     - Release 1.5 (run 030)
   * - Synthesized cells with the SRAMs
     - 70,895
     - 70,911
     - 72,851
   * - Placed cells, of them spare cells in use
     - 86,515, none
     - 86,515, 17
     - 89,520, none
   * - Worst setup, slow, func / shift (ns)
     - 0.287 / 0.327
     - 0.087 / 0.327
     - 0.173 / 0.441
   * - Worst hold, fast, func / shift (ns)
     - 0.088 / 0.088
     - 0.088 / 0.088
     - 0.079 / 0.079
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.278
     - 0.279
     - 0.349
   * - Workload power, typical corner (mW), of it the clock network
     - 36.80, 13.9
     - 36.81, 13.9
     - 37.03, 13.9
   * - Wire length (mm)
     - 6,580.3
     - 6,586.4
     - 6,861.4
   * - Global-route overflow (tracks)
     - 6,889
     - (routed by the ECO)
     - 11,093
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Static IR drop, worst rail (limit)
     - 0.24%, 2.9 mV (3%)
     - 0.24%, 2.9 mV (3%)
     - 0.23%, 2.7 mV (2%)
   * - Spare reach to a complete group (um)
     - 146.2
     - 272.8
     - 145.7

* The worst func setup path runs from the combiner's ``context_group``
  to the read enable of SRAM a3 (``u_symbuf.u_sram_a3.launch_ren``), and
  the next from the matched filter's stage 1 to stage 2. Release 1.4's
  ECO path to ``cut_hold`` is gone, since the register now lies in the
  ingress.
* Shift setup is still set by the ``scan_en`` tree into the SRAM input
  registers, now 0.441 ns.
* The worst hold is the bus feedthrough's input ``bus_in_ctrl[0]``.
* The ten mends add 1,946 cells to release 1.3's synthesis, most of them the canceller's per-set
  removal from its read queue (+1,321) and the precoder's kept solver
  registers and cut logic (+377).
* The leaf spread lies 1 ps under its 0.35 ns limit. The earliest leaf
  is behind an east-region gate (1.858 ns) and the latest behind a band
  gate (2.207 ns).
* Global routing left 11,093 tracks of overflow, 8,979 of them on
  Metal3 around the column gap, and detailed routing ended with 0
  violations. A layout of the RTL before the mend of the cut path gave
  12,493 (run 029).

2.2 Runs
--------

Release 1.5 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
029        the fault runs on release 1.4 and on the mended RTL, a probe of
           single-beat symbols, and three trial layouts, the last one judged
           by ``make signoff`` in place
030        clean-checkout ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
           of commit 541ef73: the layout, every project check, the block's
           sign-off (``SIGNOFF PASS``, 28 checks) and the pause configuration,
           clock and power reports, views
030        the mutant rerun with the fault runs in the pause configuration and
           the run ``unclaimed_terms``, on the RTL of record at commit 86a251f
030        ``signoff run signoff/cumin_mrx.toml --release`` on run 030's
           database at the release commit 5ea8dae: ``SIGNOFF PASS``, 29 checks,
           its 18 recorded figures equal to ``runs/signoff.csv``
=========  ======================================================================

2.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.3 (section 4.3) hold, with the changes below.
Release 1.4's items on its ECO no longer apply.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
Pause runs                                judged in ``signoff/cumin_mrx_pause.toml``, whose bench holds
                                          twelve of the 19 runs (the most the sign-off command takes); the
                                          other seven, the fault runs and ``unclaimed_terms`` run there as
                                          extra benches, which count for coverage and mutants but give no
                                          figure; the result is PARTIAL by construction
Fault runs                                Verilator only, as extra benches; ``make fault-runs`` needs the
                                          repository's history and runs in ``make signoff``, not in CI,
                                          which runs the due checks (``make fault-due``)
Lock in a clean clone                     not applicable in run 030, whose clone holds no copy of the
                                          locked files beside it; passed in the working tree (run 029 and
                                          the mutant rerun)
``mutants``                               28 of 30 and 20 of 20 for the block, with ``unformed`` and
                                          ``low_pass_q`` surviving as in release 1.1; 28 of 30 and 19 of
                                          20 for the pause handling, with ``unformed``, survivor 26 (a
                                          solve start that never meets the running buffer-scale program)
                                          and survivor 103 (release 1.3's survivor 95), argued in the
                                          testbench notes; by the locked bench alone, which the release
                                          run judges, 27 of 30 and 16 of 20, the other survivors caught
                                          by the extra benches
========================================  ==================================================================

2.4 Known weaknesses
--------------------

The weaknesses of release 1.4 (section 3.4) hold, except that the ECO's
register is gone from the spare cells. The changes are listed below.

* Two symbols of a single beat each, sent back to back at full rate (one
  finger with an empty code set, or pilot beats alone in training or in a
  TTI with no set), pass the ingress's ``symbol_busy`` block before it
  rises. Each drain then runs one symbol late until the input pauses, so
  stream-1 words shift, a slot's solve is requested at symbol 158 and a
  slot-2 solve can be skipped, which holds ``re_ready`` about 864 cycles.
  The interface allows the input and release 1.4 fails the same way. A
  probe showed it (run 029), and no run of the benches covers it, so the
  design was not changed for it.
* Slot 0 of a TTI that follows a cut slot keeps the cut slot's effective
  channel and weights (specification 4.5). When the new TTI's precoding
  index differs from the cut TTI's, slot 0's stream-2 symbols decide
  badly, as the model does too; ``cut_scale`` uses one index for both.
* After a cut, the combine of the new TTI's first symbol waits 7 to 17
  cycles for the buffer-scale program and can hold ``ds_ready`` low once,
  and a BIST run can wait up to 20 cycles longer.
* With a NEXT_AMPLITUDE stream-2 field of 0, the scale after a cut takes
  alpha2^2 of the last solve, which belongs to the cut TTI.
* After a training slot with no set, slot 0's effective channel is formed
  with precoding index 0 rather than the new TTI's.
* A claim removes the claimed set's words from the read queue on the
  argument that one set's words lie together at its head or its tail. No
  assertion checks it.
* A ``re_first`` beat waits for a pending claim by its ``ds_tti`` number,
  so an older buffered TTI with the same number waits a few cycles for
  its first beat too.
* The discard of a cut slot's sums has no RTL of its own that fails a run
  (run 029): every RTL at hand either has all the faults or the discard.
* The clk_core leaf spread of 0.349 ns lies 1 ps under its limit, and
  global routing left 11,093 tracks of overflow, which detailed routing
  closed.

3. Release 1.4
==============

Release 1.4 of ``cumin_mrx`` is a metal-only ECO on release 1.3, whose
base layers are taken as taped out. It changes the hold of ``re_ready``
for a TTI that an early ``ds_tti_first`` cuts short. The hold now starts
at the ``ds_`` transfer of that ``ds_tti_first`` beat, and it holds only a
cut TTI with stream 2 on and a set (*Cumin-MRX interface*, sections 4.3
and 7.6). The change is built from 17 spare cells of release 1.3 in
Metal1 to Metal5 and their vias. No cell is added, removed, moved or
resized, and ports, pins, outline and clock tree are kept. The release is
the ECO'd block of run 028, built from a clean checkout of commit
ca371a7 by ``make signoff``, which rebuilds release 1.3, holds it to
run 027's digests and applies the ECO to it. Its changes from release 1.3
are listed below.

====================  ==========================================================
Item                  Change
====================  ==========================================================
RTL                   ``eco/rtl.patch`` on a copy of ``rtl/``: the ingress's
                      cut hold (one new flip-flop) and its use in the
                      precoder and the canceller; ``rtl/`` stays release 1.3
Model                 ``eco/model.patch`` on a copy of ``model/``: the hold
                      decision at each ``ds_tti_first`` and seven new pause
                      runs in the case generator
Testbench             the locked bench unchanged; ``eco/tb/pause_tb.sv`` with
                      19 runs (the window, no-hold and BIST release checks),
                      its cases in ``eco/cases``
Patch                 ``eco/eco_patch.py``: the changed cones of the patched
                      RTL on the spare masters, bound to free spares near
                      their fixed pins; the list of used spares
Layout                ``eco/eco_layout.mk``: the 47 changed nets routed with
                      every other net held, spliced into release 1.3's DEF
Masks                 Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
Sign-off              ``signoff/cumin_mrx_eco.toml`` with the locked limits, a
                      [frozen] table on release 1.3's final DEF and goals of
                      0 on the cell changes; ``signoff/cumin_mrx_eco_pause.toml``
                      for the pause runs and their goals
Project checks        the release 1.3 digests, the mask check, the ECO's own
                      proof, equivalence, timing and layout checks, each with
                      its bad case; the fault runs
Documents             interface 4.3 and 7.6, specification 3.4, design review
                      section 7, integration notes 1.2, 11 and 12.1
====================  ==========================================================

The release commit is 064f41e. Its code differs from that of commit
ca371a7, which run 028 built, only by the make step that writes the
patched RTL and model before the sign-off runs start (commit 66d9764).
In run 028 the ECO's sign-off and pause configurations started before
that model existed and were run again by hand on the same database
(the record of run 028). Release 1.3 stays buildable at commit
ec906f6, release 1.2 at commit d30ce40, release 1.1 at commit d43714a
and release 1.0 at commit bf1d7d9.

3.1 Figures
-----------

The next table compares release 1.4 (run 028) with release 1.3 (run
027).

.. list-table:: Sign-off figures of releases 1.3 and 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 027)
     - Release 1.4 (run 028)
   * - Synthesized cells with the SRAMs (reference netlist of 1.4)
     - 70,895
     - 70,911
   * - Placed cells, of them spare cells in use
     - 86,515, none
     - 86,515, 17
   * - Cells added, removed, moved, resized
     - (new layout)
     - 0, 0, 0, 0
   * - Worst setup, slow, func / shift (ns)
     - 0.287 / 0.327
     - 0.087 / 0.327
   * - Worst hold, fast, func / shift (ns)
     - 0.088 / 0.088
     - 0.088 / 0.088
   * - clk_core leaf spread, slow, extracted (ns)
     - 0.278
     - 0.279
   * - Workload power, typical corner (mW)
     - 36.80
     - 36.81
   * - Wire length (mm)
     - 6,580.3
     - 6,586.4
   * - DRC markers, LVS
     - 0, clean
     - 0 markers, LVS clean
   * - Static IR drop, worst rail
     - 0.24% (2.9 mV)
     - 0.24% (2.9 mV)
   * - Masks changed
     - (all)
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - Latest dropped first beat after the cutting ``ds_`` transfer
       (cycles)
     - 15
     - 1
   * - ``re_ready`` low after a cut TTI without bits (cycles)
     - 199
     - 2

* The worst func setup path now runs from ``ds_valid`` through the
  patch's spare gates to the new register ``u_ingress.cut_hold``
  (``spare_band_07_ff0``). Its cone spans the ingress in the west region
  and the flip-flop in the north band, so its nets are long (the longest
  new net spans 1,195 um), and the margin falls from 0.287 to 0.087 ns.
* The cell count of the reference netlist rises by 16, the cones that
  the patch copies into release 1.3's synthesis.
* The wire length rises by 6.1 mm, the new wiring of the 47 changed nets.
* Shift setup is set by the ``scan_en`` tree, which the ECO left
  unchanged, so the 32 repair stages to the far SRAM input registers and
  the 0.327 ns stand.

3.2 Runs
--------

Release 1.4 rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
028        clean-checkout ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
           of commit ca371a7: release 1.3 rebuilt to run 027's digests with
           its sign-off and pause runs, the ECO, its project checks, its
           sign-off and pause configurations, clock and power reports, views
028        ``signoff run signoff/cumin_mrx_eco.toml --release`` on the same
           database at commit 064f41e: ``SIGNOFF PASS``, 31 checks, its 18 recorded figures equal to ``runs/signoff.csv``
027        release 1.3, the start of the ECO
=========  ======================================================================

3.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.3 (section 4.3) hold, with the changes below.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
Pause runs                                judged in ``signoff/cumin_mrx_eco_pause.toml``, whose bench holds
                                          twelve of the 19 runs (the most the sign-off command takes); the
                                          other seven run there as an extra bench, which counts for
                                          coverage and mutants but gives no figure; the result is PARTIAL
                                          by construction
``mutants`` of the pause configuration    29 of 30 and 19 of 20; ``unformed`` survives as in release 1.1,
                                          and the control survivor (``solve_request`` inverted as the
                                          context's load enable) is survivor 95 of release 1.3, argued in
                                          the testbench notes
Own proof of the patch                    ``make eco-check`` proves exactly the register pins that the
                                          patch reaches (4) and compares the other 24,236 by 16,384 random
                                          vectors; ``make eco-equiv`` proves the whole patched netlist
Name hint of the equivalence job          the job names the used spare flip-flop after its register in a
                                          copy of the netlist, because the checker found no register
                                          relation without it; registers stay free
Timing of the patch                       ``make eco-timing`` estimates from placement on release 1.3's
                                          DEF; the routed figures are the ECO layout's and sign-off's
========================================  ==================================================================

3.4 Known weaknesses
--------------------

The weaknesses of release 1.3 (section 4.4) hold, except the two that
this release fixes. The changes are listed below.

* A first beat of a cut TTI transferred in the cycle of the cutting
  ``ds_`` transfer or in the next one is still dropped with its TTI.
* The hold is also started, for up to about 16 cycles, where it is not
  needed: a cut in mid-slot with no solve open, a TTI cut before its
  first stream-2 write, a TTI of one beat, and a full TTI whose next
  ``ds_tti_first`` is transferred while its closing beat is still in the
  skid buffer (1 to 2 cycles).
* No pause run cuts a TTI inside slot 2 while slot 1's solve is still
  open. The pause runs use one finger but ``pause_full``, and keep
  ``so_ready`` high. The race runs offer the first beat at delays
  calibrated to 21 cycles of link delay.
* ``hold_core_reset`` clears the hold's flags with the core reset, as the
  model has no timing of its own.
* The ECO's register ``u_ingress.cut_hold`` sits on a spare flip-flop in
  the north band, far from the ingress, and its input path has the
  block's least setup margin, 0.087 ns.
* The changed nets were routed whole, so their old wires on Metal5 and
  Via4 were taken out too, and those masks change. A route that keeps the
  old wires was not available.
* A cut TTI that a pause follows before slot 2 is still dropped and
  counted, as in release 1.2.

4. Release 1.3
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

4.1 Figures
-----------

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

4.2 Runs
--------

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

4.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.1 (section 6.3) hold for release 1.3, with the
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

4.4 Known weaknesses
--------------------

The weaknesses of release 1.2 (section 5.4) hold, except that the pause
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

5. Release 1.2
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

5.1 Figures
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

5.2 Runs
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

5.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.1 (section 6.3) hold for the ECO'd layout, with the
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

5.4 Known weaknesses
--------------------

The weaknesses of release 1.1 (section 6.4) hold, with the changes below.

* The first-beat weakness of release 1.0 (section 7.4) is removed for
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

6. Release 1.1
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

6.1 Figures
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

6.2 Runs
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

6.3 Checks skipped, waived or unmet
-----------------------------------

The items of release 1.0 (section 7.3) hold for release 1.1 with the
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

6.4 Known weaknesses
--------------------

The weaknesses of release 1.0 (section 7.4) hold, but for the clock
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

7. Release 1.0
==============

7.1 Contents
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

7.2 Runs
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

7.3 Checks skipped, waived or unmet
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

7.4 Known weaknesses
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
  (section 5.4).
* No bench run covers a set that turns full between the probe of a first
  beat and its handshake, or a TTI cut exactly at a slot boundary. Two
  parts of the 250-cycle pause bound are derived and not measured.
* The bench runs fixed, hand-chosen cases, not cases drawn anew by seed.
* The clock padding that brings the clk_core skew to 0.314 ns costs 3.3 mW
  of clock power against run 014 (19.1 mW of 51.1 mW in run 017).
