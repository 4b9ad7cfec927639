=======================
Cumin-MRX specification
=======================

1. Design
=========

Cumin-MRX is the symbol-level receiver of a dual-stream MIMO HSDPA modem.
It takes despread symbols from the RAKE despreader, estimates the 2x2
channel of every finger from the common pilot, combines the fingers with
MMSE weights and sends stream-1 soft symbols east to the turbo decoder. The
stream-2 matched-filter outputs wait in a ten-macro symbol buffer until the
decoder returns the re-encoded stream-1 bits. The canceller then removes
stream 1 from them and sends the stream-2 soft symbols on the same output
link. The block also carries one pipeline rank of the modem's 144-bit
system bus from its west edge to its east edge.

The design is one flat block, ``cumin_mrx``, on IHP SG13G2 with ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs, clocked at 115.2 MHz. It is sized
by the parameter ``NUM_FINGERS`` (8 to 14, 12 planned), which is fixed at the
first synthesis so that the placed design comes nearest 31,000 standard
cells. The first synthesis gives about 75,000 cells at every finger count,
so ``NUM_FINGERS`` is 8, and the planned size is that of the synthesized
design (section 2.1). Ports, registers and their behaviour are specified in *Cumin-MRX
interface*.

The timing of the air interface sets the sizes below. At 3.84 Mchip/s and
spreading factor 16 a code carries 240 ksymbol/s, so one symbol period is
115.2 MHz / 240 kHz = 480 core cycles. A slot holds 160 symbols and a TTI
holds three slots, 480 symbols or 230,400 core cycles.

2. Units
========

Each unit is one module with a fixed instance name, which the floorplan
and the checks use. The units are listed below.

====================  ===================  =================  =================================================  ==========================
Unit                  Module               Instance           Function                                           Rate
====================  ===================  =================  =================================================  ==========================
Ingress               ``mrx_ingress``      ``u_ingress``      despread skid buffer, beat steering, symbol,       one beat per two cycles
                                                              slot and TTI counters, settings copy
Channel estimator     ``mrx_chest``        ``u_chest``        per finger, pilot sums for both patterns,          pilot beats
                                                              noise sum
Precoder              ``mrx_precoder``     ``u_precoder``     effective channel G, Gram sums, per-slot solve     once per slot
                                                              of weights and cancel terms
Combiner              ``mrx_combiner``     ``u_combiner``     matched filter, per-code sums across fingers,      one beat per two cycles
                                                              stream-1 MMSE, stream powers, word packing
Symbol buffer         ``mrx_symbuf``       ``u_symbuf``       bank mapping, write and read ports, set            one write and one read
                                                              states and contexts, ten SRAM wrappers             word per cycle
Canceller             ``mrx_canceller``    ``u_canceller``    read prefetch, bit remapping, stream-1             one word per cycle
                                                              subtraction, stream-2 scaling, ``re_ready``
Egress                ``mrx_egress``       ``u_egress``       output arbitration, skid buffer                    one word per cycle
Registers             ``mrx_regs``         ``u_regs``         AXI4-Lite slave, settings with commit,             clk_cfg
                                                              status and counters
Memory BIST           ``mrx_mbist``        ``u_mbist``        March C- on all ten macros through their           clk_core
                                                              BIST ports
Feedthrough           ``mrx_feedthrough``  ``u_feedthrough``  one rank of 144 flip-flops                         clk_bus
SRAM wrapper          ``mrx_sram_512x64``  ``u_sram_a0`` to   macro with its input and capture registers         clk_core
                                           ``u_sram_b4``
Clock gate            ``mrx_clock_gate``                      wraps ``sg13g2_slgcp_1``
Reset synchronizer    ``mrx_reset_sync``                      two stages, bypassed by ``scan_mode``
====================  ===================  =================  =================================================  ==========================

The SRAM wrappers sit in ``u_symbuf``. The letter names the set (A or B)
and the digit names the floorplan row (0 to 4, south to north).

2.1 Size
--------

The requirements give about 31,000 standard cells as an estimate until
trial synthesis. With ``NUM_FINGERS`` at 8 the design synthesizes to
74,933 standard cells and 12,019 registers, besides the ten SRAMs, and
this is the planned size. The finger count moves it little, since the
per-finger storage is a small part of it (72,692 cells at 8 fingers and
75,110 at 12 in the first synthesis). Most cells are storage that the
pipeline needs and the arithmetic of the combiner, the solver and the
canceller. The next table gives the cells of each unit in the synthesized
netlist of the RTL at commit e587471 (``scripts/cell_count.py``). The
clock gates of section 8.3 took the size from 75,928 cells, because a
gated register needs no hold multiplexer.

==================  ========  ==========  ===========  =========
Unit                Cells     Registers   Area (um2)   Share
==================  ========  ==========  ===========  =========
``u_combiner``      21,124    3,268       331,217      27.7%
``u_canceller``     19,971    863         232,862      19.4%
``u_precoder``      18,648    2,761       287,314      24.0%
``u_symbuf``        6,473     2,313       152,996      12.8%
``u_chest``         5,517     1,882       128,279      10.7%
``u_ingress``       1,204     425         27,713       2.3%
``u_egress``        493       141         10,008       0.8%
``u_regs``          706       154         12,390       1.0%
``u_mbist``         342       64          5,579        0.5%
``u_feedthrough``   160       144         7,171        0.6%
other               295       4           2,350        0.2%
total               74,933    12,019      1,197,878    100.0%
==================  ========  ==========  ===========  =========

The share is that of the standard-cell area. The ten SRAMs add
1,501,024 um2. Layout adds scan flip-flops, the clock tree, repair and
hold buffers, so about 92,300 cells are placed. The sign-off size check
accepts up to 93,000 synthesized cells.

3. Pipeline
===========

3.1 Beat order and throughput
-----------------------------

Within a symbol period the despreader sends, for each active finger in
ascending order, the finger's pilot beat (code 0) and then its data beats
in ascending code order. A full period at F fingers is therefore 16F beats.
The matched filter shares its multipliers over two cycles, so the
combiner takes at most one beat every two cycles, 57.6 Mbeat/s or 240
beats per symbol period. That is enough for 15 fingers.

The load at the three finger counts of interest is shown in the next
table.

=======  ============  =============  ===========  ===========  ===============
Fingers  Beat rate     Beats per      Cycles used  Spare        Spare share
         (Mbeat/s)     period         of 480       cycles
=======  ============  =============  ===========  ===========  ===============
8        30.72         128            256          224          46.7 %
12       46.08         192            384          96           20.0 %
14       53.76         224            448          32           6.7 %
=======  ============  =============  ===========  ===========  ===============

At the planned 12 fingers the combiner's capacity is 57.6 / 46.08 = 1.25
times the load. The bench measures the rate as ``cycles_per_beat``, the
number of cycles per accepted despread beat with the input offered every
cycle, which must be at most 2.0.

3.2 Slot timing of the weights
------------------------------

The weights used in slot n come from the estimates of slot n-1, and the
cancel terms of slot n from the stream powers that slot n itself
measured. Each
finger's pilot sums close at symbol 127 (section 4.2). Its effective
channel G and its share of the next slot's Gram sums are formed at its
pilot beat of symbol 159, because the precoding index of the next slot is
known only from the first beat of that symbol when the slot starts a new
TTI. The combiner combines all codes of a symbol at the beat that carries
``ds_symbol_last``. The solve needs the stream powers of every symbol of
the slot, so it can start only once symbol 159 has been combined, and its
weights are first used when symbol 0 of the next slot is combined.

