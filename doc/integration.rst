.. ---------------------------------------------------------------------------
.. integration.rst  what the chip needs to place, feed and time the block
.. ---------------------------------------------------------------------------

=============================
Cumin-MRX integration notes
=============================

1. Block
========

``cumin_mrx`` is a hard block with one instance in the chip. It routes on
Metal1 to Metal5, takes TopMetal1 for its supply pins and leaves TopMetal2
to the chip. Its function, floorplan and targets are given in *Cumin-MRX
specification*, and its ports, registers and links in *Cumin-MRX
interface*. These notes give what the chip must provide and observe.

Figures taken from a layout name their run. Run 033 is the final layout
of release 1.6, built from a clean checkout of commit 1f497be by ``make
signoff``. It laid the block out anew from the RTL of record, which
holds release 1.6's function, on the floorplan, outline, macro
placement, power grid, clock trunks and spare-cell groups of release
1.5, and it placed every signal pin where release 1.2 has it. Run 030
was the final layout of release 1.5, built in the same way from commit
541ef73. Run 028 was the final layout of release 1.4, a metal-only ECO
on release 1.3's database that took 17 spare cells into use, and run 027
that of release 1.3. Run 024 was the final layout of release 1.2, the
functional ECO of release 1.1's routed database. Run 022 was the final
layout of release 1.1 and run 017 that of release 1.0. Sections 1.2 to
1.5 list what the chip sees change. The figures of these notes were
taken from run 033, except where a paragraph or a table names another
run.

1.1 Outline
-----------

The outline of the abstract is given below.

===========================  ================================================
Item                         Value
===========================  ================================================
Size (LEF ``SIZE``)          2,672.64 x 1,576.26 um, origin at the lower left
Class                        ``BLOCK``, no symmetry given
Core                         (5.28, 3.78) to (2,667.36, 1,572.48) um
Placement grid               origin on a multiple of 0.42 um in y
Orientation                  R0, for which the pin table of section 3 holds
===========================  ================================================

The y grid keeps the block's Metal5 tracks on the chip's, so that the
reserved tracks of section 5 can carry chip nets. The die height is a
multiple of 0.42 um too, so a mirrored copy also stays on that grid, but
the pin edges then change.

1.2 Changes in release 1.6
--------------------------

Release 1.6 keeps the ports, pins, outline, floorplan, macro placement,
power grid, clock trunks and spare-cell groups of release 1.5. Its RTL
mends two functional faults of release 1.5 (*Cumin-MRX release notes*,
section 1), and the block is laid out anew from it. In the new layout
the 70 falling-edge SRAM pin registers on the core reset have a reset
branch of their own, two clock gates are placed amid their registers,
and the timing ECO forms the clock padding once more on the extracted
wires. The chip sees the function change as follows.

* Slot 0 of a TTI that follows a cut slot is combined with the new TTI's
  precoding index and settings. The matched filter reads the effective
  channel G turned to the new index, and a program of 94 cycles on the
  solver turns the Gram sums and forms slot 0's weights and buffer scale
  from the new TTI's settings. It replaces the 19-cycle program of
  release 1.5, which formed the buffer scale alone, and the combine of
  slot 0's first symbol waits for it (*Cumin-MRX specification*,
  sections 3.2, 4.4 and 4.5).
* Symbols of a single beat may be offered back to back. The combiner
  raises ``symbol_busy`` as a ``ds_symbol_last`` beat arrives, so the
  next such beat waits in the skid buffer until the combine of the
  symbol before it has ended (*Cumin-MRX interface*, section 4.1, and
  *Cumin-MRX specification*, section 4.4). Release 1.5 could combine the
  second of two such symbols wrongly.

The effect on integration is listed below.

====================  ==========================================================
Item                  Change from release 1.5
====================  ==========================================================
Ports                 none
Signal pins           unchanged, every pin at release 1.2's edge, layer,
                      shape and place (section 3.1)
Clock, supply pins    unchanged (sections 3.1 and 3.2)
LEF abstract          the same outline, pins and obstructions, with antenna
                      data of the new layout
Function              the two changes listed above
Netlists              new, from a new synthesis of the RTL of record (74,933
                      cells) and a new layout (92,290 placed cells, 2,016 of
                      them spares)
Scan                  each chain holds 1,531 or 1,532 flip-flops, spares
                      among them, so a pattern needs 1,532 shift cycles
                      (section 9.1)
Timing models, SPEF   rebuilt from run 033, with new clock insertion delays
                      (section 6.2) and port figures (section 7.1)
GDS                   new base layers and metal
Spare cells           all 2,016 free, the ``used`` column of
                      ``cumin_mrx_spares.csv`` empty (section 12)
``ds_`` link          after a ``ds_tti_first`` that cuts a slot short,
                      ``ds_ready`` can be held low while the 94-cycle
                      program forms slot 0's weights and buffer scale, where
                      release 1.5 ran a 19-cycle program; symbols of a single
                      beat may come back to back, and a ``ds_symbol_last``
                      beat waits in the skid buffer until the combine of the
                      symbol before it has ended
