Synthesis with a weight on power
================================

Run 12 misses the five-code limit by 3 points (73.0% against 70%), and most of
the load that does not follow the code count sits in the RLS engine: its
multipliers, registers and repair buffers. A trial tested whether synthesis with a
weight on power, judged on the bench's own activity, lowers that load. Every
other synthesis setting stayed as it was: registers kept under their RTL names
and polarity, and the scan clock gate for enables of eight bits or more. The
layout was rebuilt from an empty build folder and measured as for run 12, on
the routed netlist with the extracted SPEF at typical.

The weight was 1, so 1% of power counts as much as 1% of area. Synthesis judged
power on a dump of the ports of ``grake`` in an RTL run of the ``five_codes``
case (``make activity`` of commit 56544df, since reverted), from reset to the
end of the power window, which is 28,033 clocks over windows 0 to 2. The five-code run was taken rather than the
workload because the ratio falls only if the fixed load falls against full
load. A weight judged on the workload would also spend its effort on the
combiner and the input unit, which follow the code count.

The same flow without the weight was rebuilt in the same folder as a control.
It gave run 12's three figures to the last digit, so every difference below
comes from the netlist.

Results
-------

.. list-table:: Routed, standard cells at typical
   :header-rows: 1

   * - Figure
     - Run 12
     - Weight 1
   * - ``workload`` (mW)
     - 13.190
     - 13.639
   * - ``five_codes`` (mW)
     - 9.631
     - 9.802
   * - ``idle`` (mW)
     - 1.900
     - 1.842
   * - five codes to full load (limit 70%)
     - 73.0%
     - 71.9%
   * - idle to full load (limit 15%)
     - 14.4%
     - 13.5%
   * - synthesized cells
     - 62,485
     - 63,374
   * - synthesized standard-cell area (um2)
     - 999,387
     - 1,003,390
   * - utilization at floorplan
     - 52.42%
     - 52.55%
   * - flops behind clock gates
     - 99.66%
     - 99.66%
   * - setup slack, func at slow (ns)
     - +0.612
     - +0.508
   * - hold slack, worst (ns)
     - +0.084
     - +0.072

.. list-table:: Five codes by kind (mW)
   :header-rows: 1

   * - Kind
     - Run 12
     - Weight 1
   * - free-running clock tree
     - 0.547
     - 0.455
   * - gated clock branches
     - 1.375
     - 1.710
   * - clock gates
     - 0.229
     - 0.228
   * - registers
     - 4.168
     - 4.149
   * - combinational
     - 2.314
     - 2.285
   * - repair buffers
     - 0.996
     - 0.974

.. list-table:: RLS groups that moved, five codes (mW)
   :header-rows: 1

   * - Group
     - Run 12
     - Weight 1
   * - clock trees behind the RLS lane and group gates
     - 0.621
     - 0.765
   * - logic into multiplier stage and output registers
     - 0.764
     - 0.713
   * - logic into accumulators and rows
     - 0.411
     - 0.375
   * - repair buffers
     - 0.646
     - 0.679
   * - clock tree behind the control gate
     - 0.258
     - 0.286
   * - SRAM wrapper registers
     - 0.341
     - 0.331

The multiplier and accumulator registers, the operand and update lane
registers, the sequencer and the difference stage stayed within 0.003 mW.

What it shows
-------------

The ratio improved to 71.9% only because full load rose by 0.45 mW, most of
it in the clock trees outside the RLS engine (1.262 to 1.693 mW at full
load). The five-code load itself rose by 0.17 mW. The part of
the RLS engine that synthesis builds, its logic and registers, fell by about
0.12 mW at five codes, and the RLS repair buffers rose by 0.03 mW. That is a
tenth of the 1.35 mW that five codes needs, and smaller than what the rebuilt
clock tree moves either way.

The weight has little to work with here. With every register kept under its
RTL name, synthesis puts no hold gates before operands that nothing reads,
which is where the multiplier power would go. It made the same six clock gates
(44 bits) as before, since the RTL already gates nearly every flop. What is
left is mapping and sizing. Synthesis's own estimate on the same activity, with
no clock tree, was 5.312 mW against 5.299 mW without the weight. Synthesis
alone at weights 10 and 100 gave 5.286 and 5.308 mW, so no second layout was
made.

The change was reverted. Not run on the weighted netlist: the equivalence
check, the whole sign-off run, and slack on the control rebuild (its power
matched run 12, so run 12's slack is quoted).