Counting beats from the beat order gives the window. Take the beat that
carries ``ds_symbol_last`` of symbol 159 as cycle 0 and let beats arrive
at the fastest rate, every two cycles.

* The last finger's pilot beat of symbol 159 comes 15 beats earlier, at
  cycle -30. The Gram sums of the next slot are then complete.
* The combine of symbol 159 runs from cycle 0. At one code per two cycles
  it ends at about cycle 30.
* The beat that carries ``ds_symbol_last`` of symbol 0 of the next slot
  comes 16F beats later, at cycle 32F. The new weights are needed then.

The window for the combine of symbol 159 and the solve together is
therefore 32F cycles, and the solve alone has about 32F - 30 cycles. The
figures are given in the next table.

=======  =====================  ===================
Fingers  Combine and solve      Solve alone
         (cycles)               (cycles)
=======  =====================  ===================
8        256                    226
12       384                    354
14       448                    418
=======  =====================  ===================

The window grows with the number of fingers, so the smallest build is the
binding case. The solve is budgeted against 226 cycles, so that an
8-finger build at full load never waits for it.

The window counts the active fingers of the new slot's first symbol, F',
and it shrinks to 32 cycles when that symbol has a single finger. The
combiner never combines symbol 0 of a slot with the old weights. When the
solve is not finished at that symbol's last beat, the ingress holds
``ds_ready`` low, with the beat waiting, until the weights are ready. The
hold lasts T - 32F' cycles, where T is the time of the combine and the
solve, and the period has 480 - 32F' spare cycles. The despreader
therefore loses no throughput as long as T stays under one symbol period
of 480 cycles. At a ``ds_tti_first`` that cuts a slot short, the combine of
the new TTI's first symbol also waits for the 94-cycle program that forms
slot 0's weights and buffer scale (section 4.5), and ``ds_ready`` can be
held low in the same way.

3.3 Symbol buffer
-----------------

A TTI holds 15 codes of 480 symbols. A buffer word holds the three
consecutive symbols 3g, 3g+1 and 3g+2 (group g, 0 to 159) of one code
c = code - 1 (0 to 14), so a TTI needs 15 x 160 = 2,400 words. Word (c, g)
is stored in

    bank = (c + g) mod 5, address = 3g + floor(c / 5).

This is the periodic allocation with an odd modulus described in the paper
on the ball-extraction VLSI processor with hierarchical parallel memory
access, section 3.3 (memory allocation for hierarchical parallel memory
access). There, data are assigned to memory modules with a period that is
the smallest odd number not less than the access width, so that every
access pattern of that width, also at power-of-two strides, falls in
distinct modules. Here the writes arrive across codes and the reads run
along one code, and both patterns fall in distinct banks.

The groups of one code illustrate the read pattern. Code 5 (c = 4) at
groups 10 to 14 uses the banks and addresses below.

=====  ====  =======
Group  Bank  Address
=====  ====  =======
10     4     30
11     0     33
12     1     36
13     2     39
14     3     42
=====  ====  =======

Any five consecutive groups of one code fall in five different banks,
because g steps the bank by one modulo 5. Since 5 is odd, five groups at a
stride of 2 (or any power of two) also fall in five banks.

Group 7 illustrates the write pattern. Its 15 words fall three to a bank,
as the next table shows.

====  ==============  ============
Bank  Codes c         Addresses
====  ==============  ============
0     3, 8, 13        21, 22, 23
1     4, 9, 14        21, 22, 23
2     0, 5, 10        21, 22, 23
3     1, 6, 11        21, 22, 23
4     2, 7, 12        21, 22, 23
====  ==============  ============

In general the 15 values of c + g cover every residue modulo 5 three
times, and the three codes that share a bank differ by 5, so floor(c / 5)
gives them the distinct addresses 3g, 3g+1 and 3g+2. The mapping is
one-to-one, since g = floor(address / 3) and c = 5 (address mod 3) +
((bank - g) mod 5). The largest address is 3 x 159 + 2 = 479.

Each bank of a set therefore holds exactly 160 x 3 = 480 words, and a set
of five macros of 512 words holds 2,560 words against the TTI's 2,400.
Addresses 480 to 511 of every macro are unused. TTIs with an even number
use set A (``u_sram_a0`` to ``u_sram_a4``) and odd TTIs use set B. Writes
go to the set of the TTI in progress and reads to the set of an earlier
TTI.

The macro's clock-to-output is 6.48 ns at the slow corner, so the read
leaves 8.68 - 6.48 - 0.26 = 1.94 ns for the capture register's setup, its
wire from the pins and the clock skew between them. The capture register
is placed at the macro's pins. The macros' data and mask inputs need up to
1.05 ns of hold at the slow corner (0.85 ns on the address). Every macro
input (``A_DIN``, ``A_BM``, ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``) is
therefore launched on the falling edge of clk_core from a register at the
pins, fed by a rising-edge register in the same channel. The half period of
4.34 ns then gives about 3 ns of margin for setup and for hold without
delay cells. ``A_DLY`` is tied to 1.

3.4 Canceller latency
---------------------

A 32-bit re-encoded beat carries 15 QPSK, 6 16QAM or 3 64QAM symbols,
which is 5, 2 or 1 buffer words. The canceller keeps a prefetch queue of
read words ahead of the re-encoded stream, so no SRAM access lies on the
latency path. Let t0 be the edge at which a beat is handed over on the
``re_`` link. The beat's word k then moves as the next table shows.

===========  ============================================================
Edge         Step
===========  ============================================================
t0           beat enters the input register, ``re_ready`` falls
t0 + 1 + k   stage A: bits remapped to levels s1, z2 c2 minus
             (t21 c2) s1 formed, with (t21 c2) s1 by shifts and adds
t0 + 2 + k   stage B: rounding shift by cs and saturation into the
             ``so_`` output register
t0 + 3 + k   word k handed over on ``so_`` with ``so_ready`` high
===========  ============================================================

The last word of a QPSK beat (k = 4) therefore leaves at t0 + 7, which
meets the limit of 7 cycles with no margin. A 16QAM beat ends at t0 + 4
and a 64QAM beat at t0 + 3. Stage B writes the output register directly,
since a separate egress register would add a cycle.

The cancel terms of a TTI's last slot are formed after its last symbol
has been combined, usually while the next TTI is already arriving.
``re_ready`` is therefore held low from the start of the combine of a TTI's
last symbol until those terms are stored, once per TTI and for at most the
time given in *Cumin-MRX interface*, section 4.3. A TTI that an early
``ds_tti_first`` cuts short before the end of slot 2 turns FULL at that
``ds_tti_first``, so it gets the same hold if it has stream 2 on and a
set. The ingress starts this hold at the ``ds_`` handshake of the
``ds_tti_first`` beat, judged on the TTI in progress (slot 2 not ended,
stream 2 on, a set taken), because that beat can wait in the skid buffer
for up to 11 cycles before it issues. The precoder takes the hold over at
``tti_start`` and ends it when the terms of the cut TTI's last slot are
stored. A BIST drop and the core reset end it too. A TTI cut right after
its first symbol can see the next ``ds_tti_first`` before the combine of
that symbol writes. It takes its set at that write, the set turns FULL
there, and a ``re_first`` beat that names the TTI is held until then. The
pause delays beats of an older TTI, and also the TTI's own first beat when
the decoder returns it within about 200 cycles of the last stream-1 word.
The bound holds for both, and the latency count starts at the transfer in
any case.

