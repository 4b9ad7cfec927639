==========================================
Run 020: power recovery trials
==========================================

Run 020 gathers the trial layouts made on the baseline of run 019. Each
trial ran ``make finish`` at 8 router threads from a worktree of its own
(P6 at 4), and sign-off's power, slack and clock checks ran on the result
with ``--only``. The changes were taken from the largest contributors of
run 019: the padding buffers, the leaf drivers and the registers on the
free clock.

1. Trials
=========

.. list-table:: Trials of run 020
   :header-rows: 1
   :widths: 6 40 12 12 12 18

   * - Trial
     - Change
     - Power (mW)
     - Overflow (tracks)
     - Leaf spread (ns)
     - Result
   * - base
     - release 1.0 (run 018)
     - 51.11
     - 6,714
     - 0.314
     - signed off
   * - P1
     - padding with ``sg13g2_buf_2``, step 0.18 ns, 8x buffer kept at a
       tap's loads
     - 48.74
     - 6,927
     - 0.244
     - recovery -0.010 ns on six reset pins after the ECO route
   * - P2
     - P1 and leaf drivers without 16x cells (``CTS_BUF_LIST``)
     - 47.99
     - 7,204
     - 0.416 (global route)
     - latency up 0.3 ns, spread over the goal; dropped
   * - P3
     - P1, a last functional ECO session, combiner gates
     - 45.34
     - 6,911
     - 0.412
     - slack met; spread over the goal
   * - P4
     - P3 without the flow's repair on the global routes
     - not run
     - 6,911
     - not run
     - global routes equal to P3's; dropped
   * - P5
     - P3 and gates in the symbol buffer, SRAM wrappers, ingress,
       egress and estimator
     - not run
     - 7,742
     - not run
     - global routing failed in channel 2
   * - P6
     - P3 with a hold margin of 0.05 ns on the global routes
     - not run
     - 7,228
     - not run
     - dropped
   * - P7
     - P3, precoder and solver gates, ingress, egress and estimator gates
     - 34.16
     - 6,304
     - 0.346
     - every judged check passes

2. Padding buffers (P1)
=======================

A padding buffer drives one buffer input, where an 8x buffer adds about
0.16 ns at the slow corner and a 2x buffer 0.18 ns. P1 padded with 2x
buffers, and a tap padded in an earlier pass keeps its 8x buffer at the
loads, with the 2x buffers of later passes ahead of it. The padding fell
from 318 buffers and 3.54 mW to 197 buffers and 1.27 mW, and the leaf
spread came out at 0.244 ns::

    clk_core padding buffers         197     0.760     0.507   0.0001     1.268     2.6

Sign-off then found six reset pins of the symbol buffer missing recovery
by up to 0.010 ns. The functional ECO had repaired that path within its
margin, but the nets that it routed again came out longer in channel 2::

    fail recovery/func/slow_1p08V_125C: -0.010408 ns (at least 0),
      u_core_reset.second_stage$_DFF_P_/Q to u_symbuf.u_sram_b0.pin_bist_men$_DFF_NN0_/RESET_B

A last functional ECO session now times the routed result with its own
extraction and repairs what is left. In P3 and P7 it found +0.037 ns and
+0.335 ns, and nothing to repair.

3. Leaf drivers (P2)
====================

The tree builder drives most leaf clusters of eight registers with 16x
cells. Without them (P2) power fell by a further 0.75 mW, but the
insertion delay rose by 0.3 ns and the padding could not bring the
leaves within 0.35 ns (1.947 to 2.363 ns on the global routes). The
16x cells stay.

4. Clock gates (P3, P5, P7)
===========================

The combiner's gates (P3) took the registers on the free clock from 4,432
to 3,759 and power to 45.34 mW. The leaves then spread over 0.412 ns
although the padding had balanced them to 0.306 ns on the global routes.
With fewer taps the trunk had eight nodes, which hung on the root over one
die-wide net, and the global-route estimate of that net put the east band
taps 0.15 to 0.22 ns later and the west band taps 0.06 to 0.08 ns earlier
than they routed::

    clk_core_trunk_band_2_buffer     global route 0.828   routed 0.611   -0.217
    clk_core_tap_band_sink_4_buffer  global route 0.801   routed 0.877   +0.076

The trunk now always has a spine level of two groups at least, as it had
in the layouts that met the goal, so that each trunk net stays short. P7
has nine nodes on two spine buffers in any case.

The gates of the symbol buffer and its SRAM wrappers (P5) put a gate and
its enable in each wrapper along the pin channels. Global routing then
found 697 nets across the cut of channel 2, against 673 in a trial of
run 015, for 404 tracks, and stopped. The cut was the edge of the area from
(1447.2, 648.0) to (2217.6, 741.6) um.

Those two units stay as released. P7 adds the precoder's and solver's
gates and those of the ingress, egress and estimator to P3. Its clk_core
registers on the free clock fall to 1,673, and the sign-off figures are:

.. list-table:: Sign-off figures of P7 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 017)
     - P7
   * - Workload power (mW)
     - 51.11
     - 34.16
   * - Clock network power (mW)
     - 19.14
     - 11.68
   * - Register power (mW)
     - 25.44
     - 15.63
   * - Worst setup, func / shift, slow (ns)
     - 0.148 / 0.312
     - 0.336 / 2.817
   * - Worst hold, fast (ns)
     - 0.097
     - 0.087
   * - clk_core latency / skew, sign-off (ns)
     - 2.02 / 0.30
     - 1.74 / 0.33
   * - clk_core leaf spread, extracted (ns)
     - 0.314
     - 0.346
   * - Global-route overflow (tracks)
     - 6,714
     - 6,304

5. Open
=======

* The leaf spread of P7 meets the 0.35 ns goal by 4 ps. The padding is set
  on the global-route estimate, and its error on the trunk and leaf nets is
  what remains.
* The overflow of the trials moved by up to 600 tracks between layouts
  with the same floorplan, so a figure under run 017's holds only for the
  layout that gave it.
* P4 and P6 left the overflow where it was or raised it. Its cause, the
  macro pin nets and their repair buffers in the 72 um channels, is
  unchanged (run 015).
