.. ---------------------------------------------------------------------------
.. README.rst  release 1.2 functional ECO and pause testbench
.. ---------------------------------------------------------------------------

===========================================
Cumin-MRX Release 1.2 Functional ECO
===========================================

1. Design
=========

Release 1.2 lets a buffer set turn FULL when its TTI's slot-2 cancel terms
are stored, so that a TTI which a pause in the despread stream follows can
be cancelled before the next ``ds_tti_first``. It also holds ``re_ready``
through the closing solve of a TTI cut at a slot's end. The frozen design
of release 1.1 stays as it is, and this folder holds the RTL and model
changes as patches, the ECO's scripts on the frozen routed database, the
testbench ``pause_tb`` and its cases.

The files are listed below.

============================ ===================================================
File                         Content
============================ ===================================================
``rtl.patch``                RTL change, applied to a copy of ``rtl/`` by
                             ``make eco-rtl``
``model.patch``              reference model change, for ``patch -p1`` on a copy
``eco.mk``                   make targets of the ECO (``eco-synth``,
                             ``eco-layout``, ``eco-reference``)
``eco_patch.py``             changed registers found by net signatures, their
                             cones against the frozen netlist, dead gates
``netlist_dump.tcl``,        the frozen netlist read out, the patch applied to
``patch_netlist.tcl``,       the database or to the frozen synthesis
``apply_patch.tcl``,
``load_design.tcl``
``place.tcl``,               placement with every old cell held, incremental
``route.tcl``, ``fill.tcl``  routing, fill
``write_sdc.tcl``,           constraints on the final tree, and the ECO's size
``eco_size.py``              against the frozen DEF
``design.json``,             the patched design for the ECO's sign-off and for
``design_pause.json``        the pause runs
``gen_pause_cases.py``       case generator on the patched model
``cases/``                   generated cases, one folder per run
``tb/pause_tb.sv``           testbench, the locked testbench's engine with pauses,
                             BIST runs in pauses and race blocks
``run_bench.sh``             Verilator build and runs on an RTL tree or a netlist
``run_locked.sh``            the locked testbench's runs on a patched RTL tree
``netlist.mk``               the runs in the simulator, for netlists
============================ ===================================================

2. Runs
=======

Every run checks each output word against the model, the 7-cycle cancel
latency of every re-encoded beat and the 250-cycle bound of the
``re_ready`` pause, which for a TTI cut at a slot's end counts from the
next ``ds_tti_first``. Each run prints ``FIGURE`` lines and ends with
``BENCH PASS`` or ``BENCH FAIL`` lines. The runs are given in the next
table.

==================== =========================================================
Run                  Content
==================== =========================================================
``pause_full``       ``f1_pause`` with eight fingers and fifteen codes, the
                     despread input offered every cycle
``f1_pause``         a full TTI, then 20,000 cycles without despread beats,
                     its bits returned after its last stream-1 word
``f2_cut``           a TTI cut after slot 0 by an early ``ds_tti_first``, its
                     first beat offered 24 cycles later
``pause_mod``        pauses after full TTIs with QPSK, 16QAM and 64QAM on
                     stream 1 and after a TTI with stream 2 off, and pauses
                     inside a TTI at its slot ends
``cut_slot``         TTIs cut after slot 0 and after slot 1, and a cut TTI
                     that a pause follows, whose beats are dropped and counted
``race_terms``       first beat offered from the TTI's last despread beat
                     to the cycles around its slot-2 terms
``race_first``       first beat offered around the ``ds_tti_first`` after a
                     TTI cut at the end of slot 0, and inside slot 1
``pause_core_reset`` core reset in a pause, with a despread beat, a
                     re-encoded beat and a register read in its first cycle
``pause_cfg_reset``  register reset in a pause while bits return, with a read
                     waiting and a write in its first cycle
``pause_bist``       five BIST runs in pauses and in the hold of a cut TTI,
                     DROP_COUNT read in the first cycle after each
``bist_slot2``       BIST run started in symbol 159 of slot 2 with the next
                     TTI's first beat waiting
``set_taken``        TTI n+2 takes the set of a TTI n that turned FULL in a
                     pause, and its remaining beats are dropped and counted
==================== =========================================================

``pause_full`` is ``f1_pause`` at the size of the locked testbench's
workload run: eight fingers and fifteen codes, 128 beats per symbol period,
stream 1 in QPSK and stream 2 on, with the despread input offered every
cycle. It is the only run that prints ``FIGURE cycles_per_beat``, the
sustained despread rate, which must be at most 2.0. The rate is measured
over the beats of the full TTI, from its ``ds_tti_first`` beat to the last
beat before the pause, as the cycles between the first and the last
transfer divided by the beats less one. The run fails if any of these beats
was not offered in the cycle after the one before it was taken. Because the
sign-off command takes a figure from the first run that prints it,
``pause_full`` is placed first in the runs of the sign-off configurations
and of ``run_bench.sh``, and its 2,400 stream-2 words are the goal on
``stream2_words``.

3. Commands
===========