The product t21 c2 is a constant of each slot, so it is formed once when
the slot's terms are stored in the set's context, and the result equals
sat8(rshr(((z2 << 4) - t21 s1) c2, cs)) exactly. The count holds only when
the canceller is idle as a beat is handed over and the beat's words are
ready. ``re_ready`` is cleared at each handshake and rises only for a beat
that has been offered for one cycle, because the canceller must see its
``re_first`` and ``re_tti`` first. Inside a TTI it rises when stage A will
take the held beat's last word in the next cycle and at least five words
for the next beat are queued or already being read, so the next beat's
first word enters stage A at once and no read can leave a gap inside a
beat. The queue holds eight words. The egress always gives a canceller
word the next output slot and takes no stream-1 word while a beat is
open. Between two re-encoded beats it passes one waiting stream-1 word,
and ``re_ready`` stays low for that slot. A QPSK beat thus takes five or
six cycles of the link, and a 16QAM or 64QAM beat three, since the next
beat can first be seen in the cycle after the handshake.

The fetch runs ahead of the re-encoded stream on a guess, the older of the
buffered TTIs, which the next ``re_first`` names unless the decoder skips
it. A skipped TTI follows every failed stream-1 decode. A beat that carries
``re_first`` is therefore probed before it is taken. Once no beat is held,
the TTI number on the link is matched against the FULL sets, and if the
queue does not start with the first word of the matching set, the queue
is emptied and the fetch restarts there. ``re_ready`` then rises when five
of that set's words are queued or being read, or at once when no set
matches. A TTI boundary costs two cycles of the link when the guess was
right and at most eight when it was wrong (*Cumin-MRX interface*, section
4.3), and a dropped beat takes three
cycles. The set is the one that the probe found. A set that turns FULL
between the probe and the handshake is not taken by that beat, which is
dropped and counted, so the fetch never restarts after a handshake.

The bench measures ``cancel_latency_cycles``, the largest number of cycles
from a beat's handshake to the handshake of the last output word that
carries its symbols with ``so_ready`` high, which must be at most 7.

Each symbol takes the cancel terms of its own slot, chosen from its index
3g + j. Groups 53 and 106 hold symbols 159 to 161 and 318 to 320, so they
straddle slot boundaries.

3.5 Settings, errors and BIST
-----------------------------

Software writes the next TTI's settings and commits them. The core copies
the committed set when the last symbol period of the current TTI starts,
and a TTI without a set in time is taken in and discarded. Each buffer set
has a context written with its TTI (the ``ds_tti`` number, code set,
stream-1 modulation, stream-2 switch and the cancel terms of its three
slots), and the canceller uses only the context of the set that it reads.
Each slot's terms are written into the context of its own TTI when the
slot's solve ends, the last slot's usually after the next TTI has begun.
A set whose TTI is still being written turns FULL when its slot-2 terms
are stored, so a TTI that a pause in the despread stream follows can be
cancelled before the next ``ds_tti_first``, and it then counts as held,
not as the TTI in progress. When a TTI
takes its set, the three slots of the context are cleared to c2 = 0, and
with it t21 c2 = 0. A slot whose solve never ran, as in a TTI that an early
``ds_tti_first`` cuts short, therefore gives stream-2 soft symbols of 0,
as does a word missing from the buffer (section 4.6). A soft symbol of 0
tells the decoder nothing about its bits, which is right for a slot whose
channel was never solved. The terms that the set's previous TTI left
belong to another channel and another buffer scale b2, so they would give
the decoder wrong values with full confidence. A TTI
with stream 2 off, or with no set, never writes and never claims a buffer
set, so the older TTI there stays readable. At ``re_first`` the canceller
takes the set whose TTI number equals ``re_tti`` when the beat is probed
(section 3.4). Bits for a TTI that no
set holds, a late TTI whose set was taken again among them, are dropped
and counted, so a TTI that the decoder leaves out never shifts the
others. Re-encoded bits of TTI n must arrive before TTI n+2 first writes
the same set, and later bits are dropped and counted.

Pilot beats reach the estimator in every slot once beats are accepted,
also in a TTI with no set, so the first slot after such a TTI has its
estimate. After a core reset or a BIST run the block discards beats up to
the next ``ds_slot_first`` and then trains up to the next
``ds_tti_first``: pilot beats feed the estimator and the precoder, data
beats are discarded, and each slot is taken as the last slot of a TTI,
with a copy point at the start of its symbol 159. The first TTI thus
starts with an estimate and with the set copied at the last copy point.

A BIST run takes the buffer from the datapath. The controller stops both
inputs and the prefetch, waits until the write and read pipelines are
empty, lets a slot's solve that is waiting or running end and store its
terms, and holds ``A_MEN`` and ``A_BIST_MEN`` at 0 in the cycle before and
the cycle after every change of ``A_BIST_EN``, as the macro's datasheet
requires. The SRAM wrapper asserts that rule, because the macro's model
does not check it. The scheduled TTI in progress and the TTIs held in the
buffer are dropped and counted, and the datapath resumes at the next
``ds_tti_first`` and ``re_first``. Re-encoded beats that arrive before that
``re_first`` belong to a dropped TTI and are dropped without counting.
A run that starts while a solve is pending therefore keeps ``mbist_busy``
high for the rest of that solve, up to 184 cycles, and of the program that
may follow it at a cut (section 4.5), 95 cycles more, before the March
test.

The registers, the commit rule, the set states and the counters are
specified in *Cumin-MRX interface*.

4. Datapath formats
===================

The reference model of the receiver defines every integer operation, and
the RTL reproduces it bit for bit. The notation rshr(x, k) is an
arithmetic right shift by k with rounding half up, (x + 2^(k-1)) >> k, and
x itself for k = 0. sat_n saturates to an n-bit two's complement range,
and wrap_n keeps the low n bits as a signed number.

4.1 Formats
-----------

The widths of the datapath quantities are listed below. Where the model
leaves a sum unbounded, the width given is the one that cannot overflow at
14 fingers.

===================================  ============================  ==========================================
Quantity                             Format                        Rule
===================================  ============================  ==========================================
despread sample y                    10-bit signed I and Q         two receive antennas per beat
derotated pilot y (1 - j)            11-bit signed                 pilot symbol is 1 + j
pilot sums P1, P2                    18-bit signed                 128 symbols, per finger and antenna
channel estimate h                   13-bit signed                 rshr(P, 5)
noise sum                            29-bit unsigned               120 differences, both antennas
effective channel G                  13-bit signed                 sat_13 after rshr(., 8)
Gram sums R11, R22                   30-bit unsigned               over fingers and antennas
Gram sum R21                         31-bit signed                 conj(G2) G1
current Gram sums 2R                 32 bits, R21 signed           one fraction bit, turned at a cut
matched-filter sum z                 28-bit signed                 wrap_28 after every beat
combiner input                       18-bit signed                 sat_18(rshr(z, s))
weights m11, m12                     16-bit signed, shift 0..63    common shift ms
stream-1 soft symbol                 8-bit signed                  sat_8(rshr(m z, ms))
power term                           16-bit signed per part        sat_16(rshr(z, s + 3))
stream-2 buffer symbol               10-bit signed I and Q         sat_10(rshr(z2, b2)), b2 0..31
cancel term t21                      16-bit signed I and Q         per slot
cancel scale c2, shift cs            16-bit unsigned, 5-bit        per slot
canceller difference d               21-bit signed                 (z2 << 4) - t21 s1
stream-2 soft symbol                 8-bit signed                  sat_8(rshr(d c2, cs))
solver values                        sign, exponent, 24-bit        truncating floating point
                                     mantissa
===================================  ============================  ==========================================

