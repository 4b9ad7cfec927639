=============================
Cumin-MRX integration notes
=============================

1. Block
========

``cumin_mrx`` is a hard block of about 2,310 x 1,360 um with one instance
in the chip. It uses routing layers Metal1 to Metal5 and TopMetal1, leaves
TopMetal2 to the chip, and is fed over its TopMetal1 supply pins. Its
design, floorplan and targets are given in *Cumin-MRX specification*, and
its ports and registers in *Cumin-MRX interface*. Figures below that rest
on the layout are given in the run records.

2. Views
========

The block's make flow builds the views below from a clean checkout. They
are listed with their use at chip level.

==================  ==================================================  ===============================
View                Content                                             Used for
==================  ==================================================  ===============================
Routed database     placed and routed block, with its DEF               chip assembly, ECOs, reports
GDS                 full layout with the ten SRAM macros merged in      chip GDS merge, DRC, LVS
LEF abstract        outline, signal pins (the 144 feedthrough pins on   chip floorplan and routing
                    each side among them), TopMetal1 supply pins,
                    obstructions
Netlist             Verilog of the routed block, macros as instances    chip LVS, simulation, timing
SPEF                parasitics at the slow, typical and fast corners    chip timing
SDC                 one file each for modes func and shift              chip constraints and budgets
Liberty             timing model at the slow, typical and fast corners  chip timing
Rule reports        the three manufacturability figures                 chip rule sign-off
==================  ==================================================  ===============================

The LEF abstract obstructs Metal1 to Metal4 over the whole block and
Metal5 everywhere except the reserved tracks (section 5). It leaves
TopMetal2 open.

3. Clocks
=========

The three clocks enter on Metal4 pins at the middle of the north edge,
clk_cfg 20 um west of clk_core and clk_bus 20 um east of it.

3.1 clk_core and clk_cfg
------------------------

clk_cfg is clk_core divided by two outside the block, with rising edges
aligned. Inside the block, paths between the two domains are timed as
synchronous paths with both clocks starting at time 0 at their ports, and
the clk_cfg tree is built to the insertion delay of the clk_core leaves it
exchanges data with. Any skew between the two ports at chip level
therefore adds straight to every path between the domains. When clk_cfg
arrives late, the paths from clk_core into clk_cfg lose hold margin by the
skew, and when clk_core arrives late, the paths from clk_cfg into clk_core
do.

The block's hold analysis carries 50 ps of uncertainty, which stands for
the clock's jitter and the error of the model at a single edge. Half of it
is left for that purpose, and the chip may use the other half. **The chip
must hold the rising edges of clk_core and clk_cfg at the block's two
clock pins within 25 ps of each other, in either direction, at every
corner.** The divider's delay must be balanced in the chip's tree for
this, for example by taking both ports from one balanced tree with the
divider inside the clk_cfg branch. Against the 260 ps setup uncertainty
the 25 ps is small. The smallest hold slack between the two domains is
given in the run records, and a chip that cannot hold 25 ps must stay
within that slack.

3.2 Port budgets
----------------

Port budgets count from the mean arrival of the port's clock at the
block's port registers, not from the clock pin. The chip times each port
against the block's insertion delay of that clock, which is given in the
run records. The budgets themselves are listed in section 10 of
*Cumin-MRX specification*. Ports are characterized with a
``sg13g2_buf_4`` driver and a 20 fF load.

clk_bus is asynchronous to the other two clocks, and no signal crosses
between them. The chip needs no relation between clk_bus and clk_core.

4. Supply
=========

4.1 Pins and feed
-----------------

The supply pins are the block's vertical TopMetal1 straps, which run the
full height of the die. Each strap is 2.2 um wide, with a pitch of
75.6 um for each net and VDD and VSS 37.8 um apart. The chip feeds them
through TopVia2 where its own horizontal TopMetal2 straps cross them.

4.2 Sharing the drop
--------------------

The static drop limit is 3% on each rail, which is 36 mV at 1.20 V. The
drops of the block and of the chip add, so the limit is shared between the
two levels. The block's analysis feeds each net over its TopMetal1 pins as
ideal sources, and so measures only the drop inside the block. The shares
are given below.

=================================================  ==========  ========
Part                                               Share       Drop
=================================================  ==========  ========
Block, from its TopMetal1 pins to the cells        2.00 %      24 mV
Run along the block's pins and the TopVia2 arrays  0.25 %      3 mV
Chip grid, from the supply to the crossings        0.75 %      9 mV
Total                                              3.00 %      36 mV
=================================================  ==========  ========

The block's own figure is given in the run records.

4.3 Crossing pitch
------------------

The run along the pins depends on the pitch p of the chip's straps of
each net. A pin carries the current of a 75.6 um wide strip of the block.
With the current density J, that is i = 75.6 J per um of length, and the
pin's resistance is r = 0.021 / 2.2 = 0.0095 ohm per um. The worst segment
is an end of the pin beyond its last crossing, of length up to p and fed
from one side, where the drop is i r p^2 / 2. Each crossing also carries
i p through its TopVia2 array of n cuts of 2.2 ohm each.

Until the workload's power is measured, the derivation takes 100 mW, well
above a first estimate from the cell count. At 1.20 V over the block's
3.14 mm2 that is J = 26.5 mA/mm2, so i = 2.0 uA per um. The drops at three
pitches, with four cuts per crossing, are given below.

=========  ============  ============  ============  ============
Pitch p    End segment   Crossing      Sum           Share
=========  ============  ============  ============  ============
300 um     0.86 mV       0.33 mV       1.19 mV       0.10 %
400 um     1.53 mV       0.44 mV       1.97 mV       0.16 %
500 um     2.39 mV       0.55 mV       2.94 mV       0.25 %
=========  ============  ============  ============  ============

