=====================
Cumin-MRX plan review
=====================

1. Review
=========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case, and the plan was changed as the fix column says. No
requirement was eased. Serious findings break a target or the function,
and minor ones cost accuracy or margin. Bench runs are named by their
``+test`` argument, and the other checks are sign-off or flow runs.

2. Findings
===========

The findings, their fixes and the runs that cover them are listed in the
next table. The status gives the result of the bench through the sign-off
command and the layout and sign-off of run 017, the clean rebuild of the
release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``re_valid`` held high, a second QPSK beat is taken into a
       skid buffer one cycle after the first and waits while stage A
       works through the first beat's five words. Its last word leaves 11
       or 12 cycles after its handshake, against a limit of 7.
     - serious
     - A single input register on the ``re_`` link. ``re_ready`` is
       cleared at each handshake and set again only when stage A takes
       the held beat's last word in the next cycle.
     - ``+test=re_burst``, back-to-back beats for each modulation,
       measuring ``cancel_latency_cycles``
     - passes (``cancel_latency_cycles`` 7)
   * - R2
     - The bits of TTI n arrive during TTI n+1, after the core has taken
       TTI n+1's code set, modulation and slot terms. Cancelling with the
       live settings splits and scales every word of TTI n wrongly.
     - serious
     - A context for each buffer set, written with its TTI, holds the code
       set, stream-1 modulation, stream-2 switch and the terms of its
       three slots. The slot-0 terms waited in a staging register until
       the set's first write, until F1 below formed each slot's terms at
       the end of that slot.
     - ``+test=tti_change``, consecutive TTIs with different code sets,
       modulations and channels
     - passes
   * - R3
     - The estimate G comes from the pilot, so stream 1 reaches z2 as
       a1 R21 s1. With the pilot at -10 dB and the data at -3 dB of the
       total power, spread over 15 codes and two streams, a1 = 0.41, and
       subtracting R21 s1 leaves -0.59 R21 s1, worse than no
       cancellation.
     - serious
     - Per-slot amplitudes a1 and a2 are solved from the matched-filter
       powers. The weights come from A R A plus noise, and the cancel
       terms are a1 R21 and a2 / (a2^2 R22 + noise).
     - ``+test=amplitude``, data-to-pilot ratios other than 1, checked
       against the reference model
     - passes
   * - R4
     - A commit made 2 us before ``ds_tti_first`` falls in the last symbol
       period and is applied one TTI late, and so is every later set,
       with nothing on ``so_`` to show it.
     - serious
     - A commit belongs to exactly one TTI. A TTI without a set in time is
       taken in and discarded, with a sticky flag, a counter and the
       number of the TTI that took the last set.
     - ``+test=commit``, a commit in the last symbol period and a TTI
       with no commit
     - passes
   * - R5
     - At BIST entry and exit, writes of a completing group and prefetch
       reads can fall in the cycle next to a change of ``A_BIST_EN``, and
       March C- wrote in the first cycle after it rose. The macro's model
       does not flag this.
     - serious
     - Both pipelines drain first, ``A_MEN`` and ``A_BIST_MEN`` are held
       at 0 one cycle on each side of every change, the SRAM wrapper
       asserts the rule, and the datapath resumes at the next TTI.
     - ``+test=bist``, BIST started in mid-traffic with the wrapper's
       assertion active
     - passes
   * - R6
     - ``scan_en`` was held constant in both modes. A constant 1 in shift
       fails the constrained check, and it leaves the ``scan_en`` tree and
       the capture edge untimed.
     - serious
     - Functional mode holds ``scan_en`` and ``scan_mode`` at 0. Shift
       holds only ``scan_mode`` at 1 and leaves ``scan_en`` free.
     - ``signoff run`` timing and constrained checks in func and shift,
       and the scan shift simulation through every chain
     - run 017 sign-off: constrained passes in both modes, setup and hold met in func and shift at every corner
   * - R7
     - A reset of the bus rank, released through a synchronizer, turned
       every transfer during the reset and the two edges after it into
       zeros, because the bus has no ready. Its assertion also cleared the
       rank at an arbitrary point of the cycle.
     - serious
     - The bus rank has no reset, and the bus reset port is removed.
     - ``+test=reset_core`` and ``+test=reset_cfg``, checking that
       ``bus_out_`` follows ``bus_in_`` one clk_bus edge later while each
       reset is asserted and released
     - passes
   * - R8
     - A west region of 345 x 1,350 um at 52% holds 0.24 mm2 of cells,
       while the scan flip-flops of the precoder, estimator and combiner
       alone need about 0.26 mm2. The east region was about a fifth full.
     - serious
     - Regions are sized by content (west about 520 um, east about
       170 um, estimator and precoder in the west half of the north
       band). Each region gets a cell-area budget from the first
       synthesis, which the floorplan check holds.
     - the floorplan check's per-region figures at every placement
     - placement run 004: every region within its budget
   * - R9
     - The write word, address, enables and the eastbound read word need
       142 wires through the column gap, exactly the Metal3 tracks of a
       60 um channel, before any local wiring.
     - serious
     - The read bus runs on Metal5's free offsets along the channels, the
       write bus and local wiring on Metal3. Channels are 80 um high and
       carry no grid straps.
     - the first global route's congestion map and overflow in the pin
       channels
     - open: run 013 had 11,068 tracks of global-route overflow; with the 80 um column gap of run 015 the gap is clear and run 017 ends global routing with 6,714 tracks in the two pin channels, which detailed routing closes with no violation (runs 015 and 017)
   * - R10
     - The macros need 0.99 ns of hold on ``A_DIN`` and 0.85 ns on
       ``A_ADDR`` at the slow corner, against about 0.34 ns from a
       register at the pins. Every data and address input misses by about
       0.7 ns, which would take about 1,400 delay cells in the channels.
     - serious
     - Every macro input is launched on the falling edge of clk_core from
       a register at the pins.
     - ``signoff run`` hold slack into the macros at the slow and fast
       corners
     - run 017 sign-off: no hold miss at any macro pin at the slow, typical or fast corner
   * - R11
     - The macro has 1,288 Metal2 shapes ending 0.025 um below its top
       edge. Abutted mirrored rows leave 0.05 um against a 0.21 um spacing
       rule, and the NWell rules forbid any small gap.
     - serious
     - Back-to-back rows are 2 um apart under a placement blockage.
     - DRC of the GDS in ``signoff run``
     - passes: run 017 sign-off DRC of the GDS, no marker
   * - R12
     - A row is nine Metal5 tracks high, so rails fall on every offset of
       the one-in-five pattern, and a straight stack from a rail to
       TopMetal1 puts Metal5 on or beside a reserved track.
     - serious
     - The grid script jogs each rail stack on Metal4 to a free window
       before it reaches Metal5.
     - the reserved-track report on the grid alone before placement and
       on the routed database
     - 0 on the grid alone and 0 on the routed database (run 017)
   * - m1
     - Groups 53 and 106 hold symbols 159 to 161 and 318 to 320 and
       straddle slot boundaries. One set of terms per word mis-cancels 45
       symbols per TTI.
     - minor
     - Each symbol takes the terms of its own slot, chosen from its index
       3g + j.
     - ``+test=tti_change`` and ``+test=workload``, with channels that
       change from slot to slot, checked against the reference model
     - passes
   * - m2
     - The window for the per-slot inverse depended on a beat order that
       was not stated. With the pilot beat last in a symbol period it
       shrank to 24 cycles.
     - minor
     - Each finger's pilot beat comes ahead of its data beats in every
       symbol period, and the window is derived from that order.
     - ``+test=workload`` at full finger count with beats every two
       cycles, checked against the reference model
     - passes
   * - m3
     - Registers passing data between clk_core and clk_cfg are timed as
       synchronous. An asynchronous clear of one side between edges can
       break the other side's setup.
     - minor
     - Those registers take their reset synchronously.
     - ``+test=reset_core`` and ``+test=reset_cfg``, each reset alone in
       mid-traffic, with an access in the first cycle after it ends
     - passes
   * - m4
     - A short clk_cfg tree against clk_core's long trunk makes the
       settings paths from clk_cfg to clk_core miss hold by about 1 ns at
       the slow corner.
     - minor
     - The clk_cfg tree is built to the insertion delay of the clk_core
       leaves that it exchanges data with.
     - ``signoff run`` hold slack between clk_cfg and clk_core at the
       slow and fast corners
     - run 017 sign-off: no hold miss between the two clocks at any corner