A soft symbol of unit power maps to 32 LSB. Output words carry symbol j at
bits [16j+15:16j] with I in the high byte. Buffer words carry symbol j at
bits [20j+19:20j] with I in the high ten bits, and bits [63:60] are 0.
Each symbol is written on its own, with ``A_BM`` selecting its 20 bits.

4.2 Channel estimator
---------------------

The estimation window is pilot symbols n = 0 to 127 of the slot, which are
the first eight SF256 symbols of the common pilot. Antenna 1 sends the
pilot symbol +A throughout. Antenna 2 sends A, -A, -A, A on consecutive
SF256 symbols, restarting with each radio frame, as defined for the
second pattern of the common pilot channel in 3GPP TS 25.211, *Physical
channels and mapping of transport channels onto physical channels (FDD)*,
section 5.3.3.1. A slot holds ten SF256 symbols, so the phase of the
pattern changes from slot to slot and depends on the slot's place in the
frame. The despreader therefore gives the sign of each pilot beat on
``ds_pilot_sign``. For each finger and receive antenna the estimator sums
the derotated pilot, (re + im, im - re), into P1 and, negated when
``ds_pilot_sign`` is 1, into P2. Both sums restart at n = 0.

The noise sum of a finger adds \|y_n - y_(n-1)\|^2 over both antennas for
every n from 1 to 127 that does not start an SF256 symbol (n mod 16 is not
0) and whose previous pilot symbol was received. That is 120 differences
per antenna. The noise power per receive sample is then
sigma2 = noise sum / (480 x fingers), since each difference doubles the
noise power.

4.3 Effective channel and Gram sums
-----------------------------------

At a finger's pilot beat of symbol 159 the precoder forms
h1 = rshr(P1, 5) and h2 = rshr(P2, 5) for each antenna r and applies the
precoding weights of the next slot's TTI. The weights are w1 = w3 =
181/256 (1/sqrt(2)) and w4 = -w2, where w2 is chosen by the precoding
index as the next table shows.

=====  ===========
Index  w2
=====  ===========
0      (1 + j) / 2
1      (1 - j) / 2
2      (-1 + j) / 2
3      (-1 - j) / 2
=====  ===========

With v = 2 w2, a pair of signs (+-1 +- j), the two columns of G for
antenna r are

    G1 = sat_13(rshr(181 h1 + 128 v h2, 8)),
    G2 = sat_13(rshr(181 h1 - 128 v h2, 8)),

for the real and imaginary parts. The weights are those of 3GPP TS 25.214,
*Physical layer procedures (FDD)*, for MIMO precoding. The finger's G goes to the idle half of a double
buffer, and its terms are added to the next slot's Gram sums,
R11 = sum \|G1\|^2, R22 = sum \|G2\|^2 and R21 = sum conj(G2) G1, over
fingers and antennas. A finger that has no pilot beat in symbol 159 takes
no part in the next slot.

4.4 Combiner
------------

For each data beat of a code in the TTI's code set, the matched filter
adds conj(G_s) y over both antennas to the code's sum z_s of each stream s,
with G turned to the slot's precoding index after a cut (section 4.5),
and keeps it as wrap_28. At the beat that carries ``ds_symbol_last`` each
code of the set is combined, with the codes, settings and symbol position
of that beat. The combiner raises ``symbol_busy`` as the beat arrives, in
time for the next cycle in which it can take a beat, and lowers it when
the combine has ended. The ingress holds every beat that carries
``ds_symbol_last`` while ``symbol_busy`` is high, which also covers two
symbols of a single beat sent back to back (*Cumin-MRX interface*,
section 4.1). A ``ds_tti_first`` discards the partial sums of a symbol
that it cuts short. With the shift s = max(0, bits(max(R11,
R22)) - 15) of the Gram sums that the current weights belong to, the
inputs are z'_s = sat_18(rshr(z_s, s)). The stream-1 soft symbol is

    x1 = sat_8(rshr(m11 z'_1 + m12 z'_2, ms)),

with m12 complex. The combiner adds \|sat_16(rshr(z_s, s + 3))\|^2 to the
slot's power sum of each stream and counts the code symbols. When the TTI
has stream 2 on, it writes sat_10(rshr(z_2, b2)) to the buffer. The
stream-1 word of a code is sent when the third symbol of its group is
stored.

4.5 Per-slot solve
------------------

After the combine of symbol 159 the precoder solves once, in a floating
format with a 24-bit mantissa in [2^23, 2^24), a sign and an integer
exponent. Every operation truncates, a division by zero gives zero, and
the square root of zero or of a negative value is zero. A sum or
difference first truncates the smaller operand to the larger one's
exponent. Products and quotients are formed left to right as written,
except p_s = power sum_s x (64 / count) x 2^(2s) and m12 = -conj(q21) x
(alpha2 x inverse). The exponent is
unbounded in the model. Over the widths of section 4.1 the largest value
(the numerator of the amplitude solve, R22^2 e1 with R22 below 2^30 and
e1 below 2^67) comes close to 2^127. A signed exponent of 9 bits holds
every value with margin. The steps are as follows.

1. Noise and powers. sigma2 = noise sum / (480 x fingers), or 1 when no
   finger took part. The mean power of stream s per code symbol is
   p_s = power sum_s x 64 / count x 2^(2s).
2. Amplitudes. With the Gram sums of the slot just ended, e_s = p_s -
   sigma2 R_ss, a = R11^2, b = \|R21\|^2 and d = R22^2. When the slot's TTI
   has stream 2 on and det = ad - b^2 is positive, alpha1^2 = (d e1 - b e2)
   / det and alpha2^2 = (a e2 - b e1) / det. When stream 2 is off,
   alpha1^2 = e1 / a. Each result is clamped to [2^-14, 1]. 2^-5 stands in
   for each amplitude whose divisor (det, or a with stream 2 off) is not
   positive, for alpha2 with stream 2 off, and for both in a slot with no
   combined symbol.
3. Cancel terms of the slot just ended. With the level normalization n1
   of the slot's stream-1 modulation (1/sqrt(2), 1/sqrt(10) or
   1/sqrt(42)) and the scale b2 with which its stream-2 symbols were
   stored, t21 = sat_16(alpha1 n1 2^(4 - b2) R21), truncated, and
   c2 = 2 alpha2 2^b2 / (alpha2^2 R22 + sigma2). c2 is given as a 16-bit
   unsigned mantissa with the shift cs = 15 - exponent, limited to 0 to
   31. The terms go to the context of the set that holds the slot's TTI.
4. Amplitudes for the next slot. Within a TTI they are the ones just
   solved. When the next slot starts a TTI, each stream whose field in
   NEXT_AMPLITUDE is not 0 takes alpha_s^2 = field x 2^-16 of the TTI's
   set instead, held to [2^-14, 1], because the slot before belongs to
   another TTI, whose code set and streams can differ, or to none.
   alpha2^2 is 0 when the next slot's TTI has stream 2 off.
5. Weights of the next slot. With the new Gram sums R' and its shift s',
   q11 = alpha1^2 R'11 + sigma2, q22 = alpha2^2 R'22 + sigma2 and
   q21 = alpha1 alpha2 R'21. The inverse is 32 x 2^s' / (q11 q22 - \|q21\|^2),
   or 0 if the determinant is not positive. Then m11 = q22 alpha1 x
   inverse and m12 = -conj(q21) alpha2 x inverse. When the next slot has
   stream 2 off, q22 is taken as 1 in these three values, so the inverse is
   32 x 2^s' / q11 and m11 = alpha1 x inverse, which stays finite at
   sigma2 = 0. The three values are turned into 16-bit integers with one
   common shift ms, chosen so that the largest has its top bit at weight
   2^14, and saturated.
