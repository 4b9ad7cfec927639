.. ---------------------------------------------------------------------------
.. README.rst  release 1.4 model change and pause testbench
.. ---------------------------------------------------------------------------

=====================================
Cumin-MRX Release 1.4 Pause Testbench
=====================================

1. Design
=========

Release 1.4 changes the hold of ``re_ready`` for a TTI that an early
``ds_tti_first`` cuts short. The hold starts at the ``ds_`` handshake of
that beat, while the TTI in progress has not ended slot 2, has stream 2 on
and holds a set. It passes to the precoder's hold at ``tti_start`` and ends
when the cut slot's terms are stored, on a BIST drop or at the core reset.
A first beat of the cut TTI that is handed over later than one cycle after
the handshake is therefore held and cancelled, where release 1.3 dropped it
for about 15 cycles. A cut TTI with stream 2 off or with no set returns no
bits and is not held, so an older TTI's beats pass it at once. The 250-cycle
bound, the 7-cycle cancel latency and one despread beat per two cycles
stay as in *Cumin-MRX interface*, section 4.3.

The files of this folder, the ECO's make files and scripts, and the
configurations ``signoff/cumin_mrx_eco.toml`` and
``signoff/cumin_mrx_eco_pause.toml`` run at commit 064f41e, the release
commit of release 1.4, where ``make signoff`` builds the ECO on release
1.3. At that commit release 1.3 stays in ``rtl/``, ``model/``, ``tb/`` and
``tests/``. The design of record has carried the change since release
1.5, so the Makefile and CI no longer include these files. The files that
verify the change are listed in the next table.

============================ ===================================================
File                         Content
============================ ===================================================
``model.patch``              reference model and case generator change, for
                             ``patch -p1`` on a copy
``cases/``                   generated cases, one folder per run
``tb/pause_tb.sv``           testbench, release 1.3's ``pause_tb`` with the
                             checks of section 2.2, reading ``eco/cases/``
``run_bench.sh``             Verilator build and runs on an RTL tree
``run_locked.sh``            the locked testbench's runs on an RTL tree
============================ ===================================================

The model decides the hold at each ``ds_tti_first`` from the TTI in
progress alone: its slot 2 has not ended, it has a set and stream 2 is on.
The model has no timing, so no output changes. The twelve locked cases and
the eleven unchanged pause cases come out byte for byte. The generator
checks with the decision that each race and watch of the new runs lies
where it is meant to.

2. Runs
=======

Every run checks each output word against the model, the cancel latency,
the bound of the ``re_ready`` pause and the handshake rules as in release
1.3 (*Cumin-MRX testbench*, section 8). The runs are given in the next
table. The first twelve are those of release 1.3.

===================== ======= ====================================================
Run                   Release Content
===================== ======= ====================================================
``pause_full``        1.3     ``f1_pause`` with eight fingers and fifteen codes,
                              the despread input offered every cycle
``f1_pause``          1.3     a full TTI, then 20,000 cycles without despread
                              beats, its bits returned after its last word
``f2_cut``            1.3     a TTI cut after slot 0, its first beat offered 24
                              cycles after the next ``ds_tti_first``
``pause_mod``         1.3     pauses after full TTIs of each modulation and after
                              a TTI with stream 2 off, and inside a TTI
``cut_slot``          1.3     TTIs cut after slot 0 and slot 1, and a cut TTI
                              that a pause follows
``race_terms``        1.3     first beat offered around a full TTI's slot-2 terms
``race_first``        changed TTIs cut at the end of slot 0 and inside slot 1,
                              first beat offered from 8 cycles before the next
                              ``ds_tti_first`` handshake to 40 after
``pause_core_reset``  1.3     core reset in a pause
``pause_cfg_reset``   1.3     register reset in a pause while bits return
``pause_bist``        1.3     five BIST runs in pauses and in a cut TTI's hold
``bist_slot2``        1.3     BIST run started in symbol 159 of slot 2
``set_taken``         1.3     TTI n+2 takes the set of a TTI n that turned FULL
                              in a pause
``race_slot2``        new     TTIs cut inside slot 2, 5 symbols in and in
                              mid-slot, first beat offered from 6 cycles before
                              the handshake to 40 after
``cut_no_hold``       new     an older TTI's beats offered while the next
                              ``ds_tti_first`` cuts a TTI with stream 2 off, and
                              then a TTI with no set, after slot 0
``cut_mixed``         new     stream 2 off, on and cut after slot 0, and off with
                              a commit pending through the cut, the cut TTI's first
                              beat offered once the next ``ds_tti_first`` is taken
``cut_mixed_reverse`` new     stream 2 on and cut, off and cut, and on, the first
                              TTI's beats offered from the second TTI's start and
                              still offered when the third cuts the second
``hold_bist``         new     BIST runs started 2, 6 and 9 cycles after a cut's
                              ``ds_tti_first`` handshake, the cut TTI's first
                              beat waiting since the cycle after it