``re_`` link          the window in which the outcome of a late re-encoded
                      beat is free grows by up to 96 cycles after a cut
                      (section 11)
BIST                  ``mbist_busy`` can stay high up to 95 cycles longer
                      when that program follows a pending solve, where
                      release 1.5 had 20 (section 9.2)
====================  ==========================================================

1.3 Changes in release 1.5
--------------------------

Release 1.5 keeps the ports, pins, outline, floorplan, macro placement,
power grid, clock trunks and spare-cell groups of release 1.4. Its RTL
mends ten functional faults of release 1.4 (*Cumin-MRX release notes*,
section 2), and the block is laid out anew from it. The chip sees the
function change as follows.

* The canceller maps the magnitude bits of a 64QAM symbol by the Gray
  map, mag(1, 0) = 5 and mag(1, 1) = 7 (*Cumin-MRX interface*, section
  4.3).
* The cancel terms of a TTI's slot 2 reach the buffer set of that TTI,
  also when a later TTI of the same parity has started without taking
  the set. A TTI whose first stream-2 write comes after the next
  ``ds_tti_first`` claims its set at that write, and the set turns FULL
  at once. A claim removes only the claimed set's words from the
  canceller's read queue, so the reads of the other set go on
  (*Cumin-MRX interface*, sections 4.3 and 7.6).
* ``bist_drop`` in ``STATUS`` is set only when a BIST run drops a TTI
  (*Cumin-MRX interface*, section 4.6).
* The soft symbols follow the mended arithmetic of *Cumin-MRX
  specification*, sections 4.4 and 4.5. A ``ds_tti_first`` discards the
  partial sums of the symbol that it cuts short and the sums of a slot
  that it cuts short. The single-stream weights stay finite at sigma2 = 0,
  the level normalizations are exactly 1/sqrt(10) and 1/sqrt(42), and
  slot 0's buffer scale is taken from the new TTI's own stream-2 level,
  also after a cut.

The effect on integration is listed below.

====================  ==========================================================
Item                  Change from release 1.4
====================  ==========================================================
Ports                 none
Signal pins           unchanged, every pin at release 1.2's edge, layer,
                      shape and place (section 3.1)
Clock, supply pins    unchanged (sections 3.1 and 3.2)
LEF abstract          the same outline, pins and obstructions, with antenna
                      data of the new layout
Function              the four changes listed above
Netlists              new, from a new synthesis of the RTL of record (72,841
                      cells) and a new layout (89,520 placed cells, 2,016 of
                      them spares)
Scan                  each chain holds 1,525 or 1,526 flip-flops, spares
                      among them, so a pattern needs 1,526 shift cycles
Timing models, SPEF   rebuilt from run 030, with new clock insertion delays
                      and port figures (section 7.1)
GDS                   new base layers and metal
Spare cells           all 2,016 free, the ``used`` column of
                      ``cumin_mrx_spares.csv`` empty
``re_`` link          a ``re_first`` beat that names a TTI still waiting for
                      its first stream-2 write is held until that write
                      (section 11)
``ds_`` link          after a ``ds_tti_first`` that cuts a slot short,
                      ``ds_ready`` can be held low briefly while the
                      19-cycle program forms slot 0's buffer scale
BIST                  ``mbist_busy`` can stay high up to 20 cycles longer
                      when that program follows a pending solve
====================  ==========================================================

1.4 Changes in release 1.4
--------------------------

Release 1.4 keeps the ports, pins, outline, cells and base layers of
release 1.3. It changes the hold of ``re_ready`` for a TTI that an early
``ds_tti_first`` cuts short (*Cumin-MRX interface*, sections 4.3 and
7.6), in Metal1 to Metal5 and Via1 to Via4 alone. Its effect on
integration is listed below.

====================  ==========================================================
Item                  Change from release 1.3
====================  ==========================================================
Ports, pins           none
Cells, base layers    none: no cell added, removed, moved or resized; the GDS
                      layers below Metal1 are equal to release 1.3's
Masks                 Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
                      Metal5 are new; Metal1 gets Via1
                      enclosures inside the cells' own pins, so its merged
                      shapes are unchanged; TopVia1 and TopMetal1 are
                      unchanged
Netlists              17 spare cells rewired (16 gates and one flip-flop),
                      16 new nets
Timing models, SPEF   rebuilt from run 028
Spare list            ``cumin_mrx_spares.csv`` marks the 17 spares in use
Link behaviour        ``re_ready`` is held for a cut TTI from the ``ds_``
                      transfer of the cutting ``ds_tti_first`` beat, and only
                      when the cut TTI has stream 2 on and a set (section 11)
====================  ==========================================================

1.5 Changes in release 1.3
--------------------------

Release 1.3 keeps the function, the ports and the pins of release 1.2.
Its layout is new and holds 111 groups of spare cells (section 12) and
twelve copies of nine clock gates ahead of the clock trunks. Its effect
on integration is listed below. The changes of release 1.2 are given in
*Cumin-MRX release notes*, section 5.

