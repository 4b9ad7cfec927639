==================================================
Run 015: floorplan, clock and margin trials
==================================================

Run 015 gathers the trial layouts made after run 014 to remove its
global-route overflow, bring the clk_core skew under 0.35 ns and take the
latch out of the worst setup path. Each trial ran from the floorplan to
global routing (about seven minutes at 4 threads) in a folder of its own;
three (F1 to F3) ran on to the ECO and fill. Trials A1 to A3 used a
synthesis of the RTL in the middle of the slot-term change (75,534
cells), B1, C1 and C2 that RTL with the merge in the symbol buffer, B2 to
B5 the RTL of commit 13e1461 with the merge in the wrappers, and D1, D2
and F1 to F3 the RTL of commit fc65163 (75,938 cells).

1. Global-route overflow
========================

The overflow of run 014 lay in the 40 um column gap (vertical) and along
channel 2 (horizontal), and the east region was placed at 81% of its
area. The router's own diagnosis on one trial named a cut of the channel.
It found that 673 nets must cross the edge of the area from (1447.2, 648.0)
to (2030.4, 741.6) um, where it counted 404 tracks at the trial's settings.

The nets in the congested edges of channel 2 were sorted by driver and
load. In run 014 and the first trials most of them were the SRAM
wrappers' own nets (launch registers to the pin registers that spread
along the 784 um macro edge, and the capture registers' words), their
repair buffers, and logic of the solver and the memory BIST that global
placement had put in the channel. The trials below each took one cause.

.. list-table:: Global-route overflow of the trials (tracks)
   :header-rows: 1

   * - Trial
     - Change from run 014
     - Overflow
   * - run 014
     - none (gap 40 um, west 672 um, east 381 um)
     - 11,068
   * - A1
     - gap 60 um, west 592 um, east 441 um
     - 7,886
   * - A2
     - A1 and soft blockages over both channels
     - 11,659
   * - A3
     - A1 and channels of 100 um from the north band
     - route failed (30,119)
   * - B1
     - gap 80 um, west 572 um, and the read words of each channel merged
       in the symbol buffer
     - 5,402
   * - B2
     - gap 80 um and the read words merged along each channel inside the
       SRAM wrappers
     - 6,712
   * - B3
     - B2 with the 60 um gap
     - 6,244
   * - B4, B5
     - B2 with channels of 100 and 110 um
     - 9,428 and 11,343
   * - C1
     - B1, soft blockages over the channels, launch registers held behind
       the pin registers
     - 6,366
   * - C2
     - B1 with the launch registers held only
     - route failed (8,735)
   * - D1
     - gap 80 um, west 572 um, east 441 um, RTL unchanged
     - 5,878
   * - D2
     - D1 with the read merge of B1 on the same RTL
     - 6,074

The wider gap cleared the vertical overflow in it (3,177 to 319 units of
the congestion report from run 014 to B1) and halved the total. Merging
the read words gave no gain beyond the spread between trials of one
floorplan (D1 against D2), so the RTL was left as it was. Taller channels
drew more logic into them and made the overflow worse, and keeping global
placement out of the channels left them 20 to 24% full and still
overflowing, because the nets of the macro pins must run along the
channel whatever lies in it. Floorplan D1 was taken (commit 0ec24e5): it
keeps the outline, and the floorplan check passes 23 of 23 items on it
with a utilization of 0.536. About 5,400 to 5,900 tracks of overflow
remain in the two pin channels, and detailed routing closes them.

2. ECO route time
=================

The incremental route of the functional ECO was run once more on run
014's database with a marker report after every pass. All 56 markers of
the first pass lay in channel 2 (y from 660 to 740 um), between the wires
of new ECO cells and the wires already there; five of them touched a clock
net and none a trunk pin stack. The route time follows the work that the
ECO leaves in the crowded channel, not the fixed stacks: 6.7 s for 55
changed cells in run 014, 184 s on the full trial F1 of floorplan D1, and 395 s on
F2, whose clock padding after global routing left setup at -0.42 ns
for the ECO. The repair now runs again right after that padding (commit
9d9bc0b), so the ECO has little left to mend.

3. Clock tree
=============

``flow/clock_balance.tcl`` pads early branches after the tree (commits
f7d5d81 and 07299d3) and again after global routing (e8065b8). The figures
are the leaf registers of clk_core at the slow corner.

.. list-table:: clk_core leaf spread (ns)
   :header-rows: 1

   * - Layout
     - After the tree (placement estimate)
     - Routed, extracted
   * - run 014
     - 0.768
     - 0.801
   * - F1 (floorplan D1, padding after the tree)
     - 0.260
     - 0.410
   * - F2 (padding after the tree and after global routing)
     - 0.280
     - 0.312

On F1 the west taps came out 0.2 to 0.3 ns earlier than the band, east
and channel 2 taps once routed, so the placement estimate alone was not
enough. The first padding counted 0.06 ns a buffer with small buffers,
and a buffer ahead of a large tree buffer added up to 0.2 ns; padded
branches then passed the latest one and the next pass chased them. Pads
are now tap-size buffers counted at most 0.10 ns each on the late side.

4. Worst paths
==============

Without the lockup latch between the falling and rising edge of clk_core
(commit 13e1461), sign-off's slack run on F1 (``--only
slack,electrical,clocks``) gave a worst setup slack of 0.238 ns in func
(``u_canceller.read_pointer[1]`` to ``u_canceller.stage_e[178]``) and
0.261 ns in shift (``scan_en`` to ``u_symbuf.u_sram_b1.pin_bist_men``),
and a worst hold slack of 0.084 ns (``bus_in_data[0]``). The same run
failed the port buffer rule on ``rst_cfg_n``: global placement had left the
port with a repair buffer alone, the port script passed it over, and the
setup repair then moved the reset synchronizer's mux onto the port. Such
port nets are now held as well (commit c671c39).
