.. ---------------------------------------------------------------------------
.. interface.rst  ports, registers and link behaviour of cumin_mrx
.. ---------------------------------------------------------------------------

=====================================
Cumin-MRX Interface Specification
=====================================

1. Design
=========

Cumin-MRX is the symbol-level receiver of a dual-stream MIMO HSDPA modem,
built as one flat block, ``cumin_mrx``. Despread symbols of up to
``NUM_FINGERS`` RAKE fingers enter on the ``ds_`` link. Stream-1 soft
symbols leave on the ``so_`` link as soon as they are combined. Stream-2
matched-filter outputs are held in a buffer of ten SRAM macros until the
decoder returns the re-encoded stream-1 bits on the ``re_`` link, and the
cancelled stream-2 soft symbols then leave on the same ``so_`` link.
Per-TTI settings are written over an AXI4-Lite slave. The block also
carries one pipeline rank of the system bus from ``bus_in_`` to
``bus_out_``.

The block has one parameter, ``NUM_FINGERS``, which may be 8 to 14 and
is 8 by default. The arithmetic of every output word is defined
bit-exactly by the reference model. This document gives what is seen at
the ports and registers.

2. Ports
========

Every link is registered at the block edge. Inputs land in flip-flops and
outputs leave from flip-flops, so no port has a combinational path to
another. All signals are active high unless the name ends in ``_n``.

The ports are listed below, group by group.

==================== ===== ===== ========== ================================================
Port                 Dir   Width Clock      Description
==================== ===== ===== ========== ================================================
clk_core             in    1                core clock, 115.2 MHz
clk_cfg              in    1                register clock, 57.6 MHz, clk_core divided by 2
clk_bus              in    1                system bus clock, 96 MHz, asynchronous
rst_core_n           in    1     async      core reset
rst_cfg_n            in    1     async      register reset
ds_valid             in    1     clk_core   despread beat valid
ds_ready             out   1     clk_core   despread beat ready
ds_finger            in    4     clk_core   finger, 0 to NUM_FINGERS-1
ds_code              in    4     clk_core   code, 0 is the pilot, 1 to 15 data codes
ds_rx0_i             in    10    clk_core   antenna 0 sample, I, two's complement
ds_rx0_q             in    10    clk_core   antenna 0 sample, Q, two's complement
ds_rx1_i             in    10    clk_core   antenna 1 sample, I, two's complement
ds_rx1_q             in    10    clk_core   antenna 1 sample, Q, two's complement
ds_slot_first        in    1     clk_core   first beat of a slot
ds_tti_first         in    1     clk_core   first beat of a TTI
ds_symbol_last       in    1     clk_core   last beat of a symbol period
ds_tti               in    8     clk_core   TTI number, read with ``ds_tti_first``
ds_pilot_sign        in    1     clk_core   antenna-2 pilot sign, read on pilot beats
so_valid             out   1     clk_core   soft-symbol word valid
so_ready             in    1     clk_core   soft-symbol word ready
so_data              out   48    clk_core   three soft symbols
so_stream            out   1     clk_core   0 for stream 1, 1 for stream 2
so_code              out   4     clk_core   code, 1 to 15
so_group             out   8     clk_core   group g, 0 to 159
so_tti               out   8     clk_core   TTI number of the word
re_valid             in    1     clk_core   re-encoded beat valid
re_ready             out   1     clk_core   re-encoded beat ready
re_data              in    32    clk_core   re-encoded bits
re_first             in    1     clk_core   first beat of a TTI's re-encoded bits
re_tti               in    8     clk_core   TTI number, read with ``re_first``
s_axi_awvalid        in    1     clk_cfg    write address valid
s_axi_awready        out   1     clk_cfg    write address ready
s_axi_awaddr         in    8     clk_cfg    write byte address
s_axi_wvalid         in    1     clk_cfg    write data valid
s_axi_wready         out   1     clk_cfg    write data ready
s_axi_wdata          in    32    clk_cfg    write data
s_axi_wstrb          in    4     clk_cfg    write byte strobes
s_axi_bvalid         out   1     clk_cfg    write response valid
s_axi_bready         in    1     clk_cfg    write response ready
s_axi_bresp          out   2     clk_cfg    write response
s_axi_arvalid        in    1     clk_cfg    read address valid
s_axi_arready        out   1     clk_cfg    read address ready
s_axi_araddr         in    8     clk_cfg    read byte address
s_axi_rvalid         out   1     clk_cfg    read data valid
s_axi_rready         in    1     clk_cfg    read data ready
s_axi_rdata          out   32    clk_cfg    read data
s_axi_rresp          out   2     clk_cfg    read response
bus_in_data          in    128   clk_bus    system bus data
bus_in_ctrl          in    16    clk_bus    system bus control
bus_out_data         out   128   clk_bus    bus_in_data one clk_bus edge later
bus_out_ctrl         out   16    clk_bus    bus_in_ctrl one clk_bus edge later
mbist_start          in    1     clk_core   a rising level starts a BIST run
mbist_busy           out   1     clk_core   BIST run in progress
mbist_done           out   1     clk_core   last run finished
mbist_fail           out   1     clk_core   last run found a fault
scan_en              in    1                scan shift enable, 0 in functional mode
scan_mode            in    1                scan mode, 0 in functional mode
scan_in              in    8                scan chain inputs
scan_out             out   8                scan chain outputs
==================== ===== ===== ========== ================================================