``hold_core_reset``   new     core reset asserted 2 cycles after a cut's
                              ``ds_tti_first`` handshake, with the cut TTI's first
                              beat waiting
``cut_gap``           new     TTIs cut after slot 0 and slot 1 whose next
                              ``ds_tti_first`` meets an empty skid buffer while
                              the cut slot's solve is open, the first beat
                              offered 8 cycles after it
===================== ======= ====================================================

2.1 Races of the first beat
---------------------------

In ``race_first`` and ``race_slot2`` the first beat of each cut TTI is
offered at a set cycle from the handshake of the ``ds_tti_first`` beat that
cuts it, and that beat is the block's mark. The model takes the bits after
that beat, so each block is expected whole. A beat is handed over 3 cycles
after its offer when nothing holds it. The block of an offer 5 or more
cycles before the handshake must be dropped, because its first beat is
handed over before the beat that can make the set FULL. The block of an
offer 1 or more cycles after the handshake must be sent. Offers in between
may go either way, and the bench judges them by the window check.

2.2 Checks of the hold
----------------------

The checks added for release 1.4 are listed in the next table. Each limit
can be tightened with its plusarg.

============== ================================================ =========== ======================== ==================================
Check          Rule                                             Limit       Plusarg                  Figure
============== ================================================ =========== ======================== ==================================
window         a block marked at a ``ds_tti_first`` beat fails  1 cycle     ``+window_limit``        ``race_first_window_cycles``, the
               when dropped with its first beat handed over                                          latest handover of a dropped first
               more than the limit after that beat's                                                 beat after the handshake
               handshake, or when sent with its first beat
               handed over at or before it. ``race_first`` and
               ``race_slot2`` must show a drop after the
               handshake and a send.
no hold        from the handshake of a watched ``ds_tti_first`` 12 cycles   ``+hold_limit``          ``cut_no_hold_low_cycles``, the
               beat (event kind 12), for 250 cycles, no offered                                      longest such wait
               beat waits longer than the limit for
               ``re_ready``. Beats must be offered at both
               ends, and no reset, low ``so_ready`` or BIST run
               may fall inside.
BIST release   a beat that waits through a BIST run is taken    8 cycles    ``+bist_ready_limit``    ``re_transfer_after_bist_cycles``
               within the limit after ``mbist_done`` rises
============== ================================================ =========== ======================== ==================================

The window is the registered path from the ``ds_`` handshake to
``re_ready``. The handshake edge loads the hold and the next edge clears
``re_ready``, so a first beat can still be handed over at that next edge.
The hold limit is twice the 6 cycles that the link takes for a QPSK beat
within a TTI, and the 250 cycles are the pause bound. The interface gives
no bound for a beat after a BIST run. Its limit of 8 cycles covers the 2
cycles of a beat offered to an idle canceller and the 6 of a QPSK beat.

3. Commands
===========

From the project root. ``make eco-rtl eco-model`` writes the patched RTL
and model to ``build/eco/tree``, and ``make eco-cases-check`` checks that
the patched model writes the locked cases and ``eco/cases``::

    make eco-rtl eco-model eco-cases-check
    python3 build/eco/tree/model/gen_pause_cases.py --out eco/cases
    eco/run_bench.sh build/eco/tree build/pause_eco
    eco/run_bench.sh . build/pause_rel13 -- +report_all
    eco/run_locked.sh build/eco/tree build/locked_eco

``eco/run_bench.sh`` takes run names before ``--`` and plusargs after it.
``+report_all`` keeps a run going after a failure and prints up to 40
``BENCH FAIL`` lines. Every run that fails a check exits with a nonzero
status, in Verilator and in the simulator.

4. Fault runs
=============

The new and changed runs were run on release 1.3's RTL with
``+report_all``. The next table gives the outcome and the first failing
check of each.

===================== ======= ========================================================
Run                   Lines   First failure on release 1.3
===================== ======= ========================================================
``race_first``        28      ``block 9 was dropped, but its first beat was taken 3
                              cycles after the ds_tti_first handshake, window 1``,
                              then ``block 10 was dropped, but its first beat was
                              offered inside the hold``
``race_slot2``        18      the same for block 4 and block 5
``cut_no_hold``       2       ``re_ready low for 199 cycles with a beat offered after
                              despread beat 2880, whose cut TTI needs no hold,
                              limit 12``, and 198 cycles at beat 3200
``cut_mixed``         3       ``block 1 was dropped, but its first beat was offered
                              inside the hold``
``cut_mixed_reverse`` 4       as ``cut_mixed``, and ``re_ready low for 198 cycles``
                              at the second cut
``hold_bist``         5       ``read 1c: got 00000001 resp 0, expected 00000004``: the
                              first beat is dropped before the run and the rest
                              after it uncounted
``hold_core_reset``   0       passes, because release 1.3 has no hold before
                              ``tti_start`` that a reset could leave set
``cut_gap``           0       passes, because a ``ds_tti_first`` beat that meets
                              an empty skid buffer issues at once, and release
                              1.3's hold starts at that issue
===================== ======= ========================================================

