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

Figures taken from a layout name their run. Run 024 is the final layout
of release 1.2, the functional ECO of release 1.1's routed database, built
from a clean checkout of commit 65af84f and signed off with the ECO's
configuration. Run 022 was the final layout of release 1.1 and run 017
that of release 1.0. Release 1.2 keeps the outline, ports, pins, pin order,
supply pins, placement and clock tree of release 1.1. Section 1.2 lists
what the chip sees change. The figures of sections 4, 6, 7 and 10 were
taken from run 022. Run 024's sign-off of the ECO'd layout gave the same
IR drop and clock arrivals, slacks within 1 ps and 34.17 mW of workload
power against 34.16 mW.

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

1.2 Changes in release 1.2
--------------------------

The ECO changes the behaviour of the ``re_`` link after a pause in the
despread stream and after a TTI cut short at a slot's end (*Cumin-MRX
interface*, sections 4.3 and 7.6). Its effect on integration is listed
below.

====================  ==========================================================
Item                  Change from release 1.1
====================  ==========================================================
Ports and pins        none: the same ports, pin shapes, layers and order
LEF abstract          none: the same pins and obstructions
Netlists              31 cells added and 17 removed, none moved; the new
                      flip-flop ``u_precoder.slot_solve_open`` on a clk_core
                      leaf net
Scan                  chain 3 is one flip-flop longer (section 9.1), so a
                      pattern needs 1,490 shift cycles
Timing models         rebuilt from the ECO'd database; port timing within the
                      check of section 10.3
SPEF, GDS             rebuilt; 96 nets of the frozen layout routed again
Link behaviour        a TTI that a pause follows is cancelled in the pause;
                      ``re_ready`` is held through a cut TTI's closing solve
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
``manifest.txt``                     sha256 sum of every file, source of each SPEF, check verdicts
===================================  ===========================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SPEF files are sign-off's extraction of the same DEF, found by its digest
in the sign-off run's report, and the flow's own extraction where no
sign-off run has judged the DEF. In that case the port check of section 10
fails, because it compares against sign-off.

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
Rule reports                  the three reports pass                         cases of ``make rules-bad``
============================  =============================================  ==========================================

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a single rectangle at the die edge. The groups lie
as given below, for run 017. In run 022 the check of ``make views`` found
every pin in its group's edge, layer and span again. Spans are the pin centres along the edge,
measured from the die origin.

=====  ===============================================  =====  =======  ==============  ===========  ==========================
Edge   Ports                                            Pins   Layer    Pin size (um)   Min. pitch   Span (um)
=====  ===============================================  =====  =======  ==============  ===========  ==========================
West   ``ds_``                                          62     Metal3   0.72 x 0.20     0.84 um      y = 1,032.78 to 1,104.18
West   ``bus_in_data``, ``bus_in_ctrl``                 144    Metal3   0.72 x 0.20     0.84 um      y = 1,144.50 to 1,556.10
East   ``so_``, ``re_``                                 114    Metal3   0.72 x 0.20     0.84 um      y = 23.94 to 1,103.34
East   ``bus_out_data``, ``bus_out_ctrl``               144    Metal3   0.72 x 0.20     0.84 um      y = 1,144.50 to 1,556.10
North  ``clk_cfg``, ``clk_core``, ``clk_bus``           3      Metal4   0.40 x 2.00     20.16 um     x = 1,316.16 to 1,356.48
North  ``rst_``, ``s_axi_``, ``mbist_``, ``scan_``      122    Metal2   0.20 x 0.72     0.96 um      x = 736.80 to 1,935.84
=====  ===============================================  =====  =======  ==============  ===========  ==========================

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
full height of the die. They are listed below for run 022, as in run 017.
Their places follow from the outline and the grid settings alone.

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

The block's own drop was 0.26% (3.1 mV) on the worst rail in run 022,
as in run 017,
with one ideal feed at every crossing of the pitch above: the VDD
straps at 200 um plus multiples of 400 um above the south edge and the
VSS straps at 400 um plus multiples of 400 um.

4.3 Crossing pitch
------------------

