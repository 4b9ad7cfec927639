====================================================
Run 031: fault runs of release 1.5 and trial layouts
====================================================

Release 1.5 was driven at its ports with input that the interface allows,
and two functional faults came out: slot 0 after a TTI cut in its last
symbol period kept the cut TTI's precoding and weights, and two symbols of
a single beat sent back to back put every later combine one symbol late.
Run 031 gathers the runs that showed them, the runs that proved the
mends, and the trial layouts of the mended RTL before the release run
(run 033). Every bench run below is Verilator at clk_core 8.680 ns through
``scripts/run_bench.sh``.

1. Faults and mends
===================

The next table gives each fault with its cause and mend. The commit
messages of the mends give the detail.

=====  ===========================================  ==============================================
Fault  Cause                                        Mend
=====  ===========================================  ==============================================
1      after a cut slot, slot 0 kept the active G   the matched filter reads G turned from the
       bank, formed with the cut TTI's precoding    index it was formed with to the slot's own; a
       index, and the weights solved with the cut   94-cycle solver program turns the Gram sums,
       TTI's amplitudes and streams; the 19-cycle   held doubled so that the turn is exact, and
       program after the cut formed b2 alone        forms alpha^2, m11, m12, ms and b2 from the new
                                                    TTI's settings, with stream 2 on or off
2      the combiner raised ``symbol_busy`` at the   ``symbol_busy`` rises as the ``ds_symbol_last``
       context capture, two cycles after the        beat arrives, the first cycle in which the
       issue, so a second single-beat symbol        ingress could issue another
       issued before it and shared the drain
=====  ===========================================  ==============================================

The reference model gives slot 0 after a cut the same turn and program,
bit for bit. Fault 2 had no cause in the model, which works by symbol.
The cases of cut_scale, cut_slot_sums, cut_slot_sums_mid and
cut_symbol_sums change with the mended model and were written again by
their generator. The twelve locked cases and the locked bench are
unchanged.

2. Fault runs
=============

``model/gen_fault_cases.py`` writes one run for each input that showed
fault 2 and four for fault 1: the cut TTI's index 1 then 3 (k = -j),
stream 2 off in the cut TTI, index 0 then 3 (k = -1), and a training slot
cut after its copy point. The generator stops when the model misses a due
value: the due words of fault 2, and for fault 1 no more wrong decisions
of slot 0's stream-1 symbols than the share of slots 1 and 2. ``make
fault-runs`` builds release 1.5's RTL from commit 541ef73 and runs each
with ``+report_all``. Every run failed there and passed on the RTL of
record. The first miss of each on release 1.5 is given below.

==================== ====== ================================================================
Run                  Misses First miss on release 1.5
==================== ====== ================================================================
single_beat_training 797    stream-1 word 0: data e917e8ea0000, expected 1816e917e8ea
single_beat_tti      537    re-encoded beat taken 862 cycles after the TTI's last despread
                            beat, limit 250
cut_precoding        321    stream-1 word 159: data 31f40b311d09, expected 1f08f81f0b08
cut_streams          162    stream-1 word 159: data 30042b13d31c, expected 1ff81efade0b
cut_swap             197    stream-1 word 159: data e0f31ff91ff6, expected f6081e0df60b
cut_training         321    stream-1 word 0: data 182c316f7f33, expected f7f61e0b20e3
==================== ====== ================================================================

With release 1.5's model, 415, 319, 450 and 453 of the 480 slot-0
stream-1 symbols of the four cut runs decide wrong, and with the mended
model none. The two single-beat runs also fail on release 1.4's RTL with
the same first misses.

3. Trial layouts
================

Six layouts were built with ``make synth finish`` before the release run,
at PNR_THREADS 6 on release 1.5's netlist and at 8 on the mended RTL. The
first two took release 1.5's netlist to try the flow's new steps. The
next table gives them, with the flow's own timing of the ECO's result
and the leaf spread of ``make clock-report``.

======  ============================  =======  ========  ============  ======  ==================================
Trial   RTL and flow                  Cells    Overflow  Setup / hold  Spread  Outcome
                                                         (ns)          (ns)
======  ============================  =======  ========  ============  ======  ==================================
b       release 1.5's netlist; gate   72,851   not kept  0.349 /       0.296   the reset group at +0.359 ns at the
        move, reset branch, port                         0.078                 global route; 586 port nets
        nets released for the                                                  released, 340 held again by the
        antenna repair                                                         first rule of the ECO
c       fault 1 mended                75,944   not kept  0.109 /       0.305   sign-off slack passed (+0.110 /
                                                         0.074                 +0.073); one slew over the limit at
                                                                               SRAM b3's A_DIN[5], 0.655 against
                                                                               0.595 ns