6. Buffer scale. b2 = exponent of sqrt(p) - 6, limited to 0 to 31, or
   s' + 6 when p is 0. Within a TTI p is p_2 of the slot just ended. When
   the next slot starts a TTI, p = q22 R'22 with q22 of step 5 as formed
   from alpha2^2, the stream-2 level of the new TTI's own amplitude and
   Gram sums, because the slot before belongs to another TTI or to none.
   Slot 0 of a TTI that follows a cut slot takes p in the same way, as
   given below. The stored stream-2 symbols of the next slot are scaled
   by 2^-b2.

The stream-2 soft symbol that follows is 32 alpha2 (z2 - alpha1 R21 s1) /
(alpha2^2 R22 + sigma2), with s1 the unit-power stream-1 symbol.

A TTI cut before its slot's solve leaves that slot unsolved. Its sums are
discarded, and slot 0 of the next TTI keeps the cut slot's effective
channel G, with the Gram sums R and the shift s that belong to it, while
its own solve uses slot 0's sums alone. Slot 0 is combined with the new
TTI's precoding index and settings, which were copied before the cut. This
applies whenever a ``ds_tti_first`` comes before the last beat of symbol
159 of a TTI's slot 2 or of a training slot and a slot has ended since the
core reset or the BIST run. A TTI without a set takes index 0.

With v = 2 w2 of the index that G was formed with and v' of the new
index, k = v' conj(v) / 2 is one of 1, j, -1 and -j. The matched filter
of slot 0 reads each finger's G as

    G1' = sat_13(rshr(G1 + G2 + k (G1 - G2), 1)),
    G2' = sat_13(rshr(G1 + G2 - k (G1 - G2), 1)),

for each antenna, which leaves G as it is for k = 1 and swaps its columns
for k = -1. For k = j or -j, G' is the G of the new index to within one
LSB. The current Gram sums are held doubled, with one fraction bit, so
that their turn is exact. The turn keeps R11 + R22 and Re R21, and with
D = (R11 - R22) / 2 it gives the values in the next table.

====  =========================  =========================  ===========
k     R11'                       R22'                       Im R21'
====  =========================  =========================  ===========
1     R11                        R22                        Im R21
j     (R11 + R22) / 2 - Im R21   (R11 + R22) / 2 + Im R21   D
-1    R22                        R11                        -Im R21
-j    (R11 + R22) / 2 + Im R21   (R11 + R22) / 2 - Im R21   -D
====  =========================  =========================  ===========

The shift becomes s' = max(0, bits(floor(max(R11', R22'))) - 15). The
Gram sums are turned from the index that they were formed with to the new
one when a program of 94 cycles on the solver starts, once every solve
still due has ended and the combiner has drained the cut TTI's symbols.
Being exact, two turns in a row equal one. The program forms steps 4 to 6
as for a slot that starts a TTI, from R', s' and sigma2 of the last
solve. alpha_s^2 is the new TTI's NEXT_AMPLITUDE field x 2^-16 held to
[2^-14, 1], or the alpha_s^2 of the last solve's step 2 when the field is
0, and alpha2^2 is 0 when the new TTI has stream 2 off. b2 takes
p = q22 R'22. The combine of slot 0's first symbol waits for the program,
and slot 0's own solve takes R' as the Gram sums of the slot just ended.

4.6 Canceller
-------------

The stream-1 levels come from the re-encoded bits, symbol k of a beat
taking bits [Bk+B-1:Bk] with B = 2, 4 or 6 and b0 as the lowest bit. The
sign of a bit is +1 for 0 and -1 for 1. QPSK gives I = sign(b0) and
Q = sign(b1). 16QAM gives I = sign(b0) (3 if b2 else 1), and Q likewise
from b1 and b3. 64QAM gives I = sign(b0) mag(b2, b4) and Q = sign(b1)
mag(b3, b5), with mag(0, 0) = 3, mag(0, 1) = 1, mag(1, 0) = 5 and
mag(1, 1) = 7. Stage A forms p = t21 s1 (complex) and d = (z2 << 4) - p.
Stage B gives sat_8(rshr(d c2, cs)) for I and Q. A word missing from the
buffer counts as zero, and a slot without terms of its own cancels with
t21 = 0 and c2 = 0 (section 3.5).

5. Clocks
=========

The block has three clocks, each on its own port at the north edge. Their
targets are given in the next table.

========  ==========  ==========  =============  ===================================  ==============================
Clock     Period      Frequency   Setup / hold   Relation                             Sinks
                                  uncertainty
========  ==========  ==========  =============  ===================================  ==============================
clk_core  8.680 ns    115.2 MHz   260 / 50 ps    master, 30 x chip rate               datapath, buffer, macros, BIST
clk_cfg   17.360 ns   57.6 MHz    260 / 50 ps    clk_core divided by two outside      AXI4-Lite slave, settings
                                                 the block, rising edges aligned
clk_bus   10.416 ns   96 MHz      300 / 50 ps    asynchronous to both                 the 144 feedthrough flip-flops
========  ==========  ==========  =============  ===================================  ==============================

clk_core and clk_cfg are related. Paths between them are timed as
synchronous paths and need no synchronizer. Each clk_cfg edge coincides
with a clk_core rising edge, so a path between them gets one core period
at least. The clk_cfg tree is built to the insertion delay of the clk_core
leaves that it exchanges data with, so hold repair on those paths stays
small. The chip must keep the two ports' edges aligned, within the bound
given in *Cumin-MRX integration notes*. No signal crosses between clk_bus
and the other clocks.

6. Resets
=========

clk_core and clk_cfg each have an active-low reset. A two-stage
synchronizer without asynchronous clear takes both its assertion and its
release to an edge of the domain's clock, so every register of the
domain changes only at its own clock edges. A reset that falls between
edges therefore never reaches a register that passes data to the other
domain, or the logic that feeds one, inside a setup window, and a set of
settings is cleared whole or not at all. The registers that pass data
between the two domains also take their reset synchronously. The clocks
must run while a reset is asserted, and the reset takes effect at the
second rising edge at which it is sampled low. Either reset may be asserted alone, and the
other domain keeps running. The effect of each is given below.

==============  =======================================  ==========================================  ===========================================
Reset           Held while asserted                      Cleared                                     Kept
==============  =======================================  ==========================================  ===========================================
``rst_core_n``  ``ds_ready``, ``re_ready`` and           datapath state, TTI counter (restarts at    SRAM contents, the registers of the clk_cfg
                ``so_valid`` low                         0xFFFF), buffer set states, staging,        domain (settings, pending flag, sticky
                                                         canceller, egress, BIST controller, the     flags)
                                                         counts kept in the core
``rst_cfg_n``   AXI ``awready``, ``wready``,             settings, pending flag, sticky flags        the settings that the core has copied, the
                ``arready``, ``bvalid`` and ``rvalid``                                               counts kept in the core
                low
==============  =======================================  ==========================================  ===========================================

After ``rst_core_n`` is released the core discards beats up to the next
``ds_slot_first`` and trains until the next ``ds_tti_first`` (*Cumin-MRX
interface*, section 8.1). A
re-encoded beat that arrives before a set has been selected is taken in,
dropped and counted as an overrun. After ``rst_cfg_n`` is released the pending flag is clear, so
the next TTI is missed unless software commits a set in time.

The bus rank has no reset. ``bus_out_`` always follows ``bus_in_`` one
clk_bus edge later, so a reset never drops a bus transfer. No port accepts
a transfer while the logic behind it is in reset.

7. Modes
========