The port groups are placed and budgeted as follows. Budgets are input and
output delays in the functional mode against the clock of the group. Every
port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

================= ================================= ====== ==============
Group             Ports                             Edge   Budget
================= ================================= ====== ==============
Despread input    ds_*                              west   3.9 ns
Soft-symbol out   so_*                              east   3.5 ns
Re-encoded input  re_*                              east   4.3 ns
AXI4-Lite         s_axi_*                           north  6.9 ns
Bus in            bus_in_data, bus_in_ctrl          west   5.2 ns
Bus out           bus_out_data, bus_out_ctrl        east   5.2 ns
Memory BIST       mbist_*                           north  half a period
Scan              scan_*                            north  10 ns in shift
Clocks, resets    clk_*, rst_*                      north
================= ================================= ====== ==============

``scan_in`` is not read before the scan chains are stitched in the layout,
and ``scan_out`` is 0 until then.

3. Clocks and Modes
===================

The three clocks enter on their own ports. clk_core and clk_cfg are
related, so signals between them are timed as synchronous paths and need
no synchronizer. No signal crosses between clk_bus and the other clocks.

The clocks are given in the table below.

========= ========= ============ ===============================================
Clock     Period    Uncertainty  Relation
========= ========= ============ ===============================================
clk_core  8.680 ns  260 / 50 ps  master
clk_cfg   17.360 ns 260 / 50 ps  clk_core divided by 2, rising edges aligned
clk_bus   10.416 ns 300 / 50 ps  asynchronous to both
========= ========= ============ ===============================================

In the functional mode ``func``, ``scan_en`` and ``scan_mode`` are held
at 0. In the scan shift mode ``shift``, all three clocks run at 40.0 ns in
phase, ``scan_mode`` is held at 1 and ``scan_en`` selects shift or
capture. With ``scan_mode`` at 1 each reset synchronizer passes its raw
reset straight through, so that the tester controls the resets.

4. Links
========

4.1 Despread input
------------------

A beat is transferred at a rising edge of clk_core at which ``ds_valid``
and ``ds_ready`` are both high. ``ds_ready`` comes from a flip-flop of a
two-entry skid buffer, so a beat offered while it is low waits and is
never lost. Beats leave the buffer at most once every two cycles, because
the matched filter shares its multipliers over two cycles. The sustained
rate is one beat per two cycles, or one symbol period per combine of its
codes (42 cycles for 15) when that is longer, as with a single finger. The
workload run measures it (``FIGURE cycles_per_beat``, at most 2.0 with the input offered every
cycle).

Within a symbol period the despreader sends, for each active finger in
ascending finger order, the finger's pilot beat (code 0) and then its data
beats in ascending code order. For each active finger the despreader sends
a beat for every code of the TTI's set. Beats of codes outside the TTI's
code set may be sent and are ignored. The set of active fingers may change from
slot to slot, between 1 and ``NUM_FINGERS``. The tags are set as follows:

- ``ds_tti_first`` on the first beat of a TTI, which also carries
  ``ds_slot_first``;
- ``ds_slot_first`` on the first beat of each slot;
- ``ds_symbol_last`` on the last beat of each symbol period.

A symbol period may hold a single beat, as with one active finger and an
empty code set, or with the pilot beats alone in a training slot. A beat
that carries ``ds_symbol_last`` waits in the skid buffer until the combine
of the symbol before it has ended, so symbols of a single beat may be
offered in every cycle.

``ds_tti`` carries the despreader's number of the TTI. It is read on the
beat that carries ``ds_tti_first`` and ignored on the others. The block
returns it with every output word of that TTI (``so_tti``), and the decoder
returns it with the TTI's re-encoded bits (``re_tti``), so that each
re-encoded stream finds its own buffered TTI.

``ds_pilot_sign`` is read on pilot beats and ignored on the others. It is
1 when antenna 2 sends -A in the beat's pilot symbol and 0 when it sends
+A. Antenna 2 follows the pattern A, -A, -A, A over SF256 symbols,
restarting with each 10 ms radio frame (3GPP TS 25.211, *Physical channels
and mapping of transport channels onto physical channels (FDD)*, section
5.3.3.1). A slot holds ten SF256 symbols, so the pattern's phase changes
from slot to slot, and only the despreader, which knows the frame timing,
can give it.

