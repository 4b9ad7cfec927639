.. ---------------------------------------------------------------------------
.. README.rst  release 1.2 model change and pause testbench
.. ---------------------------------------------------------------------------

======================================
Cumin-MRX Release 1.2 Pause Testbench
======================================

1. Design
=========

Release 1.2 lets a buffer set turn FULL when its TTI's slot-2 cancel terms
are stored, so that a TTI which a pause in the despread stream follows can
be cancelled before the next ``ds_tti_first``. It also holds ``re_ready``
through the closing solve of a TTI cut at a slot's end. The frozen design
of release 1.1 stays as it is, and this folder holds the model change,
the testbench ``pause_tb`` and its cases.

The files are listed below.

============================ ===================================================
File                         Content
============================ ===================================================
``model.patch``              reference model change, for ``patch -p1`` on a copy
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