====================  ==========================================================
Item                  Change from release 1.2
====================  ==========================================================
Ports                 none
Signal pins           unchanged, every pin at release 1.2's edge, layer,
                      shape and place (section 3.1)
Clock, supply pins    unchanged
LEF abstract          the same outline, pins and obstructions, with antenna
                      data of the new layout
Netlists              new, from a new synthesis of the RTL of record (70,885
                      cells) and a new layout (86,515 placed cells, 2,016 of
                      them spares)
Scan                  each chain holds 1,518 or 1,519 flip-flops, spares
                      among them, so a pattern needs 1,519 shift cycles
Timing models, SPEF   rebuilt from run 027, with new clock insertion delays
GDS                   new base layers and metal
Spare list            ``cumin_mrx_spares.csv`` added to the views (section 2)
Link behaviour        as in release 1.2
====================  ==========================================================

2. Views
========

``make views`` builds the hand-off set from the routed database into
``views/`` beside the layout's results. It is also the last step of
``make signoff``. The files are listed below.

===================================  ===========================================================
File                                 Content
===================================  ===========================================================
``cumin_mrx.odb``                    routed database
``cumin_mrx.def``                    routed block
``cumin_mrx.gds``                    full layout, SRAMs merged in
``cumin_mrx.lef``                    abstract with pins, antenna data and obstructions
``cumin_mrx.v``                      netlist for simulation and timing, without fill and antenna
                                     cells
``cumin_mrx_physical.v``             netlist with every cell and its supply pins, for LVS
``cumin_mrx_func.sdc``               constraints of the functional mode
``cumin_mrx_shift.sdc``              constraints of scan shift and capture
``cumin_mrx_CORNER.spef``            parasitics, one file a corner
``cumin_mrx_CORNER.lib``             timing model of the functional mode, one file a corner
``cumin_mrx_rule_trunk.txt``         clock trunk length by layer
``cumin_mrx_rule_padding.txt``       pin-dense cells without their padding
``cumin_mrx_rule_reserved.txt``      block shapes on the reserved Metal5 tracks
``cumin_mrx_spares.csv``             one row for each spare instance with its name, master, kind,
                                     group, region, x and y in um, for a flip-flop its clock and
                                     chain, and for a spare in use its role
``manifest.txt``                     sha256 sum of every file, source of each SPEF, check verdicts
===================================  ===========================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SPEF files are sign-off's extraction of the same DEF, found by its digest
in the sign-off run's report, and the flow's own extraction where no
sign-off run has judged the DEF. In that case the port check of section 10
fails, because it compares against sign-off.

The spare list is written by the spare report of section 12 from the
final DEF and the chain report, and only when that report passes.

The target checks the views before it writes the manifest. Each check
must first fail on a deliberately bad input, as listed below.

============================  =============================================  ==========================================
Check                         Passes when                                    Bad input that must fail
============================  =============================================  ==========================================
Abstract                      every port has one pin of its direction, with  the router's own abstract, which obstructs
                              the database's shape, Metal1 to Metal4 and     the reserved tracks
                              Metal5 outside the tracks obstructed
Pin placement                 each port group on its edge, layer and place   seven pins moved off their edge, layer or
                              of section 3, with its pin count               place, one dropped
Netlists                      no fill, decap or antenna cell in the netlist  the physical netlist
                              for simulation
Corner order                  each clock-to-output arc fastest at fast and   the slow and fast models swapped
                              slowest at slow
Port timing                   section 10.3                                   the fast model against the slow block
Rule reports                  the three reports pass                         cases of ``make rules-bad`` and the bad grid
                                                                             of ``make check-bad``
Spare report                  every spare is connected by the rule of its    ``make spare-report-bad``, a copy of the
                              kind (section 12), and every site lies within  DEF with one spare flip-flop's scan
                              150 um of a complete group                     enable tied and one spare gate's output
                                                                             loaded
============================  =============================================  ==========================================

In run 033 ``make views`` wrote every file of the first table, and every
check of the second table passed, with its bad input failing in the same
run. The manifest names sign-off's extraction of run 033 as the source
of each SPEF file and records five check verdicts, all PASS. They are
the abstract check, which includes the pin placement, the corner order
check and the port check at each of the three corners. The netlist
check, the rule reports and the spare report hold no verdict line in the
manifest, because the target stops before the manifest when one of them
fails.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a single rectangle at the die edge. The groups lie
as given below, for run 033. Spans are the pin centres along the edge,
measured from the die origin.