The block counts the symbol periods of a TTI as in the table below.

============ ================================= ==========
Counter      Definition                        Range
============ ================================= ==========
n            symbol period within the slot     0 to 159
slot         slot within the TTI               0 to 2
i            160 slot + n                      0 to 479
g            i / 3 (integer), the group        0 to 159
j            i mod 3, symbol within the group  0 to 2
tti_count    +1 at every ds_tti_first          16 bits
============ ================================= ==========

``tti_count`` is 0xFFFF after a core reset, so the first TTI after it is
number 0. A TTI with an even number is buffered in set A and an odd one
in set B.

4.2 Soft-symbol output
----------------------

A word is transferred at a rising edge of clk_core at which ``so_valid``
and ``so_ready`` are both high. Once ``so_valid`` is high, it and the
other ``so_`` outputs stay unchanged until the word is taken. The egress
holds ``so_ready`` in a two-entry skid buffer of its own, so ``so_ready``
may fall at any edge.

Each word carries three soft symbols of one code and one group. Symbol j
(0 to 2) lies in ``so_data[16j+15:16j]`` with I in the high byte and Q in
the low byte, each 8-bit two's complement. The symbols are those of index
i = 3g + j of the TTI.

Stream-1 words (``so_stream`` = 0) are sent as each group is combined.
The combiner holds one word per code and marks it waiting when the third
symbol of the group is stored. Waiting words leave in ascending code
order, so for each group the words come in the TTI's codes in ascending
order. A word that would be overwritten while it still waits stalls the
despread input (``ds_ready`` low) until it has left.

Stream-2 words (``so_stream`` = 1) follow the re-encoded stream, that is
the TTI's codes in ascending order and, within a code, groups 0 to 159.
``so_tti`` gives the ``ds_tti`` number of the word's TTI in both streams.

4.3 Re-encoded bit input
------------------------

A beat is transferred at a rising edge of clk_core at which ``re_valid``
and ``re_ready`` are both high. ``re_first`` marks the first beat of each
TTI's re-encoded bits. The bits of a TTI come in the TTI's codes in
ascending order and, within a code, symbols 0 to 479. A 32-bit beat
carries the symbols of stream 1 of that TTI as in the table below.

=========== ============== ==================== ==================
Modulation  Bits a symbol  Symbols in a beat    Words in a beat
=========== ============== ==================== ==================
QPSK        2              15                   5
16QAM       4              6                    2
64QAM       6              3                    1
=========== ============== ==================== ==================

Symbol k of a beat takes bits ``re_data[Bk+B-1:Bk]``, with B the bits of
a symbol and b0 the lowest bit of the field. The unused high bits are
ignored. A beat never holds symbols of two codes. The stream-1 level of
each symbol is formed from its bits with sign(b) = +1 for b = 0 and -1 for
b = 1, as follows.

=========== ============================== ==============================
Modulation  I                              Q
=========== ============================== ==============================
QPSK        sign(b0)                       sign(b1)
16QAM       sign(b0) (b2 ? 3 : 1)          sign(b1) (b3 ? 3 : 1)
64QAM       sign(b0) mag(b2, b4)           sign(b1) mag(b3, b5)
=========== ============================== ==============================

The 64QAM magnitude is mag(0, 0) = 3, mag(0, 1) = 1, mag(1, 0) = 5 and
mag(1, 1) = 7, the first argument being the higher-order bit.

``re_valid`` must not wait for ``re_ready``. Once ``re_valid`` is high, it
and ``re_data``, ``re_first`` and ``re_tti`` stay unchanged until the beat
is transferred, except across a core reset. The canceller reads
``re_first`` and ``re_tti`` of the offered beat before it takes it, so a
decoder that waited for ``re_ready`` would stall the link. ``re_ready``
rises at the edge after the one that first samples the offered beat, so an
idle canceller takes it at the second edge after that sample.

Word k (from 0) of a beat that is taken at edge t0 is handed over on the
``so_`` link at edge t0 + 3 + k while ``so_ready`` is high. ``re_ready``
is cleared at every transfer. Within a TTI it is set again when the
canceller will take the held beat's last word in the next cycle. A beat
that carries ``re_first`` is taken only once no beat is held and the first
words of the TTI that it names are queued, or at once when no buffer set
holds that TTI and the TTI is not waiting for its first write. The link
then takes the cycles per beat given below.

=================================================== ==================
Beat                                                Cycles of the link
=================================================== ==================
QPSK within a TTI                                   5 or 6
16QAM or 64QAM within a TTI                         3
first beat of a TTI, the TTI fetched ahead          2 more
first beat of a TTI after a skipped TTI             at most 8 more
beat dropped and counted                            3
beat offered to an idle canceller                   taken at the
                                                    second edge after
                                                    its first sample