From the project root, with the patched tree in ``build/p``::

    mkdir -p build/p && cp -r rtl model tb tests build/p/
    patch -d build/p -p1 < PATCH_OF_THE_RTL
    patch -d build/p -p1 < eco/model.patch
    python3 eco/gen_pause_cases.py --model build/p/model
    eco/run_bench.sh build/p build/pause_p
    eco/run_bench.sh . build/pause_frozen -- +report_all
    eco/run_locked.sh build/p build/locked_p
    make -f eco/netlist.mk NETLIST=NETLIST_FILE WORK=build/pause_netlist

``+report_all`` keeps a run going after a failure and prints up to 40
``BENCH FAIL`` lines, which shows a fault run's counters and words.
``+latency_limit=N`` and ``+pause_limit=N`` tighten the two limits, and a
run of ``f2_cut`` with ``+latency_limit=6`` or ``+pause_limit=200`` must
fail, as must the case ``bad_drop``.

4. Surviving mutants
====================

The mutant draw of the pause configuration takes its mutants from the
symbol buffer and the precoder alone. On the patched RTL it caught 29 of
30 in all and 18 of 20 in control logic, and left the three survivors in
the next table.

======  ===============================================  ====================================
Number  Mutant                                           Outcome
======  ===============================================  ====================================
1       ``unformed`` without reset                       argued for release 1.1 in *Cumin-MRX
                                                         testbench*, section 5
95      ``solve_request`` inverted as the load enable     no output can differ (section 4.1)
        of the solve context (``context_slot``,
        ``context_s2_now``, ``context_s2_next``,
        ``context_modulation``)
110     ``h_valid`` without reset                         no output can differ (section 4.2)
======  ===============================================  ====================================

Mutants 95 and 110 were applied by hand to copies of the patched RTL, 110
as a flip-flop that keeps taking its next value through a reset. Every
pause run was dumped with all signals in the simulator (seed 1, all-ones
start, clk_core 8.680 ns) and compared with the same run of the patched
RTL. For mutant 110 a trial copy of ``pause_mod`` also asserted the core
reset so that it acts at the edge after the training slot's pilot of
symbol 159 reaches the precoder. The results are given in the next table.

=======  ===================================  =====================================  ===========
Mutant   Runs                                 Signals that differ                    Ports
=======  ===================================  =====================================  ===========
95       all 11                               the solve context and the solver's     same values
                                              inputs from it, for the cycle after
                                              each ``solve_request``
110      all 11                               none                                   same values
110      ``pause_mod`` with the trial reset   ``h_valid``, ``busy``, ``idle``, the   same values
                                              weights gate, ``gram_weights``, the
                                              factors and ``product``, for one to
                                              two cycles in the reset
=======  ===================================  =====================================  ===========

The trial run fails its own word checks after the reset, because its case
has no reset there, and its log is the same with and without the mutant.

4.1 Solve context loaded every cycle
------------------------------------

The combiner loads ``solve_slot``, ``solve_s2_now``, ``solve_s2_next`` and
``solve_modulation`` only at the edge at which it raises the one-cycle
``solve_request`` pulse, and the precoder copies them into its context at
the next edge. With the mutant the context loads at every edge without the
pulse, so it takes the new values one edge late. It holds the previous
solve's values in the one cycle after the pulse and equals the RTL in
every other cycle.

Nothing reads the context in that cycle. Its readers are the solver while
it runs, and ``term_valid`` and ``term_slot`` in the cycle of
``solver_done``. The release 1.2 logic adds none. ``solve_waiting`` rises
at the edge that takes the pulse, so the solver starts at the earliest in
that cycle and issues its first instruction after the next edge, when the
context is loaded with the mutant too. No ``solver_done`` can fall in that
cycle, because the combiner starts no drain while a solve waits or runs
(its ``solve_wait`` clears at ``solve_done``), and the pulse comes at the
end of the drain of symbol 159. A BIST clear or a core reset that acts at
the edge of the pulse leaves the context unloaded in the RTL and loaded
with the mutant. Both clear the solver, and the next pulse loads the
context again before it is read.

4.2 ``h_valid`` without reset
-----------------------------

``h_valid`` marks the cycle after a pilot of symbol 159, or after
``gram_late``, and takes ``(last_pilot && !form_now) || gram_late`` at
every edge. The ingress's ``beat_valid`` and ``gram_late`` are held at 0 by
the core reset, so without its own reset ``h_valid`` differs from the RTL
only in the first cycle of a reset that acts one edge after such a pilot
reaches the precoder. In that cycle it opens the clock gate of
``gram_weights`` and raises ``busy``. ``gram_running``, ``solve_waiting``
and the ingress are held in reset, so ``busy`` changes no register.
``gram_weights`` has no reset, and every ``h_valid`` loads it at the edge
at which ``gram_running`` starts, before any product that enters the sums
is formed. The product registers follow the new factors while
``factors_moved`` is high, but ``product_valid`` stays low, so nothing is
added. Before the first reset acts no output is judged.