=====  ===============================================  =====  =======  ==============  ===========  ==========================
Edge   Ports                                            Pins   Layer    Pin size (um)   Min. pitch   Span (um)
=====  ===============================================  =====  =======  ==============  ===========  ==========================
West   ``ds_``                                          62     Metal3   0.72 x 0.20     0.84 um      y = 913.50 to 1,104.18
West   ``bus_in_data``, ``bus_in_ctrl``                 144    Metal3   0.72 x 0.20     0.84 um      y = 1,144.50 to 1,520.82
East   ``so_``, ``re_``                                 114    Metal3   0.72 x 0.20     0.84 um      y = 23.94 to 1,104.18
East   ``bus_out_data``, ``bus_out_ctrl``               144    Metal3   0.72 x 0.20     0.84 um      y = 1,144.50 to 1,520.82
North  ``clk_cfg``, ``clk_core``, ``clk_bus``           3      Metal4   0.40 x 2.00     20.16 um     x = 1,316.16 to 1,356.48
North  ``rst_``, ``s_axi_``, ``mbist_``, ``scan_``      122    Metal2   0.20 x 0.72     0.96 um      x = 736.80 to 1,935.84
=====  ===============================================  =====  =======  ==============  ===========  ==========================

Every signal pin is placed from a table of release 1.2's places, and the
flow stops if a pin lies off its place (*Cumin-MRX specification*,
section 8.2). Release 1.2 kept the pins of release 1.1, so the pins have
not moved since release 1.1 and the chip's wiring to the block can stay
as it is. In run 033 each of the 589 signal pins of the final DEF has
the layer, shape and centre that the table gives it, and the abstract
and pin checks of section 2 passed.

The north band starts at y = 1,124.48 um, so the side groups of the
datapath lie below it and the bus pins level with it. clk_core sits at
mid-width (x = 1,336.32 um), with clk_cfg 20.16 um west and clk_bus
20.16 um east of it. The south edge has no pins.

Each pin of the abstract carries the antenna data of its net inside the
block (gate area for inputs, diffusion area for outputs). The chip's
router must take them into account on nets that it routes to the pins.
``re_data[31:30]`` reach no register and may be tied.

3.2 Supply pins
---------------

The supply pins are the block's vertical TopMetal1 straps, which run the
full height of the die. They are listed below for run 033, unchanged
since run 017. Their places follow from the outline and the grid
settings alone.

======  ======  =========  ==========  ==========  ================
Net     Straps  Layer      Width       Pitch       First strap at
======  ======  =========  ==========  ==========  ================
VDD     36      TopMetal1  2.2 um      75.6 um     x = 17.78 um
VSS     35      TopMetal1  2.2 um      75.6 um     x = 55.58 um
======  ======  =========  ==========  ==========  ================

4. Supply
=========

4.1 Feed
--------

The chip feeds the straps through TopVia2 where its own horizontal
TopMetal2 straps cross them. **The chip's TopMetal2 straps of each net
must cross the block at a pitch of at most 400 um, with at least four
TopVia2 cuts at every crossing.** A TopMetal2 strap at least 8 um wide
gives four cuts over a 2.2 um pin.

4.2 Sharing the drop
--------------------

The static drop limit is 3% on each rail, which is 36 mV at 1.20 V. The
drops of the block and of the chip add, so the limit is shared between the
two levels as given below.

=================================================  ==========  ========
Part                                               Share       Drop
=================================================  ==========  ========
Block, from its TopMetal1 pins to the cells        2.00 %      24 mV
Run along the block's pins and the TopVia2 arrays  0.25 %      3 mV
Chip grid, from the supply to the crossings        0.75 %      9 mV
Total                                              3.00 %      36 mV
=================================================  ==========  ========

Sign-off holds the block to its share of 2.00% on each rail. The
block's own drop is 0.233% (2.80 mV) on the worst rail, VDD, in run 033
(0.227% in run 030, 0.24% in run 027, 0.26% in runs 017 and 022), with
one ideal feed at every crossing of the pitch above: the VDD straps at
200 um plus multiples of 400 um above the south edge and the VSS straps
at 400 um plus multiples of 400 um.

4.3 Crossing pitch
------------------

The run along the pins depends on the pitch p of the chip's straps of
each net. A pin carries the current of a 75.6 um wide strip of the block,
i = 75.6 J per um of length at the current density J, and has a
resistance of r = 0.021 / 2.2 = 0.0095 ohm per um. The worst segment is an
end of the pin beyond its last crossing, of length up to p and fed from
one side, where the drop is i r p^2 / 2. Each crossing also carries i p
through its TopVia2 array of n cuts of 2.2 ohm each.

The derivation takes 100 mW, about 2.7 times the 37.7 mW of the workload
in run 033 (37.0 mW in run 030, 36.8 mW in run 027, 34.2 mW in run 022,
51.1 mW in run 017).
At 1.20 V over the block's 4.21 mm2 that is J = 19.8 mA/mm2, so
i = 1.5 uA per um. The drops at three pitches, with four cuts per
crossing, are given below.

=========  ============  ============  ============  ============
Pitch p    End segment   Crossing      Sum           Share
=========  ============  ============  ============  ============
300 um     0.64 mV       0.25 mV       0.89 mV       0.07 %
400 um     1.14 mV       0.33 mV       1.47 mV       0.12 %
500 um     1.78 mV       0.41 mV       2.19 mV       0.18 %
=========  ============  ============  ============  ============

At 400 um the run stays within its 0.25% up to about 200 mW.

