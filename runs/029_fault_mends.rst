==========================================================
Run 029: fault runs of release 1.4 and trial layouts
==========================================================

Release 1.4 was driven at its ports with input that the interface allows,
and ten functional faults came out. Run 029 gathers the runs that showed
them, the runs that proved the mends, and three layouts of the mended RTL
before the release run (run 030). Every bench run below is Verilator at
clk_core 8.680 ns through ``scripts/run_bench.sh``.

1. Faults and mends
===================

Each fault was mended where its cause lay, in the RTL and, where it had the
same cause, in the model. The next table gives each fault with its cause
and mend. The commit messages of the mends give the detail.

=====  ======================================  ===============================================
Fault  Cause                                   Mend
=====  ======================================  ===============================================
1      64QAM magnitude index {b2, ~b4} in the  index {b2, ~(b2 ^ b4)}, Gray as transmitted;
       canceller and the model's table         the tables of interface 4.3 and
                                               specification 4.6
2      the inverse 32 x 2^s' / (q11 q22 -      q22 taken as 1 with stream 2 off, so the weight
       \|q21\|^2) is 0 with stream 2 off and    is alpha1 / q11
       sigma2 = 0
3      ownership of a set cleared at the       terms stored for the solve of a TTI that took
       ``tti_start`` of any TTI of its parity  its set (``combine_claimed``, ``solve_claimed``)
4      ``event_bist_drop`` at every FINISH     only when the run holds a TTI to drop
5      a code accumulator marked fresh only    every accumulator not awaiting its drain is
       by its drain                            marked fresh at a ``ds_tti_first``
6      the claim loaded at ``tti_start`` and   the claim armed at the last beat of the TTI's
       replaced by the next one                symbol 0; a late claim turns the set FULL at
                                               once and holds a ``re_first`` beat naming it
7      a claim of the prefetched set flushed   the claimed set's words and reads removed alone
       the whole read queue
8      b2 of slot 0 from the measured power    b2 from q22 R'22 with the new TTI's alpha2^2
       of another TTI's slot                   at a last slot's solve, and by a 19-cycle
                                               program after a cut slot
9      sums restarted only at a solve's end    a cut slot's power, noise and Gram sums and
                                               finger set discarded at the cut
10     1/sqrt(10) and 1/sqrt(42) constants     the truncated 24-bit mantissas
=====  ======================================  ===============================================

The mends of faults 8 and 9 touch each other. The first mend of fault 8
formed slot 0's scale only at a last slot's solve, and a TTI cut after its
copy point then kept the cut TTI's scale. The second program closed that
(commit 850513f). The released design synthesizes to 1,819 cells and 60
registers more than release 1.4's RTL (trial 0 below).

2. Fault runs
=============

``model/gen_fault_cases.py`` writes one run per fault from the input that
showed it, and two more for the cut paths of faults 8 and 9. The
generator checks that the mended model gives each due value of the fault
(``make fault-due``). With release 1.4's model it stopped on the due
values of qam64_levels, single_stream_weights, bist_no_drop,
slot0_scale, cut_slot_sums and level_norms, as its model shares those
causes, and on cut_scale and cut_slot_sums_mid with the model of commit
576aac6. ``make fault-runs`` builds release 1.4's RTL from commit 7546d1b
and runs each with ``+report_all``. In run 030 every run failed there and
passed on the RTL of record. The first miss of each on release 1.4 is
given below.

===================== ====== ================================================================
Run                   Misses First miss on release 1.4
===================== ====== ================================================================
qam64_levels          158    stream-2 word 0: data e9141a191717, expected ea1617171717
single_stream_weights 320    stream-1 word 0: data 000000000000, expected e9ea16e916e9
slot2_terms_short_tti 228    stream-2 word 106: data 000017161716, expected 17e917161716
bist_no_drop          2      read 10 (STATUS): got 00000028, expected 00000008
cut_symbol_sums       122    stream-1 word 66: data 17ea16eae8d6, expected 17ea16eaeaea
short_tti_claim       482    stream-2 word 0, then ``outputs missing: stream 1 320 of 320,
                             stream 2 320 of 480`` and DROP_COUNT 0x20