3. Second review
================

A second reading of the plan against the requirements, after RTL freeze,
found the five cases below. Each was first shown by a directed bench case
that failed on the frozen RTL (commit 82a50ea), and each fix is listed
with its reason in the specification, section 8.1. The status gives the
bench through the sign-off command at commit ecf2bbc.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Slot 0 of a TTI took its amplitudes and cancel terms from the last
       slot of the TTI before. After a single-stream TTI alpha2 was near
       0, so every stream-2 symbol of slot 0 came out near 0, and a change
       of code count at the same power mis-scaled alpha1.
     - serious
     - Each slot's cancel terms are formed from that slot's own powers,
       Gram sums and buffer scale at the end of the slot, so the staging
       register is gone. Slot-0 weights take the amplitudes given in the
       new NEXT_AMPLITUDE register. ``re_ready`` pauses while a TTI's
       last terms are formed.
     - ``+test=amplitude``: a single-stream TTI before a dual-stream one,
       two codes to four at one power, and the generator's check of the
       model's decisions against the sent symbols in every slot
     - passes; without NEXT_AMPLITUDE slot 0 has 46% to 51% of its levels
       wrong
   * - F2
     - Re-encoded bits carried no TTI number. A late TTI n after TTI n+2
       had taken its set, and the bits of TTI n+1 after a failed decode
       of TTI n, looked alike, so the oldest buffered TTI could be
       cancelled with another TTI's bits.
     - serious
     - ``ds_tti`` numbers each TTI, ``so_tti`` carries it out and
       ``re_tti`` brings it back. The canceller takes the buffered TTI
       with that number, and bits that match none are dropped and
       counted.
     - ``+test=overrun``: a late ``re_first`` while the next TTI is full,
       and a TTI that is never returned
     - passes
   * - F3
     - The first TTI after a reset or a BIST run had no channel estimate
       for slot 0, because the block resumed only at ``ds_tti_first``.
     - serious
     - After a reset or BIST run the block trains on whole slots before
       the next ``ds_tti_first``, feeding the pilot beats to the
       estimator and copying the pending set at each slot's symbol 159.
       Pilots of TTIs with no set already reached the estimator.
     - ``+test=commit``, ``+test=bist`` and ``+test=reset_core``, each
       with a training slot, checked by the decisions of slot 0
     - passes
   * - F4
     - The antenna-2 pilot pattern repeats every four SF256 symbols and a
       slot holds ten, so its phase changes from slot to slot. A fixed
       pattern negated the antenna-2 estimate in every other slot, which
       exchanged the two streams.
     - serious
     - The despreader gives the sign of each pilot beat on
       ``ds_pilot_sign``, and the estimator follows it.
     - ``+test=workload`` and ``+test=tti_change``, first TTIs at odd
       positions of the radio frame
     - passes
   * - F5
     - Only the release of each reset was synchronized. A reset falling
       just before an edge could leave a set of settings half cleared, or
       the pending flag metastable, when the core copied them.
     - serious
     - Each reset synchronizer has no asynchronous clear, so both edges
       of the reset reach the domain at its own clock edge and no
       register changes between edges.
     - ``+test=reset_core`` and ``+test=reset_cfg``, each reset falling
       between edges, with a check that no handshake output of the domain
       moves before the next edge
     - passes