beat offered while a TTI's last terms are formed    held to the pause's
                                                    end (see below)
=================================================== ==================

After a skipped TTI the probe of the first beat restarts the fetch, which
takes one edge, and five of the new set's words are then read at one a
cycle (*Cumin-MRX specification*, section 3.4). ``re_ready`` thus rises
six cycles later than for a TTI fetched ahead, at most 2 + 1 + 5 = 8
cycles more than a beat within a TTI.

The workload run
measures the largest number of cycles from a beat's transfer to the
transfer of its last word with ``so_ready`` high (``FIGURE
cancel_latency_cycles``), which must be at most 7.

``re_tti`` is read on the beat that carries ``re_first`` and names the
TTI, by its ``ds_tti`` number, whose bits follow up to the next
``re_first``. It is ignored on the other beats.

The cancel terms of a TTI's last slot are formed after its last symbol
has been combined. ``re_ready`` is therefore held low from the start of
the combine of the TTI's last symbol until those terms are stored, once
per TTI. With ``so_ready`` high, a beat offered in that time is transferred
at most 250 cycles after the ``ds_`` transfer of the TTI's last beat. That
beat reaches the combiner 4 cycles after its transfer, or up to 11 behind
the drain of the symbol before when a single finger arrives at full rate,
the combine of 15 codes takes 42 cycles, the solve starts 1 cycle later
and its program takes 184 cycles whatever the data, the terms are stored
1 cycle after that, and a fetch that must restart has the offered beat's
words queued within 7 more cycles (11 + 42 + 1 + 184 + 1 + 7 = 246). The
bench reports the longest wait of an offered beat in this pause
(``FIGURE re_ready_pause_cycles``). The pause delays beats of an older
TTI, and also the TTI's own first beat when the decoder returns it within
about 200 cycles of the last stream-1 word. The bound holds for both.

A TTI that an early ``ds_tti_first`` cuts short before the end of its
slot 2 turns FULL at that ``ds_tti_first``, while the solve of its last
slot may still run. When the cut TTI has stream 2 on and holds a set,
``re_ready`` is also held low from the ``ds_`` transfer of that
``ds_tti_first`` beat until the terms of the cut TTI's last slot are
stored, so a first beat offered at once still takes the terms of every
slot that was solved. The hold is decided on the cut TTI's own settings
and set, and reaches ``re_ready`` through one register, so it is low from
the second cycle after the ``ds_`` transfer. A first beat of the cut TTI
transferred in the cycle of that ``ds_`` transfer or in the next one
selects the set before it turns FULL and is dropped with its TTI
(section 7.6). One transferred later is held and cancelled. A cut TTI
with stream 2 off or without a set returns no bits and is not held, so
the beats of an older TTI pass at once. The hold ends within the same
bound as above, counted from the ``ds_`` transfer of the cut TTI's last
beat, and also ends when a BIST run drops the set and at the core reset.
A first beat that names a cut TTI still waiting for its first write
(section 7.6) is held until that write, within the same bound.

The last re-encoded beat of TTI n must be transferred before the ``ds_``
transfer of the beat that ends symbol 0 of TTI n+2. Up to TTI n+2's first
stream-2 write, at most 210 cycles later, the outcome is free (section
7.6). That beat waits in the skid buffer until the combine of symbol 159
before it has ended, at most 13 cycles after its transfer when a single
finger arrives at full rate, the solve of that slot starts 1 cycle later
and its program takes 184 cycles, the weights are ready 1 cycle after
that, and the combine of symbol 0 makes its first stream-2 write 5 cycles
later (13 + 1 + 184 + 1 + 5 = 204). When TTI n+1 is cut short, the combine
of symbol 0 also waits for the program that forms slot 0's weights
(*Cumin-MRX specification*, section 4.5), and the window grows by up to
96 cycles.

4.4 AXI4-Lite slave
-------------------

The slave follows AXI4-Lite on clk_cfg with 8-bit byte addresses and
32-bit data, without the protection signals. It accepts the write address
and the write data independently and in either order, and it holds one
write and one read in flight. The handshakes proceed as follows.

- ``s_axi_awready`` and ``s_axi_wready`` are high while the slave has no
  write in hand. Each falls at its own handshake and rises again at the
  edge of the B handshake.
- The write is carried out at the rising edge after both halves are held,
  and ``s_axi_bvalid`` rises at that same edge.
- ``s_axi_arready`` is high while the slave has no read in hand. It falls
  at the AR handshake and rises again at the edge of the R handshake.
- The read data are sampled at the rising edge after the AR handshake, and
  ``s_axi_rvalid`` rises at that same edge.
- ``bvalid`` with ``bresp`` and ``rvalid`` with ``rdata`` and ``rresp``
  stay unchanged until their handshake.