claim_read_queue      356    stream-2 word 0, then ``outputs missing: stream 1 480 of 480,
                             stream 2 157 of 160``
slot0_scale           529    stream-2 word 0: data fcfb04fb050c, expected f1fc05fb0518
cut_slot_sums         321    stream-1 word 318: data 0d0df30dad4b, expected 1717e917ad4b
level_norms           812    stream-2 word 0: data 210314fd1d00, expected 1c191ce71718
cut_scale             2034   stream-1 word 106: data 0bf4f60be8ee, expected 16e9eb16e8ee
cut_slot_sums_mid     646    stream-2 word 0: data 16340f20cc16, expected 147f80208017
===================== ====== ================================================================

Where the first miss on release 1.4 is a word of slot 0, its scale changed
by fault 8, and the run's own fault shows later in the listing, as for
short_tti_claim and claim_read_queue. cut_scale also fails on commit
576aac6, before the mend of the cut path (415 misses from stream-2 word
320). cut_slot_sums_mid fails there only through the buffer scale, so the
discard of fault 9 has no RTL of its own that fails the run.

3. Trial layouts
================

Three layouts of the RTL were built with ``make synth finish`` at
PNR_THREADS 8 before the release run. The next table gives them.

======  ==================================  ==========  ===========  =================================
Trial   RTL                                 Cells       Overflow     Outcome
======  ==================================  ==========  ===========  =================================
0       release 1.4's patch in ``rtl/``     71,032      not kept     8 min 48 s; sign-off's layout,
        (commit 7546d1b)                                             timing, DRC, LVS and IR checks
                                                                     passed; stopped after them
1       faults 1 to 10 mended, the cut      71,627      12,493       11 min; flow's worst setup
        path of fault 8 not (2f46457)                                slack 0.70 ns
2       the release RTL (commit 34bdfda)    72,851      11,093       12 min; ``make signoff`` in
                                                                     place: every project check and
                                                                     29 sign-off checks passed,
                                                                     ``record`` failed
======  ==================================  ==========  ===========  =================================

Trial 0 was judged with the mended cases in the tree, so its bench and
gate-level runs failed as they must, and its results were not kept. Trial
2's ``record`` check failed on the four figures that a new layout moves
(cell area, excepted endpoints, synthesized cells and wire length), the
expected outcome before run 030 recorded them. Its figures equal run
030's.

4. Single-beat symbols
======================

A probe drove symbols of a single beat, which the interface allows (one
active finger with an empty code set, or pilot beats alone in training
or in a TTI with no set), with the input offered every cycle. Two such
symbols issued back to back pass the ingress's ``symbol_busy`` block,
because the combiner raises it only at the context capture two cycles
after the issue. The second symbol's context is then captured in the
cycle in which the first one's drain starts, the drain runs on it, and
the end of that drain clears ``symbol_busy`` while a context waits. From
then on each drain runs one symbol late until the input pauses: stream-1
words shift by one position, a slot's solve is requested at symbol 158,
and where the late symbol is symbol 0 of the next TTI the slot-2 solve is
skipped, its terms are never stored and an offered re-encoded beat waits
about 864 cycles.

The smallest input seen is one finger after reset, two pilot-only
training beats, each with ``ds_symbol_last``, and then a TTI of nine
symbols on code 5 (bench cycle 189: ``unexpected stream-1 word code 5
group 2``). Release 1.4 fails the same runs at the same cycles, so the
fault is older than the mends. It lies outside the ten faults of this
release, so the design was not changed for it. Two pilot beats per
symbol, and a single one-beat symbol between longer ones, pass. The probe
script and its cases were not committed.

5. Not checked
==============

* The fault runs run in Verilator. The sign-off command runs them in
  Verilator too, as extra benches, and the netlists see only the design's
  own bench.
* ``make fault-runs`` needs the repository's history, so CI runs the due
  checks alone.