5. Routing over the block
=========================

5.1 Reserved Metal5 tracks
--------------------------

One Metal5 track in five is left empty across the whole block for chip
nets, at y = 2.10k um in the block's coordinates. Run 033 has 751 such
tracks, from y = 0 to 1,575.00 um. In the abstract each is a gap of
0.20 um in the Metal5 obstruction, as wide as a Metal5 wire of the least
width, and no obstruction covers any part of a track (0.0000 um2 in run
033). The block's own Metal5 wires keep the spacing that a chip wire on
the track needs, and its rule report shows no block shape on a track.
Chip nets may cross the block east to west on these tracks.

5.2 Keep-outs
-------------

The layers over the block are used as given below.

==========  =============================================  ====================================
Layer       Abstract                                       Chip use over the block
==========  =============================================  ====================================
Metal1-4    obstructed over the whole outline              none
Metal5      obstructed except the reserved tracks          wires on the reserved tracks only
TopMetal1   supply pins, obstructed between them           none
TopMetal2   open                                           supply straps and signal wiring
==========  =============================================  ====================================

The chip places no cell inside the outline. Pins are reached from outside
the outline on their own layer.

6. Clocks
=========

6.1 clk_core and clk_cfg
------------------------

clk_cfg is clk_core divided by two outside the block, with rising edges
aligned. Inside the block, paths between the two domains are timed as
synchronous paths with both clocks starting at time 0 at their ports, and
the clk_cfg tree is built to the insertion delay of the clk_core leaves
that it exchanges data with. Any skew between the two ports at chip level
therefore adds to every path between the domains. When clk_cfg arrives
late, the paths from clk_core into clk_cfg lose hold margin, and when
clk_core arrives late, the paths from clk_cfg into clk_core do.

The block's hold analysis carries 50 ps of uncertainty for jitter and
model error at a single edge. Half of it is left for that purpose, and
the chip may use the other half. **The chip must hold the rising edges of
clk_core and clk_cfg at the block's two clock pins within 25 ps of each
other, in either direction, at every corner.** The divider's delay must
be balanced in the chip's tree for this, for example by taking both ports
from one balanced tree with the divider inside the clk_cfg branch.

The smallest hold slacks between the two domains in run 033 at the fast
corner, with sign-off's extraction, are 0.24 ns from clk_core into
clk_cfg and 0.18 ns from clk_cfg into clk_core, both on functional data.
A chip that cannot hold 25 ps must stay within these.

6.2 Insertion delay
-------------------

The port budgets of *Cumin-MRX specification*, section 10, count from the
mean arrival of the port's clock at the block's registers, not from the
clock pin. The mean arrivals of run 033 are given below, as sign-off
reports them, with the clock pins driven by ``sg13g2_buf_4``. At the slow
corner clk_core's was 1.933 ns in run 030, 1.724 ns in run 027, 1.744 ns
in run 022 and 1.991 ns in run 017.

==========  ==========  ==========  ==========
Clock       Slow        Typical     Fast
==========  ==========  ==========  ==========
clk_core    1.806 ns    1.196 ns    0.846 ns
clk_cfg     1.840 ns    1.179 ns    0.819 ns
clk_bus     0.679 ns    0.463 ns    0.339 ns
==========  ==========  ==========  ==========

The register leaves of clk_core, the spare flip-flops among them, lie
within 0.290 ns of each other at the slow corner in run 033 (0.349 ns in
run 030), against the block's skew goal of 0.35 ns. The clock report
takes the late arrivals, which carry the 5% derate. Sign-off, which
takes each arrival midway between early and late, gives 0.276 ns.

clk_bus is asynchronous to the other two clocks, and no functional signal
crosses between them. The chip needs no relation between clk_bus and
clk_core in functional operation.

6.3 Clocks in test
------------------

In scan shift and capture all three clock pins take one 25 MHz clock
(40.0 ns) in phase, so the chip must bypass its clk_cfg divider in test
and deliver the three clocks from one source.

7. Port timing
==============

7.1 Figures
-----------

The table gives the block's share of each port path in run 033, from the
clock edge at the clock pin to the output pin (clock-to-output) and
from the input pin to the capturing edge (setup). The figures include the
block's setup uncertainty (260 ps, 300 ps on clk_bus), its 5% on-chip
variation, an ``sg13g2_buf_4`` driver on every input and 20 fF on every
output. Each is the worst port of its group.

The figures are the block's own, timed from its netlist with sign-off's
extraction by the port check of section 10.3. Sign-off timed every port
path of run 033 with positive slack at every corner, under the budgets
of *Cumin-MRX specification*, section 10.

=================  ========  ================  ================  ================  ================
Group              Clock     Clock-to-output   Setup             Clock-to-output   Setup
                             slow              slow              fast              fast