The figures of the two releases are compared in the next table, from
Verilator runs at clk_core 8.680 ns.

=================================== ============== ==============
Figure                              Release 1.3    Release 1.4
=================================== ============== ==============
``race_first_window_cycles``        15             1
the same in ``race_slot2``          11             1
``cut_no_hold_low_cycles``          199            2
``re_transfer_after_bist_cycles``   1 to 2         2
``re_ready_pause_cycles``, largest  233            233
``cancel_latency_cycles``           7              7
``cycles_per_beat``                 2.000          2.000
=================================== ============== ==============

Each new check was seen to fail on a bad input, with the patched RTL. The
inputs and the lines they give are listed in the next table. The case
copies lie outside the repository.

======================= =============================== ================================================
Run                     Bad input                       Failure
======================= =============================== ================================================
``race_first``          ``+window_limit=0``             ``block 7 was dropped, but its first beat was
                                                        taken 1 cycles after the ds_tti_first
                                                        handshake, window 0``
``cut_no_hold``         ``+hold_limit=1``               ``re_ready low for 2 cycles with a beat offered
                                                        after despread beat 2880, whose cut TTI needs
                                                        no hold, limit 1``
``hold_bist``           ``+bist_ready_limit=1``         ``re-encoded beat waiting through a BIST run not
                                                        taken 1 cycles after mbist_done, limit 1``
``race_first``          marks moved to beat 0           ``the cut races do not bracket the window: 0
                                                        dropped after the ds_tti_first handshake, 0
                                                        sent``
``cut_mixed``           mark moved to a later           ``block 1 was sent, but its first beat was taken
                        ``ds_tti_first``                before the ds_tti_first beat``
``cut_no_hold``         watch moved to a beat without   ``no re-encoded beat offered at the handshake of
                        offers                          watched despread beat 2560``
``cut_no_hold``         watch of 900 cycles             ``no re-encoded beat offered at the end of the
                                                        watch of despread beat 3200``
``cut_no_hold``         watch longer than the run       ``watch of despread beat 3200 still open at the
                                                        end of the run``
``cut_no_hold``         watch beyond the last beat      ``1 of 2 watched despread beats not reached``
``cut_no_hold``         ``so_ready`` low inside a watch ``watch of despread beat 2880 disturbed by a
                                                        reset, so_ready or a BIST run``
``cut_mixed``           first slot-0 word expected 0    ``stream-2 word 0 (re beat 0): got ... data
                                                        1f1ff6f61fe1, expected ... data 000000000000``
======================= =============================== ================================================

The generator stops with an assertion on a model copy that judges the hold
on the next TTI's settings (``cut_mixed: cut TTI 1 without a hold``), on
one that holds every cut (``cut_no_hold: watched cut needs a hold``) and on
one that stores no slot-0 terms (``cut_mixed: TTI 1 has no cancelled
slot-0 words``). ``bad_drop`` fails with the read held in
``cases/bad_drop/expected.txt`` and exit status 1.

5. Results on the patched RTL
=============================

The results with ``eco/rtl.patch`` are given in the next table.

=========================================== ==================================
Bench                                       Result
=========================================== ==================================
``pause_tb`` of release 1.4, Verilator      19 runs pass (run 028)
``pause_tb`` of release 1.4, simulator      the 18 runs before ``cut_gap``
                                            pass; ``cut_gap`` was not run
                                            in the simulator
``cumin_mrx_tb``, Verilator                 12 runs pass
``bad_drop``                                fails with the expected read
=========================================== ==================================

6. ECO build
============

The change is built on release 1.3's final layout from the spare cells,
with only Metal1 to Metal5 and their vias drawn anew. The make targets
are given in the next table, in the order in which ``make signoff`` runs
them. Each writes below ``build/eco``.

======================= ===================================================
Target                  Step
======================= ===================================================
``eco-rtl``,            patched RTL and model in ``build/eco/tree``
``eco-model``
``eco-synth``           the patched RTL synthesized on the spare masters
``eco-patch``           changed registers against the start's final DEF,
                        their cones from existing nets and spares, bound
                        to free spares near their pins;
                        ``work/connections.tsv``,
                        ``work/used_spares.csv``, ``work/patch.txt``
``eco-reference``       release 1.3's synthesis with the same cones, the
                        netlist that sign-off's equivalence reads
``eco-layout``          the patched DEF, the route of the changed nets
                        with every other net held, the splice, the check
                        of the whole layout, the flow's final views and
                        the timing of both modes; its bad cases first
``eco-check``,          the patch's own proof of the changed register
``eco-equiv``,          pins, the equivalence of the whole patched
``eco-timing``          netlist, and timing estimates through the
                        touched nets, each with its bad case
``eco-checks``          cases, the pause bench's bad case, the mask check
                        and its bad case, the fault runs, the four-state
                        reset check, the spare report, the rule reports
                        and the scan shift on the ECO's layout
``eco-picture``         the drawing of the rewired nets in
                        ``doc/images/cumin_mrx_eco.png``
======================= ===================================================