**The chip's TopMetal2 straps of each net must cross the block at a pitch
of at most 400 um, with at least four TopVia2 cuts at every crossing.** A
TopMetal2 strap at least 8 um wide gives four cuts over a 2.2 um pin. At
400 um the run stays within its 0.25% up to about 150 mW. The drop scales
with the power, so the bound is checked again against the measured power
in the run records.

The block's own drop is judged with exactly these feeds: one at every
TopMetal1 pin where a chip strap crosses it, the VDD straps at 200 um plus
multiples of 400 um above the block's south edge and the VSS straps at
400 um plus multiples of 400 um (``signoff/cumin_mrx.power.toml``, written by
``scripts/power_sources.py``).

5. Routing over the block
=========================

One Metal5 track in five is left empty across the whole block for chip
nets. In the block's coordinates the reserved tracks lie at y = 2.10k um,
every fifth track of the 0.42 um Metal5 pitch. The chip must place the
block with its origin on a multiple of 0.42 um in y, so that these tracks
coincide with chip tracks. The chip can then route its own nets across the
block on them, east to west. No block wire or grid shape lies on a
reserved track, which the block's rule report shows.

TopMetal2 is free over the whole block. TopMetal1 is the block's own and
must not carry chip wiring over it.

6. Bus feedthrough
==================

The modem's system bus (``bus_in_data[127:0]`` and ``bus_in_ctrl[15:0]``)
enters at the west edge, level with the north band, passes one rank of
144 flip-flops on clk_bus at mid-width and leaves at the east edge
(``bus_out_data``, ``bus_out_ctrl``) at the same height. It crosses no
macro. The bus team owns its function, and the block places and times it.

The budget is 5.2 ns on each side of the 10.416 ns period. The chip's path
into ``bus_in_`` must arrive within 5.2 ns of the clk_bus edge at the
block's rank, and the path from ``bus_out_`` to the next rank must take at
most 5.2 ns including that rank's setup. Inside the block each side has
10.416 - 5.2 - 0.30 = 4.916 ns for about 1,150 um of wire. The minimum
delay is 0 ns on each side, so the chip needs no hold padding at the
block's edge. The rank has no reset, and ``bus_out_`` always follows
``bus_in_`` one clk_bus edge later.

7. Resets
=========

The chip must follow these rules for the two resets.

* ``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted
  asynchronously, alone or together, in any order. A reset of one domain
  leaves the other running.
* Both the assertion and the release are synchronized inside the block by
  two stages of the domain's own clock, so the clock must run while a reset
  is asserted, and a reset acts from the second rising edge at which it is
  sampled low. At power-up each reset must be held for at least three
  edges of its clock, and the block's outputs are undefined until the
  second of them. A port accepts its first transfer no earlier than the
  third edge after the release.
* From the second edge of a core reset until its release, ``ds_ready``,
  ``re_ready`` and ``so_valid`` are low. Likewise the AXI ready and valid
  outputs during a register reset. The neighbours see no transfer then.
* The bus feedthrough has no reset and keeps passing transfers through
  either reset.
* ``scan_mode`` and ``scan_en`` must be held at 0 in functional operation.
  ``scan_mode`` at 1 bypasses the reset synchronizers, so that the resets
  come straight from the ports, which is only for test.

The behaviour of each domain after its reset is given in section 6 of
*Cumin-MRX specification*.

8. Test access
==============

In functional mode the memory BIST ports (``mbist_``) and the scan ports
are timed on clk_core, with half the period given to the chip. In scan
shift all three clocks run at 25 MHz (40.0 ns) in phase, and every port
has 10 ns of input and output delay. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``, and their lengths are given in the run
records.

9. Hand-off views
=================

``make views`` builds the hand-off set from the routed database into
``views/`` beside the layout's results. The set is listed below.

===================================  =================================================
File                                 Content
===================================  =================================================
``cumin_mrx.gds``                    full layout, SRAMs merged in
``cumin_mrx.def``                    routed block
``cumin_mrx.v``                      netlist of the routed block
``cumin_mrx.lef``                    abstract with pins and obstructions
``cumin_mrx_func.sdc``               constraints of the functional mode
``cumin_mrx_shift.sdc``              constraints of scan shift and capture
``cumin_mrx_CORNER.spef``            parasitics, one file a corner
``cumin_mrx_CORNER.lib``             timing model, one file a corner
``manifest.txt``                     sha256 sum of every file, sources of the SPEF
===================================  =================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SPEF files are the sign-off extraction of the same layout where a sign-off
run has judged it, and the flow's own extraction otherwise. The manifest
says which.

Each signal pin of the abstract carries its real shape and layer, and
``VDD`` and ``VSS`` carry their TopMetal1 straps. Metal1 to Metal4 are
obstructed over the whole block. Metal5 is obstructed in strips between
the reserved tracks of section 5, so each reserved track is an open gap
0.20 um wide across the whole block, as wide as a Metal5 wire of the least
width. The router held each track with a blockage of that width, so the
block's own Metal5 wires keep the spacing that a chip wire on the track
needs. TopMetal1 is obstructed between the supply pins, and TopMetal2 is
open.

The timing models are written for the functional mode, one corner at a
time, from the routed database with that corner's parasitics. Inputs carry
no driving cell in the models, so the chip's own drivers are counted once.
Exceptions that the functional SDC gives with ``-to`` (the bound on
``scan_out`` and the bound between clk_bus and the other two clocks) are
left out of the models, which makes those arcs pessimistic.
