.. ---------------------------------------------------------------------------
.. README.rst  cases of the release 1.4 pause testbench
.. ---------------------------------------------------------------------------

===========================================
Cumin-MRX Release 1.4 Pause Testbench Cases
===========================================

The folders are the runs of the release 1.4 ``pause_tb``
(``eco/tb/pause_tb.sv``) and its bad input ``bad_drop``. They are written
by ``model/gen_pause_cases.py`` from the reference model, both with the
release 1.4 change (``eco/model.patch``) applied to a copy::

    make eco-model
    python3 build/eco/tree/model/gen_pause_cases.py --out eco/cases
    cp tests/cases/bad_drop/expected.txt eco/cases/bad_drop/

A single run is written with its name as an argument. The patched model
writes the twelve locked cases of ``tests/cases/`` unchanged, and the pause
cases other than ``race_first`` equal those of release 1.3.

1. Files
========

The files follow *Cumin-MRX testbench cases*, section 6, with one more
event kind, given in the next table.

====  ===================  ==============================================================
Kind  Name                 Action
====  ===================  ==============================================================
12    watch                data is a ``ds_tti_first`` beat that cuts a TTI with stream 2
                           off or with no set, argument bits 14:0 the cycles watched from
                           its handshake, in which no re-encoded beat may wait for
                           ``re_ready`` longer than the link needs
====  ===================  ==============================================================

The testbench reads the watches when it starts, so a watch does not wait
for the events before it. A mark (kind 11) that names a ``ds_tti_first``
beat makes the block that follows it a race of a cut TTI's first beat
against the hold that starts at that beat's handshake.

2. Sizes
========

The sizes of the cases are given in the next table.

===================== ========== ========== ====== ========== ==========
Run                   Despread   Re-encoded Events Stream-1   Stream-2
                      beats      beats             words      words
===================== ========== ========== ====== ========== ==========
``pause_full``            81,938        480     17      2,400      2,400
``f1_pause``               1,938         64     17        320        320
``f2_cut``                   984         64     15        106        320
``pause_mod``              5,778        336     46        960        800
``cut_slot``               4,178        384     33        371        640
``race_terms``            20,498      1,904    155      3,360      3,360
``race_first``            43,458      2,832    168      2,056      5,120
``pause_core_reset``       3,858        224     30        640        320
``pause_cfg_reset``        3,378        384     31        640        640
``pause_bist``             9,458         80     65      1,332        320
``bist_slot2``             4,818        128     30        960        640
``set_taken``              4,818        224     33        960        370
``race_slot2``            34,998      1,824    115      2,570      3,360
``cut_no_hold``            3,218        480     21        533        480
``cut_mixed``              2,738         64     18        266        320
``cut_mixed_reverse``      2,738        320     19        106        320
``hold_bist``              4,890        172     43        638        320
``hold_core_reset``        2,922        384     30        426        640
``cut_gap``                3,858        224     29        318        640
``bad_drop``               9,458         80     65      1,332        320
===================== ========== ========== ====== ========== ==========

``bad_drop`` is ``pause_bist`` with DROP_COUNT after the first BIST run
expected one too high, and ``expected.txt`` holds the failed read. It is
not a run of the testbench, which must fail on it.
