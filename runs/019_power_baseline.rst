==========================================
Run 019: power baseline of release 1.0
==========================================

Run 019 is the power breakdown of the release database, taken by
``scripts/power_report.py`` from sign-off's power run of run 018 (a
clean-checkout ``make signoff`` of bf1d7d9, whose layout equals run
017's). Sign-off computes the power of every instance at the typical
corner, with the extracted wires, on the activity of the testbench's
workload run simulated on the final netlist. The total is 51.106 mW, of
which the script's sum of instances gives 51.106 mW::

    Power of build/signoff/cumin_mrx
      total               51.106 mW of instances, 51.106 mW reported
      clock networks      19.139 mW   37.5 %
      registers           25.442 mW   49.8 %  (4432 on full-rate clocks, 7476 gated)

1. Power by group
=================

The clock network is found by connectivity from the three clock ports
through buffers, inverters and clock gates to the register and macro
clock pins, and split by the names that the flow gives its cells.

.. list-table:: Power by group, run 018's database
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - clk_core trunk
     - 12
     - 0.649
     - 1.3%
   * - clk_core taps and splits
     - 55
     - 0.571
     - 1.1%
   * - clk_core padding buffers
     - 318
     - 3.543
     - 6.9%
   * - clk_core clock gates
     - 138
     - 0.253
     - 0.5%
   * - clk_core leaf drivers
     - 2,892
     - 13.457
     - 26.3%
   * - clk_cfg and clk_bus networks
     - 76
     - 0.666
     - 1.3%
   * - Registers on a full-rate clock
     - 4,432
     - 20.870
     - 40.8%
   * - Registers behind a clock gate
     - 7,476
     - 4.572
     - 8.9%
   * - Combinational logic
     - 58,388
     - 3.175
     - 6.2%
   * - SRAM macros
     - 10
     - 0.282
     - 0.6%
   * - Hold buffers
     - 1,027
     - 0.051
     - 0.1%
   * - Repair and port buffers
     - 13,260
     - 3.016
     - 5.9%

The three units with the most power are the combiner (12.8 mW), the
symbol buffer (10.7 mW) and the precoder with its solver (9.8 mW).

2. Largest contributors
=======================

Registers on a full-rate clock draw 4.7 uW each, and a register behind a
closed gate 0.2 uW, so the 4,432 registers outside any gate draw 20.9 mW
of the 25.4 mW in registers. Most of them hold their value in nearly
every cycle. The precoder's channel and Gram registers (``h``,
``gram_weights``, ``r11_next`` and the rest) and the solver's pipeline
registers toggle less than once in 1,000 cycles, the egress skid word
never toggles, and the combiner's stage and power registers load on
one beat cycle in two or less.

The leaf drivers of clk_core are the largest part of the clock network.
Those that feed full-rate registers and gates switch in every cycle, and
the tree builder chose 16x buffers and inverters for 230 of them.

The padding buffers are 8x buffers, 282 of which drive a single buffer
input. An 8x buffer adds about 0.16 ns there at the slow corner, against
0.18 ns for a 2x buffer, at several times the internal power.

The trunk and its taps draw 1.2 mW. Runs 008 and 012 kept no power per
instance, so the 6.5 mW by which power rose between them can't be split
from their records. With the trunk's own buffers and wire at 1.2 mW, most
of it must lie below the taps, in the leaf clusters that the designed
trunk brought with it. The hold buffers draw 0.05 mW.

3. Estimates of what each change could recover
==============================================

.. list-table:: Estimated recovery by change
   :header-rows: 1

   * - Change
     - Basis
     - Estimate (mW)
   * - Padding buffers sized to their single load
     - 282 8x buffers at 10.6 uW against 2x buffers, about half as many
     - 2.0 to 2.5
   * - Clock gates on the precoder's and solver's registers
     - about 1,390 full-rate registers, enables below 1% duty
     - 4 to 5
   * - Clock gates on the combiner's registers
     - 673 registers, measured enable duty 0.02 to 0.12
     - 2.7
   * - Clock gates on the symbol buffer, ingress, egress and estimator
     - about 1,500 full-rate registers, many with low duty
     - 2 to 3
   * - Leaf drivers without 16x cells
     - internal power of 230 16x drivers at full rate
     - 1 to 2
   * - Data inputs of the gated accumulators held while idle
     - 30 accumulators drawing 0.1 mW each at 2.2% clock duty
     - up to 2
   * - Hold buffers
     - 0.05 mW in all
     - none

The register estimates count 4.5 uW for each register cycle saved and
1.8 uW for each new gate, and leave out the leaf drivers behind the new
gates, which stop switching too.