With all valid and ready signals high, a write therefore takes three
clk_cfg cycles from its handshake to the next write handshake, and a read
likewise. A read returns the register as it was at the edge that raises
``rvalid``, and a write changes the register at the edge that raises
``bvalid``.

Responses are OKAY (0) or SLVERR (2), never EXOKAY or DECERR. The cases
are given in section 5.3.

4.5 System bus feedthrough
--------------------------

``bus_out_data`` and ``bus_out_ctrl`` take the values of ``bus_in_data``
and ``bus_in_ctrl`` at every rising edge of clk_bus. The rank has no
reset and no enable, so it follows its input one clk_bus edge later
whatever the state of ``rst_core_n`` and ``rst_cfg_n``. Its outputs are
unknown from power-up until the first clk_bus edge.

4.6 Memory BIST
---------------

``mbist_start`` is sampled on clk_core, and a change from 0 to 1 between
two samples starts a run. A rising level during a run is ignored.

A run takes the buffer from the datapath. ``ds_ready`` and ``re_ready``
fall and stay low, and the block waits until its write and read pipelines
are empty. It then runs March C- on all ten macros in parallel.
``mbist_busy`` is high from the start to the end of the run. At the end
``mbist_done`` rises, and ``mbist_fail`` is high if any macro read a
wrong value. Both hold until the next run starts, when they fall.

When the run ends, the TTI that was being received and every TTI held in
the buffer are dropped. A scheduled TTI counts as being received from its
``ds_tti_first`` to the next one, or until its set turns FULL by its
slot-2 terms. Each dropped TTI adds one to DROP_COUNT and sets the
``bist_drop`` flag, and a run that drops no TTI leaves the flag as it is.
A TTI whose set has turned FULL by its slot-2 terms (section 7.6) is held,
no longer being received, so it adds one. The despread input is then
accepted again, but its beats are discarded up to the next
``ds_slot_first``. From there up to
the next ``ds_tti_first`` the pilot beats train the channel estimate, as
after a core reset (section 8.1), and the data beats are discarded.
Re-encoded beats are accepted again and dropped up to the next
``re_first``. They belong to a TTI that DROP_COUNT already counts, so they
are not counted as overrun.

5. Registers
============

5.1 Register Map
----------------

The registers are 32 bits wide on clk_cfg at the byte addresses below.
Reserved bits read as 0 and ignore writes. The last column but one names
the reset that clears each register. Registers cleared by the core reset
show core counters.

======== ============== ======== =========== ==========================================
Address  Name           Access   Cleared by  Content
======== ============== ======== =========== ==========================================
0x00     ID             RO                   identification
0x04     NEXT_CODES     RW       rst_cfg_n   code set of the next TTI
0x08     NEXT_MODE      RW       rst_cfg_n   modulation and precoding of the next TTI
0x0C     COMMIT         RW       rst_cfg_n   commit of the NEXT_* set, pending flag
0x10     STATUS         RO, W1C  both        sticky flags and BIST status
0x14     TTI_TAKEN      RO       rst_core_n  the TTI that took the last set
0x18     MISSED_COUNT   RO       rst_core_n  TTIs with no set
0x1C     OVERRUN_COUNT  RO       rst_core_n  re-encoded beats dropped
0x20     TTI_NUMBER     RO       rst_core_n  current TTI number
0x24     DROP_COUNT     RO       rst_core_n  TTIs dropped by BIST
0x28     NEXT_AMPLITUDE RW       rst_cfg_n   slot-0 stream amplitudes of the next TTI
======== ============== ======== =========== ==========================================

Every other address is unmapped, unaligned addresses (bits 1:0 not 0)
included.

5.2 Fields
----------

The fields of each register are given in the table below. Each reset
value applies after the reset named in section 5.1. In STATUS the sticky
flags are cleared by ``rst_cfg_n`` and the BIST bits by ``rst_core_n``.