=================  ========  ================  ================  ================  ================
``ds_``            clk_core  2.646 ns          0.639 ns          1.185 ns          0.261 ns
``so_``            clk_core  2.780 ns          0.856 ns          1.236 ns          0.333 ns
``re_``            clk_core  3.339 ns          0.986 ns          1.427 ns          0.313 ns
``s_axi_``         clk_cfg   2.723 ns          1.127 ns          1.171 ns          0.507 ns
``bus_``           clk_bus   3.567 ns          1.987 ns          1.465 ns          1.001 ns
``mbist_``         clk_core  3.218 ns          0.393 ns          1.453 ns          0.099 ns
=================  ========  ================  ================  ================  ================

7.2 Bus feedthrough
-------------------

The modem's system bus (``bus_in_data[127:0]`` and ``bus_in_ctrl[15:0]``)
enters at the west edge, passes one rank of 144 flip-flops on clk_bus at
mid-width and leaves at the east edge (``bus_out_data``, ``bus_out_ctrl``)
at the same height. It crosses no macro. The bus team owns its function,
and the block places and times it.

The budget is 5.2 ns on each side of the 10.416 ns period. The chip's
path into ``bus_in_`` must arrive within 5.2 ns of the clk_bus edge at
the block's rank, and the path from ``bus_out_`` to the next rank must
take at most 5.2 ns including that rank's setup. Inside the block each
side has 10.416 - 5.2 = 5.216 ns less its uncertainty, and run 033 used
at most 1.987 ns in and 3.567 ns out at the slow corner (section 7.1).
The minimum delay is 0 ns on each side, so the chip needs no hold
padding at the block's edge. The rank has no reset, and ``bus_out_``
always follows ``bus_in_`` one clk_bus edge later.

8. Resets
=========

The chip must follow these rules for the two resets.

* ``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted
  asynchronously, alone or together, in any order. A reset of one domain
  leaves the other running.
* Both the assertion and the release are synchronized inside the block by
  two stages of the domain's own clock, so the clock must run while a reset
  is asserted, and a reset acts from the second rising edge at which it is
  sampled low. **At power-up each reset must be held for at least three
  edges of its clock**, and the block's outputs are undefined until the
  second of them. A port accepts its first transfer no earlier than the
  third edge after the release.
* The assertion must reach the block's synchronizers within one period of
  the domain's clock, and the release carries no removal check. In run
  033 the block's own path from the pin to the first stage, with that
  stage's setup time, takes 1.42 ns of it for ``rst_core_n`` and 0.72 ns
  for ``rst_cfg_n`` at the slow corner, as the functional SDC times it.
* From the second edge of a core reset until its release, ``ds_ready``,
  ``re_ready`` and ``so_valid`` are low. Likewise the AXI ready and valid
  outputs during a register reset. The neighbours see no transfer then.
* The bus feedthrough has no reset and keeps passing transfers through
  either reset.
* ``scan_mode`` and ``scan_en`` must be held at 0 in functional operation.
  ``scan_mode`` at 1 bypasses the reset synchronizers, so that the resets
  come straight from the ports, which is only for test.

9. Test access
==============

9.1 Scan
--------

The block has eight scan chains, each from ``scan_in[k]`` to
``scan_out[k]``. The protocol is as follows.

* ``scan_mode`` is held at 1 for the whole test, in shift and in capture.
* ``scan_en`` at 1 shifts and at 0 captures. It is timed in both states.
* Shift and capture run at 25 MHz with the three clocks in phase
  (section 6.3). Every scan port has 10 ns of input and output delay
  against that clock.
* Clock gates pass every shift edge, because their test enable is
  ``scan_en``.

In each chain the falling-edge flip-flops of the SRAM input registers come
first after ``scan_in``. A chain that changes clock domain does so
through a lockup latch (``sg13g2_dllrq_1``). From the falling to the
rising edge of clk_core the bit arrives half a period before it is taken,
so that change needs no latch and the block has two. The spare
flip-flops of section 12 are stitched like every other scan flip-flop.
The chains of run 033 are listed below, from the chain report of its
layout. The flip-flop count of each chain includes its spares.

=======  ===========  ===========  ==============  ============
Chain    Flip-flops   Spares       Clock changes   Lockups
=======  ===========  ===========  ==============  ============
0        1,532        28           0               0
1        1,532        14           0               0
2        1,532        18           0               0
3        1,532        50           1               1
4        1,532        24           0               0
5        1,531        24           1               0
6        1,531        32           1               1
7        1,531        44           0               0
=======  ===========  ===========  ==============  ============

A pattern therefore needs 1,532 shift cycles, 61.3 us at 25 MHz.

9.2 Memory BIST
---------------

A run tests all ten macros at once with March C-. It is started and read
as follows.

* ``mbist_start`` is sampled on clk_core. A change from 0 to 1 between
  two samples starts a run, so the chip holds it at 1 for at least one
  clk_core edge after having held it at 0. A level that is already high
  when the core reset is released starts nothing.