The block has two modes, and every constraint file, limit and report uses
their names. They are defined in the next table.

=======  ===================================  ====================================  =======================
Mode     Clocks                               Held by case analysis                 Port budgets
=======  ===================================  ====================================  =======================
func     clk_core, clk_cfg, clk_bus as in     ``scan_en`` = 0, ``scan_mode`` = 0    section 10
         section 5
shift    all three at 40.0 ns (25 MHz),       ``scan_mode`` = 1, ``scan_en`` free   10 ns in and out
         in phase
=======  ===================================  ====================================  =======================

``scan_en`` is left free in shift so that shift, capture and the
``scan_en`` tree are all timed.

8. Physical design
==================

8.1 Floorplan
-------------

The block is a rectangle of 2,672.6 x 1,576.3 um (ratio 1.70), long side
east-west, sized from the first synthesis as the end of this section
derives. The SRAM block sits flush with the south core edge, shifted
east. Set A forms the west column and set B the east column, with five
rows in each. Macros are never rotated, because their supply pins are
vertical Metal4 stripes and all their signal pins lie on Metal2 along the
bottom edge. Rows 0, 2 and 4 are mirrored (MX) to turn their pins north.

The SRAM block's size follows from the macro of 784.48 x 191.34 um.

* Width: 2 x 784.48 + 80 (column gap) = 1,648.96 um.
* Height: 5 x 191.34 + 2 x 80 (pin channels) + 2 x 2 (back-to-back gaps)
  = 1,120.70 um.

Rows 1 and 2, and rows 3 and 4, are back to back. They are kept 2 um apart
under a placement blockage, because the macros' Metal2 and NWell shapes
reach their top edge and abutted mirrors break the spacing rules. The
regions of the block are listed below.

================  =======================================  ======================================================
Region            Size                                     Contents
================  =======================================  ======================================================
SRAM block        1,648.96 x 1,120.70 um                   rows south to north: row 0 MX, channel 1, row 1 R0,
                                                           row 2 MX, channel 2, row 3 R0, row 4 MX
Pin channels      two of 80 um, and the band above row 4   input and capture registers, write bus on Metal3,
                                                           read bus on Metal5
West region       572 um wide, below the north band        ingress, combiner
East region       441 um wide, below the north band        canceller, egress
North band        446 um high, full width                  estimator and precoder, registers, BIST, feedthrough
                                                           rank at mid-width, stream-1 and cancel-term links
                                                           from west to east
================  =======================================  ======================================================

The width is 572 + 1,648.96 + 441 = 2,662 um of core plus the core
margins, and the height is 1,120.70 + 446 = 1,567 um of core. The regions
are sized by their content rather than symmetrically, because the
estimator, precoder and combiner hold most of the registers. Each region
gets a cell-area budget from the first synthesis, and the floorplan check
holds each region to it.

The outline was sized with a column gap of 40 um, a west region of 672 um
and an east region of 381 um. Global routing of that floorplan overflowed
by 11,068 tracks, vertically in the gap and horizontally in channel 2,
and the east region was placed at 81% (review finding R9). The widths above
keep the outline: the gap takes 40 um and the east region 60 um from the
west region, whose placement stays near 62%. The wiring between the
channels and the north band then fits the gap, and the overflow halves.
What remains lies in the two pin channels, where the nets of the macro
pins, the write and BIST buses and the read words share 72 um of height.
The trials and their figures are given in the run records.

The outline is fixed at RTL freeze so that the standard-cell area of the
synthesized netlist, scan flip-flops included, is 52% of the core area
left after the macros, their halos and the gaps between them. At the
planned outline that area is 3.142 - 1.501 (macros) - 0.045 (column gap) -
0.006 (row gaps) = 1.589 mm2, which holds 0.826 mm2 of cells. The
placement padding of section 8.5 is not counted in the 52%. Keeping the
ratio at 1.70, the die edge scales with the square root of the total
area, as the next table shows.

=================  ===============  ==================  =================
Cell area (mm2)    Die (um)         Core left (mm2)     North band (um)
=================  ===============  ==================  =================
0.75               2,256 x 1,327    1.442               about 207
0.80               2,292 x 1,348    1.538               about 228
0.826              2,310 x 1,360    1.589               about 239
0.85               2,328 x 1,369    1.635               about 248
=================  ===============  ==================  =================

The plan sized this outline for about 0.8 mm2 of cells. The first
synthesis at 8 fingers holds 1.177 mm2, and 1.348 mm2 once every flop is
taken as its scan twin (14.5 um2 more each). ``scripts/outline.py`` sizes the
core for 52% of that area at a ratio of 1.70 and shares the width between
the side regions by their cell area: 1.348 / 0.52 = 2.59 mm2 of free core,
plus 1.63 mm2 of macros, halos and gaps, gives 2,662 x 1,567 um of core,
with each side region at about 56% and the north band at 41%. The
estimator and precoder alone would fill 87% of the western half of the
north band, so they take the whole band. The measured utilization is
given in the run records.

The RTL is frozen at commit 0346c2b. Its synthesis gives the same 1.348 mm2
with scan flops, so the outline at freeze is the one above: a die of
2,672.64 x 1,576.26 um (4.2128 mm2), with the core from (5.28, 3.78) to
(2,667.36, 1,572.48) um. Later RTL changes need a reason from a report, a
review or a failing test, and the outline stays. The floorplan check
therefore holds the freeze netlist to the 52% target, within two points:
the synthesis script of record gives it 1,346,706 um2 with scan flops
(``make freeze-area``), 0.528 of the free core. The present netlist and
the layout's own cells, repair buffers included, are held to the
placement density of 0.60. The changes made since
are listed below, each with the review case of *Cumin-MRX design review*
that gave its reason and the bench run that failed before it.

=====  =================================================  ============================
Case   Change                                             Failing runs before
=====  =================================================  ============================
F1     cancel terms from the slot's own powers, slot-0    ``amplitude``, ``axi``
       amplitudes from NEXT_AMPLITUDE, no staging
F2     TTI number on ``ds_``, ``so_`` and ``re_``         ``overrun``
F3     training on whole slots after reset and BIST       ``commit``
F4     antenna-2 pilot sign on ``ds_pilot_sign``          ``workload``
F5     reset assertion taken to a clock edge              ``reset_core``, ``reset_cfg``
F6     ``re_first`` beat probed and the fetch restarted   ``re_skip``, ``overrun``
       before its handshake
F7     slot terms cleared when a TTI takes its set        ``tti_change``
=====  =================================================  ============================

The clock gates of section 8.3 on registers that hold their value in most
cycles were added for release 1.1, with the power report of the released
layout as their reason (run 019). They change no port in any cycle, and
*Cumin-MRX design review*, section 4, holds the cases worked through them.

8.2 Pins
--------

Pins are placed by port group, as the next table shows. Side pins use
Metal3, north pins use Metal2, and the clock pins use Metal4 so that each
clock trunk starts on Metal4. No pin uses TopMetal2.

=====  ==============================================  ======  ==========================================
Edge   Ports                                           Pins    Place
=====  ==============================================  ======  ==========================================
West   ``ds_``                                         62      below the north band
West   ``bus_in_data``, ``bus_in_ctrl``                144     level with the north band
East   ``so_``, ``re_``                                114     below the north band
East   ``bus_out_data``, ``bus_out_ctrl``              144     level with the north band
North  ``clk_cfg``, ``clk_core``, ``clk_bus``          3       mid-width, clk_core in the middle
North  ``rst_``, ``s_axi_``, ``mbist_``, ``scan_``     122     within 600 um of mid-width
=====  ==============================================  ======  ==========================================