============== ======= ============== ======= ====== ==================================================
Register       Bits    Field          Access  Reset  Description
============== ======= ============== ======= ====== ==================================================
ID             31:16   tag            RO      0x4D52 fixed
ID             15:8    version        RO      0x02   fixed
ID             7:0     fingers        RO      param  NUM_FINGERS, 0x08 by default
NEXT_CODES     14:0    codes          RW      0      bit c-1 set: code c is used
NEXT_MODE      1:0     mod1           RW      0      stream-1 modulation: 0 QPSK, 1 16QAM, 2 64QAM
NEXT_MODE      5:4     mod2           RW      0      stream-2 modulation, coded as mod1
NEXT_MODE      8       s2_enable      RW      0      stream 2 on
NEXT_MODE      13:12   pci            RW      0      precoding index 0 to 3
COMMIT         0       commit         RW      0      write 1: commit the NEXT_* set; read: pending
STATUS         0       missed         W1C     0      a TTI had no set (sticky)
STATUS         1       overrun        W1C     0      a re-encoded beat was dropped as overrun (sticky)
STATUS         2       bist_busy      RO      0      ``mbist_busy``
STATUS         3       bist_done      RO      0      ``mbist_done``
STATUS         4       bist_fail      RO      0      ``mbist_fail``
STATUS         5       bist_drop      W1C     0      a BIST run dropped TTIs (sticky)
TTI_TAKEN      15:0    tti            RO      0      tti_count of the TTI that took the last set
TTI_TAKEN      16      valid          RO      0      a TTI has taken a set since the core reset
MISSED_COUNT   15:0    count          RO      0      TTIs with no set, saturating at 0xFFFF
OVERRUN_COUNT  15:0    count          RO      0      re-encoded beats dropped as overrun, saturating
TTI_NUMBER     15:0    tti            RO      0      tti_count of the TTI being received
DROP_COUNT     15:0    count          RO      0      TTIs dropped by BIST, saturating
NEXT_AMPLITUDE 15:0    amp1           RW      0      stream-1 alpha squared of slot 0, unit 2^-16
NEXT_AMPLITUDE 31:16   amp2           RW      0      stream-2 alpha squared of slot 0, unit 2^-16
============== ======= ============== ======= ====== ==================================================

A modulation field written as 3 reads back as 3 and is treated as 64QAM.
NEXT_AMPLITUDE gives the data-to-pilot power of each stream for the
weights of the TTI's first slot, which no earlier slot of the TTI can
measure. A field of 0 leaves the amplitude measured in the slot before,
and the value is held to 2^-14 at least.
The sticky flags lie in the clk_cfg domain, so ``rst_cfg_n`` clears them
and a core reset leaves them as they are. The BIST bits show the ports of
section 4.6. TTI_NUMBER reads 0 after a core reset until the first
``ds_tti_first``, and then the number of the TTI being received, which is
0 for the first TTI.

5.3 Responses
-------------

Each write is either carried out in full or ignored in full, with the
response below. Only the bytes whose ``s_axi_wstrb`` bit is set are
written, and a W1C or commit bit takes effect only when strobe 0 is set.

================================================== ====== =====================================
Write                                              BRESP  Effect
================================================== ====== =====================================
NEXT_CODES, NEXT_MODE, NEXT_AMPLITUDE, pending = 0 OKAY   strobed bytes written
NEXT_CODES, NEXT_MODE, NEXT_AMPLITUDE, pending = 1 SLVERR none, whatever the strobes
COMMIT, bit 0 = 1, pending = 0                     OKAY   pending set to 1
COMMIT, bit 0 = 1, pending = 1                     OKAY   none
COMMIT, bit 0 = 0                                  OKAY   none
STATUS                                             OKAY   flags cleared where the data bit is 1
ID, TTI_TAKEN and the counters                     OKAY   none
unmapped address                                   SLVERR none
================================================== ====== =====================================

A read of a mapped address returns OKAY. A read of an unmapped address
returns SLVERR with data 0.

6. Per-TTI Settings
===================

Software writes the next TTI's settings in NEXT_CODES, NEXT_MODE and
NEXT_AMPLITUDE and commits them by writing 1 to COMMIT bit 0. ``pending``
then reads 1, and the three registers are locked until it clears. A commit belongs to
exactly one TTI.

The core copies the pending set at the copy point of each TTI, which is
the start of its last symbol period (the first beat with i = 479 leaving
the input buffer). After a core reset or a BIST run the block trains on
whole slots before the next ``ds_tti_first`` (section 8.1), and every
such slot's last symbol period has a copy point too. Only when no copy
point has passed since the reset or the run is the copy point that TTI's
own ``ds_tti_first`` beat. The copied set applies to the next TTI. At every ``ds_tti_first`` the pending flag is cleared, whether the
set was used or not, and the TTI's settings become current as follows:

- If pending was 1 at the copy point, the TTI is scheduled with the copied
  settings, and TTI_TAKEN becomes its tti_count with the valid bit set.
- If pending was 0 at the copy point, the TTI has no set. Its beats are
  taken in and discarded, nothing is buffered or sent for it, the missed
  flag is set and MISSED_COUNT increases by one at its ``ds_tti_first``.

Seen from the ports, the copy point lies between the ``ds_`` transfer of
the first beat with i = 479 and the transfer of the second beat after it.
A commit whose ``bvalid`` rises before the first of these transfers is in
time, one whose ``bvalid`` rises after the second is late, and the outcome
is free in between. For the first TTI after a core reset the same window
starts at the ``ds_tti_first`` beat in that case. The pending flag reads 0 within four
clk_cfg cycles after the ``ds_tti_first`` beat leaves the input buffer.

Each buffer set keeps its own copy of the TTI's number, code set, stream-1
modulation, stream-2 switch and cancel terms, written with the TTI. Later
commits therefore never change the cancellation of a TTI that is already
buffered.