Three weaknesses of these fixes were found later, and the subsections
below give their fixes. The first two changed the RTL (F6 and F7 in the
specification, section 8.1), and the third is a bound.

3.1 Fetch after a skipped TTI (F6)
----------------------------------

The fetch runs ahead of the re-encoded stream on a guess, the older of the
buffered TTIs. ``re_ready`` rose as soon as five words of that guess were
queued, and the set was chosen only after the ``re_first`` handshake. When
the decoder had skipped the guessed TTI, as it does after every failed
stream-1 decode, the queue was refilled from the named set after the
handshake. Word 0 then reached stage A six cycles late, and the last word
of a QPSK beat left 13 cycles after the handshake against a limit of 7
(``+test=re_skip`` and ``+test=overrun`` at commit 1efde21).

The canceller now looks at the offered beat for one cycle before it raises
``re_ready``. A beat that carries ``re_first`` is probed once no beat is
held: its TTI number is matched against the FULL sets, and when the queue
does not start with the first word of the matching set, the fetch restarts
there before the handshake. ``re_ready`` rises when five of its words are
queued or being read. The probe's verdict is kept, so the beat takes only
the set that the probe found. The change adds three flip-flops (the offered
beat's valid and first flags and the verdict), while ``beat_tti`` now
follows ``re_tti`` at every edge and serves the probe. Beats of 16QAM and
64QAM take three cycles of the link instead of two, and a TTI boundary
costs two more cycles, or about nine when the guess was wrong.

A reviewer who had no part in the change read the plan and worked the
cases below, cycle by cycle where it mattered, on a copy of the planned
RTL run against the bench. Cycle x is the old TTI's last take.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Under the plan
     - Outcome
   * - Back-to-back TTIs, the next TTI fetched ahead, QPSK, 16QAM and
       64QAM first beats
     - The probe at x+1 finds the first word of the TTI at the head, and
       the beat is taken two cycles later than before. Its words leave at
       most 7, 4 and 3 cycles after the handshake.
     - holds
   * - TTI n+1 skipped, ``re_first`` of n+2, and a skip of two (n+3)
     - The probe finds the older set at the head and restarts the fetch.
       Five words count six cycles later and the beat is taken at about
       x+9 with a latency of 7. A skipped TTI stays FULL and older, so the
       guess stays wrong at later boundaries until its set is taken again,
       which costs link cycles only.
     - holds
   * - ``re_first`` of a TTI that no set holds, then a valid one
     - No match, ``re_ready`` rises in the next cycle and the beat is
       dropped and counted with no restart. The valid beat is probed in
       turn. Dropped beats take three cycles each.
     - holds
   * - ``so_ready`` low during the first beat
     - Takes wait for the egress and the probe waits for the held beat. The
       latency is counted with ``so_ready`` high, as before.
     - holds
   * - Stream-1 word waiting at a TTI boundary
     - The cycles of the probe have no open beat, so the egress passes it.
     - holds
   * - BIST run and core reset at a boundary with reads in flight
     - ``bist_hold`` keeps ``re_ready`` low and the probe is masked in the
       ``bist_drop`` cycle. The probe's flip-flops reset with the
       canceller, and ``re_ready`` now needs an offered beat after a reset.
     - holds, with the interface's reset sentence changed
   * - Last-slot terms pause over the boundary
     - The probe and any restart run during the pause. The pause check of
       the bench counted decoder idle time once ``re_ready`` waits for an
       offered beat.
     - holds for latency, measurement changed
   * - ``re_first`` while the old TTI's last beat is still in stage A or B
     - The probe waits for the held beat. A flush leaves the stage
       registers alone.
     - holds
   * - Matched set taken by TTI n+2 between the probe and the handshake
     - The match fails at the handshake and the beat is dropped and counted,
       as the interface's overrun rule gives.
     - holds
   * - Set of ``re_tti`` turns FULL between the probe and the handshake
     - The probe saw no match, so the set matched only after the handshake
       and the fetch restarted there, about 13 cycles.
     - broke, fixed by the kept verdict
   * - Decoder that waits for ``re_ready``, or changes an offered beat
     - The link stalls, or the probe sees a stale beat.
     - needed a rule in the interface

The review also asked for a check that no restart follows a handshake,
for fewer flip-flops and for a cleared slot context of F7 to hold a zero
product t21 c2. Each finding and its outcome is listed in the next table.

==========================================  ==============================================================
Finding                                     Outcome
==========================================  ==============================================================
decoder's side of the link unstated         stated in *Cumin-MRX interface*, section 4.3
``re_ready`` waits for an offered beat      pause defined as the wait of an offered beat, link cycles per
                                            beat and the reset sentence changed in the interface
set turning FULL after the probe            verdict kept in one flip-flop, rule stated in the
                                            specification, section 3.5
restart after a handshake                   the restart is driven by the probe alone, and an assertion
                                            fails any handshake whose set does not start the queue
separate register of the offered TTI        ``beat_tti`` follows ``re_tti`` at every edge instead
product t21 c2 left in a cleared slot       the clear forces c2 = 0 ahead of the product, so t21 c2 is
                                            0 too, and stage A gives only the rounding term, which the
                                            shift by cs takes to 0
==========================================  ==============================================================

Through the sign-off command, with the RTL of commit fc65163 and the bench
of commit 3c02b94, all twelve runs pass, and every run that takes
re-encoded beats gives ``cancel_latency_cycles`` 7 or less, ``re_skip`` and
``overrun`` among them. Coverage reaches 98.75% of lines, and the mutants
are caught 29 of 30 and 19 of 20 in control logic. The race of a set
turning FULL between probe and handshake is exercised by no run, since it
needs a despreader pause of over about 240 cycles at a TTI boundary and a
decoder that answers at once. No run flushes the queue with reads still in
flight since the probe came in, so the count of such reads
(``discard``) is not reached. The assertion on the queue's head was seen to
fail in ``+test=re_skip``, in the simulator and in Verilator, on a copy of
the RTL whose probe never restarts the fetch.

3.2 Slot terms of a cut-short TTI (F7)
--------------------------------------

A set's three slot contexts were written only when a slot's solve ended.
A TTI cut short by an early ``ds_tti_first`` before its last slot was solved
therefore cancelled its unsolved slots with the terms that the set's
previous TTI had left, while the model has no terms there and gives 0
(``+test=tti_change`` at commit 1efde21, stream-2 word 1013 of group 53).
The slots are now cleared to c2 = 0 when a TTI takes its set, and a slot
without terms gives soft symbols of 0, which tell the decoder nothing
about its bits. The specification, section 3.5, gives the reason. The
clear uses the path of the terms, because no solve ends in the cycle of a
claim (every combine waits for the pending solve), and an assertion in
the buffer checks that. The assertion was seen to fail in
``+test=tti_change`` on a copy of the RTL that applies it to every cycle
with terms. ``+test=tti_change`` passes with the RTL of commit b089926 and
later.

3.3 Pause while the last terms are formed
-----------------------------------------

``re_ready`` is held low from the start of the combine of a TTI's last
symbol until its last slot's terms are stored. The bound of 250 cycles
from the ``ds_`` transfer of the TTI's last beat to the transfer of a beat
offered meanwhile is derived from the steps of the RTL in *Cumin-MRX
interface*, section 4.3. The solve's program takes 184 cycles whatever the
data. The bench times the first beat offered within 32 cycles of a TTI's
last ``ds_`` beat (``re_ready_pause_cycles``). With the RTL of commit
fc65163 and the bench of commit 3c02b94 it gives 233 cycles in
``+test=workload`` (8 fingers, 15 codes) and 207 to 219 in the other runs.
The bound's extra cycles for a single finger at full rate and for a
restarted fetch at the end of the pause are derived, not measured.

4. Clock gates for power
========================

Release 1.1 puts registers that hold their value in most cycles behind
clock gates (specification, section 8.3). Each of the three changes was
read, before it reached layout, by a reviewer with no part in it, who
worked the cases below through the changed RTL against the RTL of release
1.0 and reported only faults with a failing case. None was found. The
evidence is the locked bench through the sign-off command, a copy of the
unit run in lockstep beside the released one on the same inputs with
every output and register compared in every cycle, directed or random
benches of the unit with clears and resets at any point, and proofs with
the equivalence checker where its register pairing allowed them.

4.1 Cases
---------

The next table gives each case and its outcome for the three changes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Worked through
     - Outcome
   * - Core reset in mid-traffic
     - ``rst_core_n`` asserted while the drain, pending words, the power
       pipeline, a solve or a Gram run were busy. Registers with an
       asynchronous reset clear behind closed gates. Gates of registers
       with a synchronous reset open while the unit's reset is asserted
       (ingress record and number gates), so those load at the same edge
       as before.
     - holds in every unit, in lockstep over 6.6 million random combiner
       cycles and 30 random precoder runs of 200,000 cycles
   * - First cycles after reset release
     - No gated register needs an edge after reset. The gate's latch is
       transparent while the clock is low and loads its enable in the
       first low phase. The five new precoder flags reset high, so the
       registers behind them follow their inputs through reset.
     - holds
   * - Scan shift and capture
     - Every new gate has its scan enable on ``scan_en`` (91 of 91 gates in
       a synthesized combiner, 28 in the precoder and solver, 13 in the
       ingress, egress and estimator), and each passed 50 of 50 edges
       with ``scan_en`` high and its enable low. Section 9 of the
       specification asks only that gates pass every shift edge, and the
       released gates already close in capture.
     - holds; shift through the stitched netlist is judged by the scan
       shift simulation of the layout
   * - BIST start, end and clear
     - ``clear`` (``bist_drop``) is in the enable of every gate whose
       registers it writes. The precoder's clear comes only after its
       drain, so it never lands in a solve in the block, and the random
       precoder bench forced it at any point instead.
     - holds
   * - The 7-cycle cancel path
     - Only the egress output rank lies on it. It loads at the same edge,
       with its gate's enable equal to the released load condition, and
       ``s1_valid`` stays on the free clock.
     - holds, 7 cycles in every run
   * - Back-pressure and mode changes
     - ``so_ready`` low with the skid full, stalled stream-1 words, TTI
       changes, NEXT_AMPLITUDE commits, modulation and slot boundaries,
       back-to-back solves and a solve that ends as a clear arrives.
     - holds
   * - A register read while its gate is closed
     - Every internal register compared in every cycle, including the
       solver's result registers that lost their hold multiplexer and the
       write-back, which reloads register 0 while the sequencer idles at
       program counter 0 or 114.
     - holds
   * - Enables, loops and glitches
     - Every enable comes from registers or shallow logic and reaches the
       clock only through the gate's latch. No combinational loop.
     - holds; the enables' setup is judged by sign-off timing

The symbol buffer and its SRAM wrappers were gated and reviewed in the same
way, with the address, data and mask pins proved equal wherever the macro
samples them. Those gates are not in release 1.1, because in layout they
added nets across pin channel 2 and global routing failed (run 020, P5).

4.2 Weaknesses
--------------

* The locked bench does not see a gate that opens too often, since only
  power changes, nor every gate that misses a rare term: the combiner's
  ``fresh`` and slot-power gates without ``clear``, the precoder's result
  and exponent gates without ``clear`` and the engine gate without its
  history passed all twelve runs, because the stale value is overwritten
  before it is read. The clock-gate activity bench (``tb/gate_activity_tb.sv``)
  compares every gate's edges in five runs with a recorded table, and
  catches a widened enable in every run and the missing BIST clear of
  ``fresh`` in ``+test=bist``. A term that matters only in a case that
  none of its runs reaches can still pass it.
* Registers with an asynchronous reset behind a gate reset in a two-state
  simulation only on a falling edge of the reset. A bench that holds the
  reset low from time zero leaves them unknown there, which the silicon,
  with a level-sensitive reset, does not do. The core reset synchronizer
  gives every bench a real edge.
* ``~rst_n`` in the enables of gates whose registers have only an
  asynchronous reset is redundant in silicon, and brings the reset tree
  into setup-timed enable paths. It is kept for sign-off's two-state
  power simulation.
* Some enable terms are redundant (the combiner's ``drain_idle`` in the
  drain gate, two of the three bits of the precoder's engine history), and
  a mutant of them is equivalent.

5. Functional ECO of release 1.2
================================

Release 1.2 changes one behaviour of release 1.1 as a functional ECO on
its routed database. A buffer set turns FULL when its TTI's slot-2 cancel
terms are stored or at the next ``ds_tti_first``, whichever comes first,
and ``re_ready`` is also held through the closing solve of a TTI that an
early ``ds_tti_first`` cuts short at a slot's end (*Cumin-MRX interface*,
sections 4.3 and 7.6). Two faults of release 1.1 led to it, and both were
first run as bench cases that fail on the RTL and on the final netlist of
release 1.1. A TTI received in full and followed by a pause in the
despread stream stayed WRITING, so all its re-encoded beats were dropped
and counted (``pause_tb +test=f1_pause``: 64 beats counted, no stream-2
word). A TTI cut after slot 0 and followed at once by the next TTI let its
first re-encoded beat select the set before the slot-0 terms were stored,
so all its stream-2 symbols were 0 (``+test=f2_cut``: 320 words of 0, 108
of them wrong).

5.1 Findings
------------

The plan of the change was reviewed before the RTL was written, and the
patch was reviewed before the ECO was built. The findings, their fixes and
the runs that cover them are listed in the next table. The runs are those
of ``pause_tb`` on the patched RTL, its synthesis and the ECO's netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - TTI 0 is received in full and the stream pauses. Its slot-2
       terms turn its set FULL, while the symbol buffer still counts it
       as the TTI in progress until the next TTI starts. A BIST run then
       adds 2 to DROP_COUNT for one TTI. A BIST run started in symbol 159
       of slot 2 with continuous traffic does the same, because the drain
       lets the closing solve store its terms.
     - serious
     - A TTI whose set turns FULL by its terms stops counting as the TTI
       in progress, in the RTL and in the model.
     - ``+test=pause_bist`` (five BIST runs in pauses and in a cut TTI's
       hold) and ``+test=bist_slot2``, each with DROP_COUNT rising by
       exactly 1
   * - E2
     - TTI n ends after slot 0 and TTI n+1 follows at once, so the set
       turns FULL at ``tti_start``. Nothing holds ``re_ready``, a first
       beat of TTI n selects the set, and the slot-0 terms stored about
       240 cycles later are refused. Every stream-2 symbol is 0 though
       slot 0 was solved. Present in release 1.1.
     - serious
     - ``re_ready`` is held from the next TTI's first beat until the terms
       of the cut TTI's last slot are stored. The hold and the set's FULL
       take effect at the same edge.
     - ``+test=f2_cut`` (first beat offered at once, checked against the
       model) and ``+test=race_first`` (offer swept around the next
       ``ds_tti_first``, cuts after slot 0 and inside slot 1)
   * - E3
     - A TTI that ends before slot 2 and is followed by a pause keeps the
       fault, because only a full TTI's slot-2 terms can mark its end: a
       pause inside a TTI is legal.
     - minor
     - None in the RTL. The interface states that such a TTI turns FULL
       only at the next ``ds_tti_first`` and that its earlier beats are
       dropped and counted, and the release notes keep the weakness for
       cut TTIs.
     - ``+test=cut_slot`` (a cut TTI followed by a pause, 160 beats dropped
       and counted)
   * - E4
     - The patch declared the two slot-2 term signals of the symbol
       buffer after their first use. The simulator and Verilator accept
       it, but a stricter simulator refuses to elaborate the module.
     - minor
     - Declarations moved ahead of their first use.
     - elaboration in a second simulator

5.2 Cases
---------

The patch was read and simulated by a reviewer with no part in it, with
the patched and the frozen RTL side by side on the same inputs and the
stream-2 words of each pause or cut compared with a run of the same beats
in continuous traffic. No functional fault was found. The next table gives
the cases and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Worked through
     - Outcome
   * - Pause after a full TTI
     - QPSK, 16QAM and 64QAM on stream 1. The set turns FULL, the hold
       ends and the TTI stops counting as in progress at one edge, and
       the first beat is taken one cycle later. After a TTI with stream 2
       off, the older TTI in the other set stays readable.
     - every word equal to continuous traffic; release 1.1 counts 64, 160
       or 320 beats as overrun and sends none
   * - Cut TTI
     - Cuts after slot 0 and slot 1 with the first beat offered 0 to 260
       cycles after the next TTI's first beat, a cut followed by a pause,
       and cuts in mid-slot of slots 0, 1 and 2.
     - solved slots cancelled, unsolved slots 0; offers in the first
       cycles after the cut dropped whole (section 5.3)
   * - FULL between probe and handshake
     - FULL at ``ds_tti_first`` after a cut and a pause, and FULL by the
       slot-2 terms, with the offer swept over the instant.
     - each TTI sent whole or dropped whole; the hold covers every legal
       offer against FULL by terms
   * - BIST and resets in a pause
     - BIST runs in the pause, around symbol 159 of slot 2 at 17 offsets,
       and with ``tti_start`` and the slot-2 term in the same cycle; core
       and register resets with an access in the first cycle after.
     - DROP_COUNT one per dropped TTI; resets as in release 1.1
   * - TTI n+2 and late bits
     - TTI n offered after TTI n+1 started, and after TTI n+2 took its
       set.
     - cancelled, or dropped and counted as in section 7.6 of the
       interface
   * - Mode changes
     - ``so_ready`` low in a quarter of the cycles, a cut first beat in
       the cycle of ``solve_done``; scan, commits, stream 2 switched
       between TTIs and the BIST clear by reading.
     - holds; the BIST drain waits for the solve and the input, so the
       clear never meets a term
   * - Link bounds
     - The twelve locked runs and the pause runs; a hold that never
       clears.
     - latency 7, pause at most 233 cycles; the flag that starts the
       cut hold is cleared by the solve that every slot end requests

5.3 Weaknesses
--------------

* A first re-encoded beat of a cut TTI handed over within about 12
  cycles of the next ``ds_tti_first`` is still dropped with its TTI,
  because its probe ran before the set turned FULL (``+test=race_first``
  gives the boundary). A TTI cut before slot 2 and followed by a pause is
  dropped and counted (E3).
* The cut hold also applies to a cut TTI with stream 2 off or with no set,
  where it is not needed. It stays within the 250-cycle bound.
* Every pause run but ``pause_full`` (eight fingers, fifteen codes) uses
  one finger and one or two codes, and every run keeps ``so_ready`` high.
  Back-pressure during the hold is covered by the review's runs only.
* The model has no timing, so a race run judges each TTI as sent or
  dropped whole and does not check the cycle of the boundary.

6. Spare cells of release 1.3
=============================

Release 1.3 lays the block out again with the pause fix of section 5 in
the RTL and with groups of spare cells, so that a later fix can be made in
Metal1 to Metal5 and their vias alone (*Cumin-MRX specification*, section
8.6). The plan of the spares was reviewed before the flow was written, by
a reviewer who had no part in it and read the requirements, the plan and
release 1.2's specification, flow hooks, project checks and run records.

6.1 Findings
------------

Three findings changed the plan. They are listed in the next table with
the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare ``sg13g2_sdfrbp_1`` has no separate scan output, so a chain
       runs through its Q. With Q left open the stitcher connects the next
       scan input to no net, with the clock tied the chain's clock trace
       stops, and with the scan enable tied the floorplan check's scan
       flip-flop item fails. Connected correctly, the spare flip-flops
       would fail a rule of "inputs tied, outputs open" in every run.
     - serious
     - A connection rule stated per kind. Gates and buffers have their
       inputs tied and their output without a net. Flip-flops have D
       tied, the clock from an ungated leaf, the scan enable from the
       ``scan_en`` tree, Q loaded only by the chain, and the reset of
       their domain. The spare report checks exactly that.
     - The spare report on the routed layout, ``make spare-report-bad``
       (a tied scan enable and a loaded gate output, both named), and the
       floorplan check's chain trace at placement
   * - S2
     - The middle of channel 1's west piece lies about 400 um from the
       west region and 900 um from the north band, so the 150 um spread
       can't be met from the regions. A plan that lets the channels take
       spares only where the congestion map leaves room could add nets
       across channel 2's cut of 404 tracks, where a power trial of
       release 1.1 failed global routing.
     - medium
     - A fixed row of four groups in each channel piece, between the
       pin-register rows, with clocks from the channel's own leaf nets
       and chain stops beside the channel's flip-flops, judged by a
       global-route trial against release 1.2's overflow. The column gap
       takes no spares and is left out of the coverage figure.
     - The global-route trial and the coverage figure of the spare report
       on its layout
   * - S3
     - The timing ECO's placement check only warns, because the router's
       antenna diodes sit in padding sites: the detailed-route step never
       sources the padding script. Made fatal as it stands, the check
       would stop every run and every later ECO on release 1.3's
       database, with no new cell.
     - serious
     - The detailed-route step sources the padding script, so its diodes
       are legalized with the padding. Every placement fault then stops
       the ECO stage, and the padding rule report counts a diode in a
       padding site.
     - ``make placement-check-bad`` (one cell moved into a padded
       neighbour's padding site stops the check, which names it), and the
       ECO sessions of each layout

Lesser notes were taken into the plan as well. A metal-only ECO can add no
antenna diode, so each group holds two. Spare flip-flops on clk_core alone
would leave a fix to a clk_cfg register without a clock sink, so the
groups next to the register block hold clk_cfg flip-flops too.

6.2 Findings of the trials
--------------------------

The trial layouts of run 025 and the first clean run of release 1.3 (run
026) showed five faults of the first flow, each fixed before the release
layout. Each is listed with its case below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S4
     - Each group's cells were laid out eastward from its site, so the
       groups' centres drifted up to 28 um east, and a site of the east
       region lay 160.1 um from a complete group.
     - medium
     - The cells share five rows, each centred on the site.
     - ``spare reach`` of the spare report on each layout
   * - S5
     - With four groups in each channel piece, legalization between the
       pin-register rows moved their centres up to 18 um along the
       channel, and a site of channel 2's west piece lay 150.7 um from a
       group.
     - medium
     - Five groups in each channel piece.
     - ``spare reach``
   * - S6
     - The solver's result gate drives 22 registers over 1,136 x 472 um.
       The sparse tree below it had up to eight levels, and with the spare
       flip-flops the taps fell so that its leaves came 0.25 ns after the
       others: a clk_core leaf spread of 0.368 and 0.396 ns in two trials.
     - serious
     - A clock gate of 48 registers or fewer spread over more than 500 um
       is copied ahead of the trunks, one copy for each 500 um, each amid
       its cluster (*Cumin-MRX specification*, section 8.3).
     - ``make clock-report`` on each layout, and ``equiv`` of the sign-off
       command, which proves the copies as enables
   * - S7
     - The pin placer orders each group's pins by the placement, so a new
       layout moved 578 of the 591 pins within their edges, by up to
       1,074 um, and the chip's wiring to the block would change. Found by
       comparing run 026's abstract with release 1.2's.
     - serious
     - Every signal pin is placed from a table of release 1.2's places,
       and the pin step stops on a pin off its place or missing from the
       table (*Cumin-MRX specification*, section 8.2).
     - ``make pin-places-bad``, and the table written again from the
       release layout's DEF, equal to the committed one
   * - S8
     - The trunk rule failed on a Metal3 segment of 0.015 um between the
       offset Via2 and Via3 of a stack down to a leaf driver's pin, which
       carries no length.
     - minor
     - A segment below Metal4 shorter than its layer's minimum width is
       counted with the vias and named in the report.
     - ``make rules`` on run 026's layout, and ``make rules-bad``

6.3 Weaknesses
--------------

* The spare report reads the DEF, which holds no dont_touch, so gates,
  buffers and tie nets are checked by their connections. The flow sets
  dont_touch in the database, and the report's counts show that every
  spare was kept.
* A group's distance is taken to the centre of its cells' box. Its cells
  lie within 51 um of that centre (run 027), so a fix can need a longer wire than
  the coverage figure gives.
* The spare flip-flops take the reset of the nearest register of their
  clock and are not gated, so they draw clock power like any free
  register. Timing repair may resize them.
* Only the six groups nearest the clk_cfg registers hold clk_cfg
  flip-flops, so a clk_cfg fix far from the register block needs a longer
  wire to its spare.
* The clk_core leaf spread still depends on how the taps fall. The
  padding cannot help a branch whose own leaves spread over more than the
  padding step, and the spread moved from 0.237 to 0.396 ns between trial
  layouts of one floorplan before the gate copies.

7. Metal-only ECO of release 1.4
================================

Release 1.4 changes the hold of ``re_ready`` for a TTI that an early
``ds_tti_first`` cuts short, as a patch of release 1.3's RTL and model in
``eco/`` that is built on release 1.3's spare cells in Metal1 to Metal5
and their vias alone. Two weaknesses of release 1.3 led to it (section
5.3). A first re-encoded beat of a cut TTI handed over within about 12
cycles of the next ``ds_tti_first`` was dropped with its TTI, and the cut
hold also held a cut TTI with stream 2 off or with no set, for about 200
cycles. The plan was reviewed before the RTL was written, by a reviewer
with no part in it, who read the requirements, the plan, the earlier
reviews, release 1.3's RTL of the ingress, precoder, symbol buffer,
canceller and top, the spare scripts, the sign-off configurations and the
pause testbench.

7.1 Findings
------------

Five findings changed the plan. They are listed in the next table with
the runs that cover them. The pause runs are those of
``eco/tb/pause_tb.sv`` on the patched RTL, the reference netlist and the
ECO's final netlist (*Cumin-MRX release notes*, section 3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - TTI n is cut after slot 0. The ``ds_tti_first`` beat of TTI n+1 is
       accepted but waits in the ingress skid buffer for up to 11 cycles
       before it issues, and ``tti_start``, the precoder's cut hold and
       the set's FULL come only at that issue. A probe in between finds
       the set WRITING, and the beat is taken and dropped. A hold that
       starts at ``tti_start`` gains at most a cycle.
     - high
     - The ingress starts the hold (``cut_hold``) at the ``ds_`` handshake
       of the ``ds_tti_first`` beat and passes it to the precoder's hold
       at ``tti_start``.
     - ``race_first`` and ``race_slot2``: a beat transferred 2 or more
       cycles after the handshake is cancelled (``FIGURE
       race_first_window_cycles`` at most 1, 15 on release 1.3)
   * - M2
     - TTI n-1 has stream 2 off, TTI n has it on and is cut after slot 0,
       TTI n+1 has it off. At ``tti_start`` the ingress already holds TTI
       n+1's settings and the precoder's context TTI n-1's slot-2 solve,
       so either would drop the hold for TTI n, and stream 2 is sent as
       zeros again (finding E2).
     - medium
     - The hold is decided at the ``ds_`` handshake on the TTI in
       progress: slot 2 not ended, stream 2 on and a set taken.
     - ``cut_mixed`` and ``cut_mixed_reverse`` (three TTIs, stream 2 off,
       on and cut, off, and the reverse); ``cut_no_hold`` (no hold after
       a cut TTI with stream 2 off, ``re_ready`` low at most 2 cycles,
       199 on release 1.3)
   * - M3
     - The ECO ran on a rebuild that matched run 027 only where the flow
       repeats. A rebuild that routes differently differs in the timing
       ECO's cells, while the frozen check and the mask check compare with
       that same rebuild and pass.
     - high
     - The sha256 of release 1.3's final DEF and of its GDS without the
       header dates are recorded in ``eco/release13.sha256``, and ``make
       signoff`` stops when the rebuild differs.
     - ``make release13-digest`` in ``make signoff``, and its failure on a
       changed digest
   * - M4
     - The tie map puts exactly eight inputs, the fanout limit, on each
       tie net of every group. An input sent to a tie net of the nearest
       group makes a ninth load.
     - medium
     - A cell left without loads stays on its old inputs, an input is
       tied only to a net that a used spare has freed, and the ECO script
       counts the loads of every tie net that it touches.
     - the ECO script's count in its patch report, and sign-off's
       electrical check
   * - M5
     - Release 1.2's ECO rerouted 51 untouched nets, and a moved clk_core
       trunk net can leave length below Metal4. The plan also named the
       grid wrongly: it is the Metal5 straps and TopMetal1, and TopMetal2
       belongs to the chip.
     - medium
     - The changed nets are routed with every other net held as special
       wiring and spliced into the patched DEF; the frozen check holds
       TopMetal1 and TopVia1; the three rule reports run on the ECO's
       DEF.
     - the ECO layout check (nets rewired against nets changed), the
       rule reports and the frozen check of the ECO's sign-off

A lesser note was also taken into the plan. The hold of release 1.3 ends
at a BIST drop and at the core reset, so the new hold must end on each of
those paths, or a BIST run inside it leaves ``re_ready`` low
(``hold_bist`` and ``hold_core_reset``).

7.2 Weaknesses
--------------

* A first beat of a cut TTI transferred in the cycle of the cutting
  ``ds_`` transfer or in the next one is still dropped with its TTI,
  because the hold reaches ``re_ready`` through one register.
* The hold is decided at the ``ds_`` handshake on the TTI in progress, so
  it also starts, for up to about 16 cycles until ``tti_start``, where no
  solve is open: a cut in mid-slot, a TTI cut before its first stream-2
  write, a TTI of one beat, and a full TTI whose next ``ds_tti_first`` is
  transferred while its closing beat still waits in the skid buffer (1 to
  2 cycles).
* No pause run cuts a TTI inside slot 2 while slot 1's solve is still
  open (one finger cannot reach it). The pause runs keep ``so_ready``
  high.
* ``cut_gap`` was added after the first mutant run: a mutant that made
  the slot-2 test of the hold's start true at every symbol end survived
  the other runs, whose cutting ``ds_tti_first`` beat always met a busy
  skid buffer. In ``cut_gap`` the beat meets an empty buffer, the mutant
  sends stream 2 as zeros and fails, and the patched RTL passes.
* The model has no timing, so the window is judged by the testbench alone
  (``FIGURE race_first_window_cycles``).