The 144 bus pins of each side fit the band's 240 um at a pitch of at least
0.84 um (121 um in all).

Release 1.1 placed the pins within these groups by its placement, and
release 1.2 kept them. A new layout places every signal pin from a table
of those places (``flow/pin_places.csv``, written from release 1.2's final
DEF by ``scripts/pin_table.py``), so the chip's wiring to the block stays
where it is. The flow stops if a pin lies off its place.

8.3 Clock structure
-------------------

clk_core has a designed trunk on Metal4 and Metal5 only. It runs from the
port along the north band on Metal5, drops on Metal4 in the west region,
in the column gap and in the east region, and runs on Metal5 along each
pin channel. A level of at least two spine buffers lies between the root
and the trunk nodes, so that no trunk net spans the die. The tree builder
then makes the leaf clusters below the trunk taps. clk_cfg and clk_bus
have short trunks to their sinks in the north band. The macros' clock pins
hang on the register tree of their channel, so that the capture registers
see the macro clock with little skew.

Clock gates use ``sg13g2_slgcp_1`` with their scan enable tied to
``scan_en``, so every gated register shifts. A register that holds its
value in most cycles sits behind a gate that opens only in the cycles in
which the register can take a new value, and every clear or synchronous
reset that writes it is part of the gate's enable. Of the 11,611 clk_core
registers about 1,700 stay on the free clock: those that load in nearly
every cycle, the symbol buffer's and its SRAM wrappers' registers, whose
gates would add nets across the pin channels, and registers of fewer than
eight bits. The counts and the power are given in the run records.

A clock gate of at most 48 registers whose registers spread over more
than 500 um (width plus height of their box) is copied ahead of the
trunks, one copy for each 500 um, and each copy serves the cluster of
registers around it with the gate's clock, enable and test enable. The
solver's result gate drives 22 registers over 1,136 x 472 um, and the
sparse tree below it put its leaves 0.25 ns after the others. A gate whose
registers lie together, but more than 500 um away from it where its enable
logic pulled it, is moved amid them instead. In the layout of release 1.6
fourteen gates get seventeen copies and two gates are moved.

The taps lie at different distances from the root, and a branch behind a
clock gate has one or two stages more than a free one. Every branch whose
leaves all arrive early therefore gets 2x buffers ahead of it, from the
taps down to the leaf drivers, until all register leaves of clk_core lie
within 0.35 ns of each other at the slow corner, the skew goal of the
block. A padding buffer drives one buffer input, where a 2x buffer gives
about the delay of an 8x one. The padding is formed on the placement, again
on the global routes, and once more on the extracted wires of the routed
database, because the detailed route delays some gated branches of the
band by 0.2 ns more than the branches of the pin channels. There a branch
whose input net holds the fixed pin stacks of a trunk is padded at its
output, a pad that drives registers sits amid them and one that drives a
repeater halfway to it, and the new nets between repeaters keep to the
trunk layers with pin stacks of their own. A pad whose net the router
still takes below Metal4 is taken out again. The measured insertion
delays and skews are given in the run records.

The registers that drive the SRAM pins on the falling edge and take the
core reset must release it within half a cycle of the synchronizer. In
the shared reset tree their branch ran through some 30 buffers along the
macro columns, so these 70 registers get a reset buffer of their own on
the tree's root after global placement, and the repair builds their tree
apart.

8.4 Power grid
--------------

The grid has three layers. Metal1 rails follow the rows. Vertical
TopMetal1 straps run the full height of the die and are the block's supply
pins. Horizontal Metal5 straps join the SRAMs' Metal4 supply stripes to
the TopMetal1 straps. TopMetal2 is left to the chip. Metal5 straps stay
off the pin channels, where Metal5 carries the read bus. The TopMetal1
straps are 2.2 um wide, with a pitch of 75.6 um (20 rows) for each net and
VDD and VSS 37.8 um apart.

One Metal5 track in five is left empty across the whole block for chip
nets. Metal5 has a pitch of 0.42 um, so the reserved tracks repeat every
5 x 0.42 = 2.10 um, at y = 2.10k um from the die origin. A wire on a
reserved track occupies 0.20 um, and a wide Metal5 strap needs 0.24 um of
spacing to it. A strap between two reserved tracks is therefore at most
2.10 - 0.20 - 2 x 0.24 = 1.42 um wide. The router gets Metal5 tracks only
at the four free offsets.

A row is 3.78 um high, which is nine Metal5 tracks. The rail of row n lies
on track 9n, whose offset in the pattern of five is 9n mod 5 = 4n mod 5.
Rows 0 to 4 thus put their rails at offsets 0, 4, 3, 2 and 1, and every
offset is hit once in five rows (18.90 um). A straight via stack from a
rail to TopMetal1 needs a Metal5 pad of 0.62 um for its TopVia1 cut. At
offset 0 the pad lies on a reserved track, and at offsets 1 and 4 its edge
comes within 0.01 um of the reserved wire, so three rows in five would
break the rule. Every rail stack therefore jogs on Metal4 to the centre of
the nearest free window, 1.05 um above a reserved track, before it
reaches Metal5. The reserved-track report runs
on the grid alone before placement.

The block's static drop limit is 2% on VDD and on VSS, its share of the
chip's 3% (*Cumin-MRX integration notes*, section 4.2). The feed from the
chip is given there too.

8.5 Manufacturability rules
---------------------------

Three rules from the yield agreement with the foundry apply to the block.
The project's own rule script reports each of them from the routed
database, as the next table shows.

==========================================  ================================================  =============================================
Rule                                        How it is met                                     Reported figure
==========================================  ================================================  =============================================
Clock trunks from each clock port to the    clock pins on Metal4, trunks drawn on Metal4      trunk length by layer, all of it on Metal4
last buffer ahead of the leaf clusters on   and Metal5                                        and Metal5
Metal4 and Metal5 only
One site of padding on each side of every   placement padding on every master with five or    number of such cells without a free site on
cell with five or more signal pins          more signal pins, scan flip-flops among them,     each side, which must be zero
                                            at every placement step
One Metal5 track in five, evenly spread,    router tracks at the four free offsets only,      wire on reserved tracks, which must be zero,
left empty for chip-level nets              grid straps between reserved tracks, rail         on the grid alone and on the routed database
                                            stacks jogged on Metal4
==========================================  ================================================  =============================================

Vias down to a cell's pin are not trunk length. A segment below Metal4
that is shorter than its layer's minimum width joins two vias of such a
stack and lies within their pads, so the report counts it with the vias
and names it.

A falling-edge register has an inverter of its own ahead of its clock
pin. That inverter belongs to the register's leaf, so a net that drives
only such inverters is a leaf net and not part of the trunk. The trunk
nets take the default spacing rather than the tree's double spacing, so
that their Metal4 wires pass the Metal4 jogs of the rail stacks. The
reported figures are given in the run records.

8.6 Spare cells
---------------

Spare cells let a later fix be made in Metal1 to Metal5 and their vias
alone, on the base layers of this layout. They stand in groups, and each
group holds the cells that the two kinds of ECO of the block have used.
The functional ECO of release 1.2 added 31 cells: 7 ``sg13g2_a21oi_1``,
5 ``sg13g2_o21ai_1``, 4 ``sg13g2_nand2_1``, 4 ``sg13g2_inv_1``, 10 other
two- to four-input gates and one ``sg13g2_sdfrbpq_1``. The timing ECO
sessions of the same run added 166 ``sg13g2_buf_1`` and 10
``sg13g2_buf_4`` and resized 38 buffers, inverters and delay cells. A
group therefore holds the cells of the next table.