The run along the pins depends on the pitch p of the chip's straps of
each net. A pin carries the current of a 75.6 um wide strip of the block,
i = 75.6 J per um of length at the current density J, and has a
resistance of r = 0.021 / 2.2 = 0.0095 ohm per um. The worst segment is an
end of the pin beyond its last crossing, of length up to p and fed from
one side, where the drop is i r p^2 / 2. Each crossing also carries i p
through its TopVia2 array of n cuts of 2.2 ohm each.

The derivation takes 100 mW, about three times the 34.2 mW of the
workload in run 022 (51.1 mW in run 017). At 1.20 V over the block's
4.21 mm2 that is J = 19.8 mA/mm2, so i = 1.5 uA per um. The drops at three pitches, with four cuts per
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
nets, at y = 2.10k um in the block's coordinates. Run 017 has 751 such
tracks, from y = 0 to 1,575.00 um. In the abstract each is a gap of
0.20 um in the Metal5 obstruction, as wide as a Metal5 wire of the least
width, and no obstruction covers any part of a track (0.0000 um2 in run
017). The block's own Metal5 wires keep the spacing that a chip wire on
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

The smallest hold slacks between the two domains in run 022 at the fast
corner, with sign-off's extraction, are 0.25 ns from clk_core into
clk_cfg and 0.14 ns from clk_cfg into clk_core, both on functional data. A chip that cannot hold 25 ps must stay within these.

6.2 Insertion delay
-------------------

The port budgets of *Cumin-MRX specification*, section 10, count from the
mean arrival of the port's clock at the block's registers, not from the
clock pin. The mean arrivals of run 022 are given below, with the clock
pins driven by ``sg13g2_buf_4``. Release 1.1 shortened clk_core's by
0.25 ns at the slow corner (1.991 ns in run 017).

==========  ==========  ==========  ==========
Clock       Slow        Typical     Fast
==========  ==========  ==========  ==========
clk_core    1.744 ns    1.147 ns    0.807 ns
clk_cfg     1.643 ns    1.043 ns    0.718 ns
clk_bus     0.674 ns    0.465 ns    0.341 ns
==========  ==========  ==========  ==========

The register leaves of clk_core lie within 0.346 ns of each other at the
slow corner in run 022, against the block's skew goal of 0.35 ns.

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

The table gives the block's share of each port path in run 022, from the
clock edge at the clock pin to the output pin (clock-to-output) and
from the input pin to the capturing edge (setup). The figures include the
block's setup uncertainty (260 ps, 300 ps on clk_bus), its 5% on-chip
variation, an ``sg13g2_buf_4`` driver on every input and 20 fF on every
output. Each is the worst port of its group.

=================  ========  ================  ================  ================  ================
Group              Clock     Clock-to-output   Setup             Clock-to-output   Setup
                             slow              slow              fast              fast
=================  ========  ================  ================  ================  ================
``ds_``            clk_core  2.499 ns          0.494 ns          1.114 ns          0.225 ns
``so_``            clk_core  2.878 ns          1.202 ns          1.275 ns          0.439 ns
``re_``            clk_core  2.630 ns          1.019 ns          1.189 ns          0.410 ns
``s_axi_``         clk_cfg   2.551 ns          1.043 ns          1.073 ns          0.472 ns
``bus_``           clk_bus   3.542 ns          2.029 ns          1.458 ns          1.089 ns
``mbist_``         clk_core  3.273 ns          0.409 ns          1.353 ns          0.108 ns
=================  ========  ================  ================  ================  ================

7.2 Bus feedthrough
-------------------

The modem's system bus (``bus_in_data[127:0]`` and ``bus_in_ctrl[15:0]``)
enters at the west edge, passes one rank of 144 flip-flops on clk_bus at
mid-width and leaves at the east edge (``bus_out_data``, ``bus_out_ctrl``)
at the same height. It crosses no macro. The bus team owns its function,
and the block places and times it.