* ``mbist_busy`` rises at the start. The block then stops its inputs,
  lets a pending solve end (up to 184 cycles, and 95 more when the
  program that forms slot 0's weights after a cut follows it) and
  empties its pipelines before the March test, which takes 10 operations
  on each of the 512 words, 5,120 clk_core cycles (44.4 us), plus a few
  cycles to enter and leave the macros' test mode.
* At the end ``mbist_busy`` falls and ``mbist_done`` rises. ``mbist_fail``
  is 1 if any macro read a wrong value and is valid from the rise of
  ``mbist_done``. Both hold until the next run starts or a core reset.
* The run drops the TTIs held in the buffer, as *Cumin-MRX interface*,
  section 4.6, describes. ``STATUS`` shows the three result bits on the
  register bus as well.

The run length is counted from the controller's sequence and has not been
measured at the pins.

10. Timing models
=================

10.1 Content
------------

The Liberty models hold the functional mode, one corner per file. Each is
written in a session of its own from the routed database, sign-off's
extraction of the corner and the functional SDC without its driving cell,
so that the chip's own drivers are counted once. ``scan_en`` and
``scan_mode`` are held at 0 in the models and have no arcs.

The clock-to-output arcs carry no on-chip variation. The chip's own cell
derate scales them as it scales any cell, which gives the block's
sign-off figure (``so_valid`` in run 017, slow: 2.868 ns from the model
with a 5% late derate, 2.865 ns at sign-off). The setup arcs are checks,
which a cell derate leaves as they are, and they already carry the
block's 5%. The hold arcs have not been examined in this way.

10.2 Exceptions left out
------------------------

The models drop every exception of the SDC that names a ``-to`` point and
do not reproduce the bounds that ignore clock latency. The chip must time
the affected ports as given below.

==========================  ==============================================  =============================================
Ports                       Functional SDC                                  Chip timing
==========================  ==============================================  =============================================
``rst_core_n``              at most 8.680 ns, clock latency ignored, no     the same bound from the chip's reset source,
                            hold                                            less the block's 1.42 ns (section 8)
``rst_cfg_n``               at most 17.360 ns, clock latency ignored, no    the same bound, less the block's 0.72 ns
                            hold
``scan_in``                 at most 8.680 ns, clock latency ignored, no     static in functional operation, false path;
                            hold                                            shift by ``cumin_mrx_shift.sdc``
``scan_out``                at most 8.680 ns, clock latency ignored, no     as ``scan_in``
                            hold
``scan_en``, ``scan_mode``  held at 0                                       held at 0; shift by ``cumin_mrx_shift.sdc``
==========================  ==============================================  =============================================

The models have no shift mode. The chip times scan shift and capture by
the budgets of ``cumin_mrx_shift.sdc``, 10 ns in and out of each 40 ns
period, which the block meets on its side. The bounds between clk_bus and
the other two clocks concern only paths inside the block and need nothing
at chip level.

10.3 Check against the routed block
-----------------------------------

``make views`` times each model in a wrapper, as the chip will, and the
routed block from its netlist with sign-off's extraction, both under the
functional SDC and one corner per session in OpenSTA. The block's
figures must match sign-off's slack at every output port within 1 ps.
The check compares every port figure except the scan ports and the
resets, which the SDC times by exceptions that the models drop (section
10.2). The model's arc to ``scan_out[7]``, whose chain ends on a gated
register, came out up to 1.53 ns longer than the block's path in run
021. The model may be at most 0.015 ns more optimistic than the block,
and at most 0.015 ns more pessimistic at an output and 0.200 ns at an
input. A clock-to-output arc is the block's own arrival with the output
driver tabled over the load, so only interpolation separates the two.
The setup arcs came out up to 0.17 ns larger than the block's
requirement at the slow corner in run 033, which costs the chip margin
but hides no path.

The measured differences of run 033 are given below over all compared
ports, positive where the model is pessimistic. In run 033 the block
matched sign-off's slack at every output within 0.1 ps.

==========  ===================  =====================  ================================
Corner      Figures compared     Clock-to-output        Setup
==========  ===================  =====================  ================================
slow        1,128                -0.007 to +0.006 ns    -0.004 to +0.167 ns
typical     1,128                -0.002 to +0.004 ns    -0.003 to +0.103 ns
fast        1,128                -0.001 to +0.003 ns    -0.002 to +0.058 ns
==========  ===================  =====================  ================================

The hold arcs are not compared.

11. Re-encoded link
===================

The decoder is the source of the ``re_`` link and must keep its rule,
given in *Cumin-MRX interface*, section 4.3. **``re_valid`` must not wait
for ``re_ready``.** Once ``re_valid`` is high, it and ``re_data``,
``re_first`` and ``re_tti`` stay unchanged until the beat is transferred,
except across a core reset. The block reads ``re_first`` and ``re_tti`` of
an offered beat a cycle before it raises ``re_ready``, so a decoder that
waits for ``re_ready`` stalls the link, and one that changes an offered
beat may have it taken for the wrong TTI.

From release 1.4, ``re_ready`` is held for a TTI that an early
``ds_tti_first`` cuts short from the ``ds_`` transfer of that
``ds_tti_first`` beat, and only when the cut TTI has stream 2 on and a
set. A first beat of the cut TTI that the decoder hands over two or more
cycles after that transfer is held and cancelled with the terms of every
solved slot. Release 1.3 dropped such a beat with its TTI up to about 12
cycles after the transfer, and held ``re_ready`` for about 200 cycles
after a cut TTI with stream 2 off, which delayed an older TTI's beats.

From release 1.5, a TTI whose first stream-2 write comes after the next
``ds_tti_first``, as when that ``ds_tti_first`` follows its first symbol
at once, takes its set at that write, and the set turns FULL at once. A
``re_first`` beat that names the TTI before the write is held until it,
within the same bound, and the TTI's bits are cancelled (*Cumin-MRX
interface*, section 7.6). Release 1.4 dropped the beats of such a TTI.
The bound of 250 cycles on the hold, the 7-cycle latency and one despread
beat every two cycles are unchanged.