================  =====================  =====  ================================================
Role              Cell                   Count  Inputs
================  =====================  =====  ================================================
flip-flop         ``sg13g2_sdfrbpq_1``   2      D on a tie-low net, scan as below
inverter          ``sg13g2_inv_1``,      1, 1   low
                  ``sg13g2_inv_4``
buffer            ``sg13g2_buf_1``,      1, 1   low
                  ``sg13g2_buf_4``
NAND2             ``sg13g2_nand2_1``     1      high
NOR2              ``sg13g2_nor2_1``      1      low
AND-OR inverting  ``sg13g2_a21oi_1``     2      A1 and A2 high, B1 low
OR-AND inverting  ``sg13g2_o21ai_1``     1      low
MUX2              ``sg13g2_mux2_1``      1      low
XNOR2             ``sg13g2_xnor2_1``     1      high
tie               ``sg13g2_tielo``,      2, 1   at most 8 loads each (Liberty fanout limit)
                  ``sg13g2_tiehi``
antenna diode     ``sg13g2_antennanp``   2      none, since a metal-only ECO can add no diode
================  =====================  =====  ================================================

Each input of a spare gate or buffer is on a tie net of its own group, and
its output has no net. The inputs of a NAND gate and the AND inputs of an
AOI gate sit high, so a gate taken into use with fewer inputs keeps its
unused ones at the value that passes the others. Gates, buffers, tie cells
and diodes are dont_touch, so that repair and buffer removal keep them.

A spare flip-flop is connected as follows.

* D on a tie-low net of its group, and Q loaded only by the next scan
  input of its chain, a lockup latch or the ``scan_out`` path.
* CLK on an ungated leaf net of its clock. The flip-flops stay free of
  dont_touch, so the tree builder balances them like every other sink.
* SCE from the ``scan_en`` tree, and SCD from its chain. Each spare sits
  in one of the eight chains of section 9, so that a spare taken into use
  is tested.
* RESET_B on the reset net of the nearest register of its clock. A spare
  taken into use then has the reset of its domain (section 6) without a
  new wire, and its state is known after reset.

The six groups nearest the clk_cfg registers also hold two flip-flops on
clk_cfg, with a third tie-low cell, so that a fix to a clk_cfg register
needs no new clock sink. They are stitched by the rules of section 9.

A group holds 18 cells, or 21 with the clk_cfg flip-flops. Every
standard-cell site must lie within 150 um (Manhattan) of a complete
group. In each side region and in the north band the groups stand on
east-west lines, the outer lines 8 um inside the region. Even lines hold
one group more than odd lines, and odd lines are offset by half a
segment, which gives a staggered lattice. Its counts were chosen so that
every site of the region lies within 140 um of a group's site, leaving
10 um for the extent of the group once it is legalized. The next table
gives the lattices.

============  =================  =====  ========  ======  ===================
Region        Size (um)          Lines  Segments  Groups  Largest distance
============  =================  =====  ========  ======  ===================
West          568 x 1,125        10     2         25      138.5 um
East          437 x 1,125        8      2         20      138.9 um
North band    2,662 x 444        4      11        46      138.7 um
Pin channels  four pieces of     1      5         20      114.0 um, with the
              788 x 72                                    regions
============  =================  =====  ========  ======  ===================

The middle of a channel piece lies about 400 um from the west region and
900 um from the north band, so the channels need groups of their own. A
fixed row of five groups sits on the middle line of each channel piece,
between the pin-register rows of the macro rows above and below it. Their
flip-flops take their clocks from the channel's own leaf nets and join the
chains beside the channel's flip-flops. The column gap has no rows, takes
no spares and is left out of the coverage figure. Three groups a piece
would leave sites 166 um from the nearest group. Four were enough by the
plan (134 um), but legalization between the pin-register rows moved their
centres up to 18 um along the channel, and a site of channel 2 lay
150.7 um from a group in a trial layout.

The 111 groups hold 2,016 cells, of them 234 flip-flops (222 on clk_core,
12 on clk_cfg), which is about 2.3% of the placed cells. The flip-flops
have five or more signal pins and take the padding of section 8.5 like
every scan flip-flop. Spare wiring keeps off the reserved Metal5 tracks
like every other net. The groups are inserted after the first global
placement and before the chains are stitched, and detailed placement
legalizes them. The spare report (``make spare-report``) lists the spares
by type and region, measures the coverage on the routed layout, and
checks the connection rule above for each spare.

9. Scan
=======

The block has full scan with eight chains, each from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched by location after the first
global placement and balanced to within a few flip-flops. A chain that
changes clock domain does so through a lockup latch (``sg13g2_dllrq_1``).
In each chain the falling-edge flip-flops (the SRAM input registers) come
first, right after ``scan_in``. A chain thus never passes from a
rising-edge flip-flop to a falling-edge one of the same clock, which would
make the falling-edge flip-flop copy its predecessor instead of holding a
bit of its own. From the falling to the rising edge of one clock the bit
arrives half a period before it is taken, so that change has no latch. A
latch open on the low phase there would take the bit as it opens and
borrow time, which reads as a setup slack of exactly zero. ``scan_mode`` bypasses the reset synchronizers, so
that the resets come straight from the ports in test. Clock gates take
``scan_en`` on their test enable, so they pass every shift edge.
``scan_en`` gets a buffer tree. The spare flip-flops of section 8.6 are
stitched like every other scan flip-flop. Shift runs at 25 MHz with all
clocks in phase (section 7). The chain lengths are given in the run
records.

10. Targets
===========

The targets below come from the requirements and from the locked limits.
The measured figures are given in the run records.

===============================  ==============================================================
Target                           Value
===============================  ==============================================================
Clock                            clk_core 8.680 ns, clk_cfg 17.360 ns, clk_bus 10.416 ns
Corners                          slow 1.08 V 125 C (setup and hold), fast 1.32 V -40 C
                                 (hold), typical 1.20 V 25 C, with 5% OCV
Setup uncertainty                260 ps clk_core and clk_cfg, 300 ps clk_bus
Hold uncertainty                 50 ps
Despread input ``ds_``           3.9 ns input and output delay
Soft-symbol output ``so_``       3.5 ns input and output delay
Re-encoded bit input ``re_``     4.3 ns input and output delay
AXI4-Lite ``s_axi_``             6.9 ns input and output delay, on clk_cfg
Bus ``bus_``                     5.2 ns on each side, on clk_bus
BIST and scan ports (func)       half the clock period
All ports (shift)                10 ns input and output delay
Port environment                 driven by ``sg13g2_buf_4``, loaded with 20 fF
Throughput                       ``cycles_per_beat`` at most 2.0
Cancellation latency             ``cancel_latency_cycles`` at most 7, with ``so_ready`` high
Static IR drop                   2% on each rail, the block's share of the chip's 3%
                                 (*Cumin-MRX integration notes*, section 4.2)
Workload power                   46.0 mW at most in sign-off's power run
clk_core skew                    0.35 ns over the register leaves, slow corner
Size                             74,933 synthesized cells and ten SRAMs (section 2.1)
Utilization                      52% at RTL freeze
Routing layers                   signals Metal1 to Metal5, grid on Metal5 and TopMetal1
Manufacturability                all trunk length on Metal4 and Metal5, no unpadded
                                 pin-dense cell, no wire on reserved tracks
Scan                             eight chains, shift at 25 MHz
Spare cells                      every standard-cell site within 150 um of a complete group,
                                 about 1.5 to 2.5% of the placed cells (section 8.6)
===============================  ==============================================================