The budget is 5.2 ns on each side of the 10.416 ns period. The chip's path
into ``bus_in_`` must arrive within 5.2 ns of the clk_bus edge at the
block's rank, and the path from ``bus_out_`` to the next rank must take
at most 5.2 ns including that rank's setup. Inside the block each side
has 10.416 - 5.2 = 5.216 ns less its uncertainty, and run 022 uses at
most 2.029 ns in and 3.542 ns out at the slow corner. The minimum
delay is 0 ns on each side, so the chip needs no hold padding at the
block's edge. The rank has no reset, and ``bus_out_`` always follows
``bus_in_`` one clk_bus edge later.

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
  017 the block's own path from the pin to the first stage takes 1.90 ns
  of it for ``rst_core_n`` and 0.48 ns for ``rst_cfg_n`` at the slow
  corner, as the functional SDC times it.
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
so that change needs no latch and the block has two. The chains of run
024 are listed below, from the chain report of the ECO'd layout. The ECO
put its new flip-flop into chain 3, between ``u_mbist.drop_count[13]`` and
``u_mbist.drop_count[15]``.

=======  ===========  ==============  ============
Chain    Flip-flops   Clock changes   Lockups
=======  ===========  ==============  ============
0        1,489        0               0
1        1,489        0               0
2        1,489        0               0
3        1,490        1               1
4        1,489        1               0
5        1,489        0               0
6        1,489        1               1
7        1,488        0               0
=======  ===========  ==============  ============

A pattern therefore needs 1,490 shift cycles, 59.6 us at 25 MHz.

9.2 Memory BIST
---------------

A run tests all ten macros at once with March C-. It is started and read
as follows.

* ``mbist_start`` is sampled on clk_core. A change from 0 to 1 between
  two samples starts a run, so the chip holds it at 1 for at least one
  clk_core edge after having held it at 0. A level that is already high
  when the core reset is released starts nothing.
* ``mbist_busy`` rises at the start. The block then stops its inputs,
  lets a pending solve end (up to 184 cycles) and empties its pipelines
  before the March test, which takes 10 operations on each of the 512
  words, 5,120 clk_core cycles (44.4 us), plus a few cycles to enter and
  leave the macros' test mode.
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
                            hold                                            less the block's 1.90 ns (section 8)
``rst_cfg_n``               at most 17.360 ns, clock latency ignored, no    the same bound, less the block's 0.48 ns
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
functional SDC and one corner per session in OpenSTA. The block's figures
match sign-off's slack at every output port within 1 ps. The check compares every
port figure except the scan ports and the resets, which the SDC times by
exceptions that the models drop (section 10.2). The model's arc to
``scan_out[7]``, whose chain ends on a gated register, came out up to
1.53 ns longer than the block's path in run 021. The model may be at most
0.015 ns more optimistic than the block, and at most 0.015 ns more
pessimistic at an output and 0.200 ns at an input. A clock-to-output arc
is the block's own arrival with the output driver tabled over the load,
so only interpolation separates the two. The setup arcs come out up to
0.15 ns larger than the block's requirement at the slow corner, which
costs the chip margin but hides no path.

The measured differences of run 022 are given below over all compared
ports, positive where the model is pessimistic.

==========  ===================  =====================  ================================
Corner      Figures compared     Clock-to-output        Setup
==========  ===================  =====================  ================================
slow        1,128                -0.006 to +0.006 ns    -0.003 to +0.152 ns
typical     1,128                -0.001 to +0.005 ns    -0.002 to +0.090 ns
fast        1,128                -0.001 to +0.003 ns    -0.002 to +0.055 ns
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

12. Known limits
================

The limits that concern the chip are listed below.

* The block is about 2.3 times the size that the plan estimated (71,693
  synthesized cells in run 022). Sign-off holds it to the outline of the
  RTL freeze instead, which run 022 meets.
* The worst setup slack of run 022 is 0.336 ns in the functional mode at
  the slow corner (``u_canceller.beat_tti[1]`` to
  ``u_canceller.stage_e[178]``), and the worst hold slack is 0.087 ns at
  the fast corner (between two registers of ``u_chest``).
* The workload power of run 022 is 34.2 mW at the typical corner, 11.7 mW
  of it in the clock network.
* The setup arcs of the models are up to 0.15 ns pessimistic (section
  10.3), and the hold arcs are not checked against the block.
* The models leave out the exceptions of section 10.2 and hold no shift
  mode.
* The clk_core to clk_cfg alignment of section 6.1 is a requirement on
  the chip that the block cannot check.
* The weaknesses left by the fixes of the second review are listed in
  *Cumin-MRX plan review*, section 3.