From release 1.6, the combine of slot 0's first symbol after a cut also
waits for the 94-cycle program that forms slot 0's weights. The window
after the deadline of a TTI's last re-encoded beat, in which the outcome
of a late beat is free, then grows by up to 96 cycles (*Cumin-MRX
interface*, section 4.3). The deadline itself is unchanged.

12. Spare cells
===============

The block holds 111 groups of spare cells, so that a later fix can be
made in Metal1 to Metal5 and their vias alone, on the base layers of
release 1.6. The groups stand on staggered lattices in the west and east
regions and in the north band, and five of them sit in a row on the
middle line of each of the four pin-channel pieces. Every standard-cell
site must lie within 150 um (Manhattan) of a complete group. The content
of a group and the lattices are derived in *Cumin-MRX specification*,
section 8.6. The groups and cells of run 033 are given below by region
and kind, from its spare report and the list that it wrote. A cell is
counted in the region where it stands.

============  ======  =====  =====  ===========  ====  ======
Region        Groups  Cells  Gates  Flip-flops   Ties  Diodes
============  ======  =====  =====  ===========  ====  ======
West          25      433    264    50           73    46
East          20      348    208    41           60    39
North band    46      872    529    103          145   95
Pin channels  20      363    220    40           61    42
Total         111     2,016  1,221  234          339   222
============  ======  =====  =====  ===========  ====  ======

No spare is in use in release 1.6. All 111 groups are complete, and the
``used`` column of ``cumin_mrx_spares.csv`` is empty on every row. In
run 033 the farthest site lies 148.1 um from a complete group, in the
east region (145.7 um in run 030). Six groups near the clk_cfg registers
hold two flip-flops on clk_cfg besides their two on clk_core, which gives
234 spare flip-flops, 12 of them on clk_cfg.

Every spare is connected by the rule of its kind, as the next table
shows. The spare report checks the rule for each spare on the routed
layout.

=============  =====  ==========================================================
Kind           Cells  Connection
=============  =====  ==========================================================
Gate, buffer   1,221  every input on a tie net of its own group, the output
                      open, dont_touch in the database
Tie            339    loads in its own group only, at most 8 of them
Antenna diode  222    pin open
Flip-flop      234    D on a tie-low net of its group, CLK on an ungated leaf
                      net of its clock, SCE on the ``scan_en`` tree, SCD and Q
                      in its scan chain, RESET_B on the reset of its domain
=============  =====  ==========================================================

The spare flip-flops lie on the eight scan chains (section 9.1), so they
shift and capture like every other register and a spare taken into use
is tested. They are reset with their domain, so their state is known
after reset. Timing repair upsized five of them to ``sg13g2_sdfrbpq_2``
in run 033.

A metal-only ECO takes spares into use by rewiring them in Metal1 to
Metal5, and the base layers of the block stay as taped out. Such a fix
delivers new metal layers, netlists, SPEF and timing models of the
block, and marks each spare that it takes into use in the ``used``
column of ``cumin_mrx_spares.csv`` with its role. The list gives every
spare instance with its place, group and kind (section 2).

13. Known limits
================

The limits that concern the chip are listed below.

* The block is about 2.4 times the size that the plan estimated (74,933
  synthesized cells in run 033). Sign-off holds it to the outline of the
  RTL freeze instead, which run 033 meets.
* The worst setup slack of run 033 is 0.379 ns in the functional mode
  at the slow corner, on a path into a symbol buffer's SRAM address
  register, and 2.736 ns in scan shift, on the ``scan_en`` tree. The
  worst hold slack is 0.081 ns at the fast corner, from ``bus_in_ctrl[1]``
  to its feedthrough register.
* The workload power of run 033 is 37.7 mW at the typical corner, 14.1 mW
  of it in the clock network and 1.14 mW in the spare cells.
* The setup arcs of the models were up to 0.17 ns pessimistic in run 033
  (section 10.3), and the hold arcs are not checked against the block.
* The models leave out the exceptions of section 10.2 and hold no shift
  mode.
* The clk_core to clk_cfg alignment of section 6.1 is a requirement on
  the chip that the block cannot check.
* The weaknesses left by the fixes of the second review are listed in
  *Cumin-MRX plan review*, section 3.