7. Concurrent Requests
======================

This section gives the outcome wherever two requests meet on one address
or resource, or states that the order is free.

7.1 AXI Read and Write of One Register
--------------------------------------

When the AR handshake falls in the same cycle as the later of the AW and W
handshakes of a write to the same register, the read returns the value
before the write. Both are carried out at the next rising edge. A read
whose AR handshake is one cycle later or more returns the new value. A
read and a write of different registers are independent.

7.2 Settings Write While a Commit Is Pending
--------------------------------------------

A write to NEXT_CODES or NEXT_MODE while pending is 1 is ignored and
answered with SLVERR. The flag is judged as it stands before the edge at
which the write is carried out, so a write carried out at the edge that
also clears pending is still refused. A commit while pending is 1 has no
effect and is answered with OKAY.

7.3 Commit Against the Clearing of Pending
------------------------------------------

When a commit is carried out at the clk_cfg edge at which the core's
clearing pulse is seen, the clearing wins and pending stays 0. That
commit came after the copy point, so it is lost in the same way as a late
commit.

7.4 Commit in the Last Symbol Period and a TTI With No Commit
-------------------------------------------------------------

A commit that is late for the copy point of TTI n (section 6) misses TTI
n+1. If pending was already 1 at the copy point, the late commit has no
effect and TTI n+1 takes the earlier set. If pending was 0, TTI n+1 has no
set, and the late commit sets pending until the ``ds_tti_first`` of TTI
n+1 clears it. The late set is then lost, and software must commit again
for TTI n+2. A TTI for which no commit was made is handled as a TTI with
no set in section 6.

7.5 Stream-1 and Stream-2 Words
-------------------------------

Stream-1 and stream-2 words share the ``so_`` link. The egress always
gives a stream-2 word that the canceller has produced the next output
slot. Between two re-encoded beats it passes one waiting stream-1 word,
and ``re_ready`` stays low for that slot. While ``so_ready`` is low both
streams wait, and each stream keeps its own order. Waiting stream-1 words
of one group leave in ascending code order.

7.6 Re-encoded Bits for a TTI Whose Set Is Being Overwritten
------------------------------------------------------------

Each buffer set moves through four states:

- EMPTY to WRITING at the first stream-2 write of a TTI, or straight to
  FULL when that write comes after the next ``ds_tti_first``;
- WRITING to FULL when the cancel terms of the TTI's slot 2 are stored or
  at the next ``ds_tti_first``, whichever comes first;
- FULL to READING when the canceller selects the set at ``re_first``;
- READING to EMPTY when the last word of the TTI has been sent.

At ``re_first`` the canceller takes the FULL set whose TTI number equals
``re_tti``, judged in the cycle before ``re_ready`` rises for the beat
(section 4.3). When both sets are FULL with that number, which happens
only when two buffered TTIs were given the same ``ds_tti``, it takes the
older one. A set that turns FULL only after that cycle is not taken,
and the beats are dropped as for a TTI that no set holds. A TTI with
stream 2 off, or with no set, writes no words and never takes a set, so
the older TTI in the set of its parity stays readable. The decoder sends
re-encoded bits only for TTIs with stream 2 on.

A TTI cut short by an early ``ds_tti_first`` turns FULL at that
``ds_tti_first``, and the hold of section 4.3 keeps its first beat
waiting from the second cycle after the ``ds_`` transfer. Its first beat
is therefore dropped with the whole TTI only when it is transferred in
the cycle of that ``ds_`` transfer or in the next one. The pause
testbench sweeps the offer over this boundary for cuts at the end of
slot 0, inside slot 1 and inside slot 2 (``race_first`` and
``race_slot2``), and reports the latest transfer that was dropped
(``FIGURE race_first_window_cycles``), which must be at most 1.

The first stream-2 write of a TTI belongs to its symbol 0, whose combine
lags the ingress by several cycles, and longer while the solve of the slot
before runs. A TTI cut right after its first symbol can therefore be
followed by the next ``ds_tti_first`` before it writes. It takes its set at
that write, and the set turns FULL at once.

With continuous traffic the next ``ds_tti_first`` comes first. A TTI
received in full and followed by a pause in the despread stream (the end
of a reception, a downlink reception gap) turns FULL when its slot-2 terms
are stored, so its bits are cancelled during the pause. A pause inside a
TTI is legal, so only the terms of slot 2 can mark a TTI's end. A TTI that
ends before slot 2 and is followed by a pause therefore turns FULL only at
the next ``ds_tti_first``, and its beats offered before then are dropped
and counted as overrun. The beats from one ``re_first`` to the next are
handled as follows.