c2      c with the ECO rounds         75,944   not kept  0.145 /       not     the second round mended the slew,
                                                         0.074         run     the third found nothing
d       both faults mended            74,943   11,027    0.294 /       0.358   sign-off slack, electrical,
                                                         0.079                 antenna and clocks passed (+0.293 /
                                                                               +0.081); leaf spread over its goal
e       d with a 0.15 ns balance      74,943   not kept  0.222 /       0.356   the late band branch came later
        window                                                         0.063   still; window back to 0.20
f       d with the ECO's padding on   74,943   11,027    0.382 /       0.267   58 pad buffers; sign-off slack,
        the extracted wires                              0.096                 electrical, antenna and clocks
                                                                               passed (+0.380 / +0.081); built as
                                                                               run 032
g       f with the pads' nets held    74,943   11,027    0.382 /       0.267   trunk rule: 11.3 um of clk_core
        to the trunk layers                              0.096                 trunk off Metal4/Metal5
g3      g with pin stacks on the      74,943   11,027    0.382 /       0.267   trunk rule: one pad net joined
        pads' nets                                       0.097                 through a 0.41 um Metal3 jog
g4      g3 with each pad halfway      74,943   11,027    0.392 /       0.267   the same 0.41 um jog, at the stack
        between its driver and loads                     0.097                 on the leaf driver's output
g5      g4 with a pad that drives     74,943   11,027    not kept      not     the same jog: a routed neighbour
        registers amid them                                            run     crowds that stack
g6      g5 with a pad taken out       74,943   11,027    0.380 /       0.290   one pad taken out; trunk rule
        where its net leaves the                         0.097                 passed (100.00%), padding and
        trunk layers                                                           reserved-track rules passed
======  ============================  =======  ========  ============  ======  ==================================

Trial a, release 1.5's netlist with the first reset branch, was stopped
after placement: the branch took only the 14 registers of the largest
reset net, since synthesis drives the 70 falling-edge registers of the
core reset through 82 nets of inverter pairs. The branch now traces each
reset pin back through the repeaters to the core reset synchronizer.

4. Clock padding on the extracted wires
=======================================

In trials d and e the latest leaves were the read-data registers of SRAM
a4, behind the capture gate on the band tap ``band_gate_4``, 8 levels
from the root, and the earliest those of the pin channel taps. The
balance on the global routes put the leaves within 1.719 to 1.935 ns,
but the extraction of the detailed routes gave 1.769 to 2.126 ns (trial
e): that gated band branch gained about 0.19 ns, the channel branches
about 0.05 ns. A narrower window on the global routes padded the band
branch too and made it later still (trial e). The ECO's func session
therefore pads again on the extracted wires, where the nets that hold
the trunks' fixed pin stacks take no buffer, so a branch below such a net
is padded at its output (trial f, 58 buffers, spread 0.267 ns).

Each pad made a new net between repeaters, which the trunk rule counts
as a trunk net. Routed on any layer, they put 319.2 um of clk_core trunk
on Metal2 and Metal3 (run 032). Held to the trunk layers they left 11.3
um (trial g), and with pin stacks one net of 0.41 um (trial g3). That net
ran from a leaf driver's output, whose new stack a routed neighbour
crowds, and neither moving the pad (g4, g5) nor any other choice at hand
changed it. A pad whose net still leaves the trunk layers after the route
is now taken out, and its registers go back to the driver (trial g6). The
branch loses that pad, and the spread rose from 0.267 to 0.290 ns.

5. Other findings
=================

* Legalization in an ECO session can move a new repair cell far where
  the channel rows are full: a slew buffer moved 233 um and left
  A_DIN[5] of SRAM b3 at 0.655 ns against 0.595 ns (trial c). Up to two
  more func rounds now follow the final session while the extracted
  wires show a slew, setup or hold violation (trial c2: the second round
  mended it, the third found nothing).
* The port nets, held against repair since their buffers went in, got no
  antenna diode. They are released for the router's antenna repair and
  held again in the ECO, by a mark on each net, since a rule by the
  nets' cells held only 340 of the 586 (trial b).
* Release 1.5's floorplan check held the present netlist to 52% of the
  free core within two points, and the netlist of both mends fills 0.538
  (run 033), near that bound. The outline is fixed at freeze, so
  the check now holds the freeze netlist (1,346,706 um2 by ``make
  freeze-area``, 0.528) to the target, and the present one and the
  layout's own cells (0.575 in run 033) to the placement density of 0.60.

6. Not checked
==============

* The trials were judged by the flow's own timing and by sign-off's
  slack, electrical, antenna and clocks checks (trials c, d and f), not
  by a whole sign-off run.
* The synthesized cell count changed from 75,944 (trial c) to 74,943
  (trial d) with the one-line mend of fault 2; the cause was not traced.