=========================================================== ==================================== =============
Case                                                        Outcome                              Counted
=========================================================== ==================================== =============
the set of TTI re_tti is FULL                               words cancelled and sent             no
no FULL set holds TTI re_tti                                beats accepted and dropped           overrun
set taken by TTI n+2 while TTI n is FULL or READING         remaining beats of TTI n dropped     overrun
beats after the last word of the TTI, before a re_first     beats accepted and dropped           overrun
=========================================================== ==================================== =============

A late ``re_first`` of TTI n after TTI n+2 has taken its set, and the bits
of a TTI that was never buffered, therefore match no set and are dropped,
while a TTI whose bits the decoder leaves out costs no other TTI its
cancellation. When TTI n+2 takes the set of TTI n at its first stream-2
write, TTI n is overrun. Words
already sent stay valid. A beat in progress at that point may have sent
some of its words. Its remaining words are not sent, and the beat counts
once. Every later beat of TTI n is accepted, dropped and counted. Each
counted beat adds one to OVERRUN_COUNT and sets the overrun flag.

7.7 BIST Started in Mid-Traffic
-------------------------------

A BIST run may start at any point of the ``ds_`` and ``re_`` streams.
Beats already transferred are completed or dropped with their TTI, and no
beat is transferred while ``ds_ready`` and ``re_ready`` are low. The
outcome after the run is given in section 4.6. A rising ``mbist_start``
during a run is ignored.

7.8 Sticky Flag Set and Cleared in One Cycle
--------------------------------------------

When a core event and a W1C write of the same flag meet at one clk_cfg
edge, the flag stays set, so no event is lost. The event pulses last two
clk_core cycles, and exactly one clk_cfg edge sees each of them.

8. Reset Behaviour
==================

8.1 Core Reset Alone
--------------------

``rst_core_n`` is sampled by a two-stage synchronizer on clk_core, which
takes both its assertion and its release to a clock edge. Every core
register therefore changes only at clk_core edges, also when the port
falls between them, and the registers that the clk_cfg domain reads never
change inside its setup window. From the second rising edge of clk_core
at which ``rst_core_n`` is sampled low, until the release, ``ds_ready``,
``re_ready`` and ``so_valid`` are 0, so no link transfers anything. The
clocks must run while a reset is asserted. A beat
or word in flight is lost, and the TTIs in the buffer are forgotten. The
SRAM contents are not reset, but the states of the buffer sets are.

The core reset clears the counters behind TTI_TAKEN, MISSED_COUNT,
OVERRUN_COUNT, TTI_NUMBER and DROP_COUNT, the BIST outputs and
``tti_count`` (to 0xFFFF). The register side keeps running. NEXT_CODES,
NEXT_MODE, the pending flag and the sticky flags keep their values, and
AXI accesses proceed, with the core values reading 0.

After the release, ``ds_ready`` rises no later than the third rising edge
of clk_core, and ``re_ready`` no later than the fourth for a beat offered
from the release on, and a beat offered earlier waits. Beats
are discarded up to the next ``ds_slot_first``. From that beat up to the
next ``ds_tti_first`` the block trains: the pilot beats feed the channel
estimator and the precoder as in a TTI with no set, the data beats are
discarded, and each slot is taken as the last slot of a TTI, with a copy
point at the start of its last symbol period. The first TTI then takes the
set copied at the last copy point, and slot 0 has the estimate of the slot
before it. If the first ``ds_tti_first`` comes before any copy point, that
beat is the copy point, and slot 0 of that TTI has no estimate (its soft
symbols are 0). Either way a commit made before or during the reset is
taken by the first TTI. Training is not counted as a TTI.
Re-encoded beats offered before the first ``re_first`` are dropped and
counted as overrun.

8.2 Register Reset Alone
------------------------

``rst_cfg_n`` is sampled by a two-stage synchronizer on clk_cfg, which
takes both its assertion and its release to a clock edge. From the second
rising edge of clk_cfg at which it is sampled low, until the release,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
and ``s_axi_rvalid`` are 0. A write or read in flight is abandoned with no
response.

Every register of the clk_cfg domain takes the reset at that edge, never
between edges, so the core never samples a settings register or the
pending flag while it changes, and a set is cleared whole or not at all.
That edge clears NEXT_CODES, NEXT_MODE, NEXT_AMPLITUDE, the pending flag
and the sticky flags. Core events that arrive during the
reset set no flag, while the core counters record them.

The core keeps running with the settings it has copied. A copy point that
falls during the reset, or before the next commit, finds pending at 0, so
the next TTI has no set.

After the release, the ready outputs rise no later than the third rising
edge of clk_cfg, and a request offered earlier waits. The first access is
then handled as any other.

8.3 Bus Feedthrough
-------------------

Neither reset reaches the feedthrough rank. ``bus_out_`` follows
``bus_in_`` one clk_bus edge later while either reset is asserted and
released, so a reset never drops a bus transfer.
