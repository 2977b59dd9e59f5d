Power work of the fourth pass: RLS energy per update
====================================================

The third pass left five codes at 76.4% of full load against the 70% limit,
and put most of the load that does not follow the code count on the RLS
engine. This pass splits that load finely, sets a budget per update, and
changes the RLS structure against it without changing the arithmetic. Every
figure is ``make power`` on the routed netlist with the extracted SPEF, at
typical, with the activity of the bench's ``workload``, ``five_codes`` and
``idle`` runs and every pin annotated. The SRAM macros are left out, as the
specification asks.

The result is 73.5% at five codes. The 70% limit is still missed, and so is
the 15% idle limit on the last layout (15.7%), for the reasons given at the
end.

Split of the starting layout
----------------------------

The split starts from the routed layout of run 7 (commit 1d2aefc, RTL of
commit bec265e). ``make power-split`` reads every instance's power in each run
with OpenSTA, then sums it by register group, by the clock gate above each
clock buffer, and for each cell of logic by the register groups it feeds (a
cell that feeds several groups is shared between them equally). Buffers that
layout added for timing and slew are a group of their own.

.. list-table:: Run 7 layout, mW at typical, routed, with the layout of commit f1aec3f in the last column
   :header-rows: 1

   * - Group
     - workload
     - five_codes
     - idle
     - five_codes, f1aec3f
   * - RLS multiplier stage and output registers
     - 1.343
     - 1.346
     - 0.077
     - 0.683
   * - RLS logic into multiplier stage and output registers
     - 1.289
     - 1.297
     - 0.070
     - 0.811
   * - clock trees behind the RLS lane and group gates
     - 0.760
     - 0.760
     - 0.048
     - 0.648
   * - RLS repair buffers
     - 0.704
     - 0.707
     - 0.033
     - 0.647
   * - RLS sequencer and held values
     - 0.630
     - 0.631
     - 0.054
     - 0.263
   * - RLS multiplier operand registers
     - 0.576
     - 0.577
     - 0.033
     - 0.573
   * - clock tree behind the RLS control gate
     - 0.510
     - 0.510
     - 0.032
     - 0.273
   * - RLS SRAM wrapper registers
     - 0.451
     - 0.452
     - 0.029
     - 0.340
   * - RLS accumulators, g, g' and u
     - 0.389
     - 0.392
     - 0.022
     - 0.389
   * - RLS update lane registers
     - 0.373
     - 0.372
     - 0.025
     - 0.333
   * - RLS logic into operand registers (selection, pre-adds)
     - 0.177
     - 0.176
     - 0.012
     - 0.182
   * - RLS logic into the division by lambda
     - 0.141
     - 0.140
     - 0.010
     - 0.145
   * - RLS logic into accumulators and rows (g product sums, rounding)
     - 0.134
     - 0.134
     - 0.005
     - 0.435
   * - RLS clock gate cells
     - 0.065
     - 0.065
     - 0.012
     - 0.066
   * - RLS other logic (sequencer, rounding to the matrix, SRAM request)
     - 0.061
     - 0.061
     - 0.004
     - 0.064
   * - RLS logic into the difference stage (update product)
     - 0.057
     - 0.057
     - 0.003
     - 0.383
   * - RLS divider
     - 0.028
     - 0.028
     - 0.002
     - 0.029
   * - clock tree, always running
     - 0.738
     - 0.738
     - 0.738
     - 0.754
   * - clock trees of the other units
     - 1.227
     - 0.484
     - 0.103
     - 0.530
   * - input unit
     - 1.735
     - 0.821
     - 0.345
     - 0.826
   * - combiner
     - 2.200
     - 0.772
     - 0.023
     - 0.776
   * - history banks
     - 0.643
     - 0.238
     - 0.028
     - 0.226
   * - weight unit
     - 0.353
     - 0.348
     - 0.310
     - 0.338
   * - estimator
     - 0.140
     - 0.139
     - 0.117
     - 0.145
   * - the rest (register file, port, reset, top level)
     - 0.259
     - 0.196
     - 0.098
     - 0.205
   * - standard cells
     - 14.984
     - 11.443
     - 2.231
     - 10.062
   * - SRAM macros, left out
     - 1.274
     - 1.024
     - 0.005
     - 1.019

The RLS groups add up to 7.70 mW at five codes. Within them, the run 7
layout shows at five codes:

- Clock subtrees (wire and buffers) behind each RLS gate: control gate
  0.510 mW for 231 sinks, g multiplier half products 0.139, g lane 0.119,
  g operands 0.089, g output 0.060, accumulator 0.056, update multiplier
  half products 0.053, update lane 0.048, SRAM capture 0.047, and 0.14 for
  the rest.
- Register groups, internal power: a flop clocked in every cycle of an
  update costs about 3.5 uW, clock pin and data together. The largest groups
  were the SRAM write-data register (0.181 mW), the three slot delay stages
  (0.158), the window descriptor and ``P_INIT`` copies (0.102 and 0.085), all
  of them registers with an enable on the control clock that load a few times
  an update, then the six half-product registers of the g multiplier (0.091
  to 0.095 each), its output register (0.118 and 0.120) and the SRAM capture
  register (0.133).
- Selection multiplexers: the ``a22oi`` cells that feed RLS registers draw
  0.142 mW at five codes. Rotating the 432 bits of ``u``, ``g`` or ``g'``
  through their registers instead would clock them in every lane cycle, at
  about 3.5 uW a bit, so the multiplexers stay.
- Multipliers: the logic of the two RLS multipliers draws 1.35 mW, their
  registers 1.92 mW.
- Adders: the accumulate adder 0.134 mW, the division by lambda 0.140, the
  difference stage 0.057.
- SRAM wrapper: 0.452 mW in its registers and 0.047 in the capture subtree.
- Repair buffers: 0.707 mW in the RLS engine, most of them on the g
  multiplier's operand and half-product nets. In the whole block at five
  codes they are 1.14 mW: rebuffers 0.53, slew buffers 0.30, fanout buffers
  0.18, hold buffers 0.07, the rest 0.06.

Budget
------

A slot lasts 4.167 us, so 1 mW of load that runs in every slot is 4.17 nJ
per update. From run 7, one code costs C = (14.984 - 11.442) / 10 = 0.354 mW,
and the load that does not follow the codes is F = 11.442 - 5C = 9.67 mW.
The ratio ``(F + 5C) / (F + 15C)`` meets ``r`` while ``F <= C (15r - 5) /
(1 - r)``, which is 6.49 mW for 70% and 5.76 mW for 68%, the aim with 2
points of margin. Outside the RLS engine 1.97 mW of F is left, so the RLS
engine may draw 3.79 mW at five codes, 15.8 nJ per update, against 7.70 mW
(32.1 nJ) in run 7.

.. list-table:: RLS budget for 68%, mW at five codes
   :header-rows: 1

   * - Group
     - Run 7
     - Budget
     - f1aec3f
   * - multipliers, operand selection and accumulate logic
     - 3.59
     - 1.80
     - 3.07
   * - clock trees behind the RLS gates
     - 1.27
     - 0.60
     - 0.92
   * - repair buffers
     - 0.71
     - 0.35
     - 0.65
   * - SRAM wrapper registers
     - 0.45
     - 0.30
     - 0.34
   * - sequencer and held values
     - 0.63
     - 0.25
     - 0.26
   * - accumulators, g, g' and u
     - 0.39
     - 0.25
     - 0.39
   * - update lane registers
     - 0.37
     - 0.15
     - 0.33
   * - division, rounding and other logic
     - 0.20
     - 0.05
     - 0.21
   * - gate cells and divider
     - 0.09
     - 0.04
     - 0.10
   * - RLS engine
     - 7.70
     - 3.79
     - 6.26

Only the sequencer and held values reach their budget. Half of every other
group cannot come out of its structure alone, because most of it is the g
lane's 144 products in 144 cycles and their registers.

Changes
-------

Each change was estimated from the split (about 3.5 uW for a flop clocked in
every update cycle, about 2.2 uW of tree for each sink of the control clock)
and then measured on a whole routed layout of the branch. A whole layout run
takes about four minutes here, so no layout of the RLS engine alone was made.

.. list-table:: Routed, typical, standard cells
   :header-rows: 1

   * - Step (commit)
     - Estimate, five codes
     - Full load (mW)
     - Five codes
     - Idle
   * - run 7 (1d2aefc)
     -
     - 14.984
     - 76.4%
     - 14.9%
   * - 1. held values, slot tags and SRAM write data behind gates of their
       own, and no output registers in the RLS multipliers (7028d65)
     - -1.2 mW
     - 13.782
     - 74.1% (10.214 mW)
     - 14.7%
   * - 2. update product as a two-cycle path without its half-product
       register, slot tags from a counter pair, written words from the SRAM
       write-data register (f1aec3f)
     - -0.5 mW
     - 13.699
     - 73.5% (10.062 mW)
     - 15.7%
   * - 3. g pass shared by both multipliers, both two-cycle paths, no
       half-product registers (not kept)
     - -0.5 mW
     - 14.134
     - 73.7% (10.422 mW)
     - 16.4%
   * - 4. on step 2, the pass, index and word iterators and the windup flags
       behind gates of their own (not kept)
     - -0.15 mW
     - 13.751
     - 73.6% (10.118 mW)
     - 17.1%

Step 1. The P_INIT copy, k, the window descriptor, the final-slot flag and
the cycle count load a few times an update but had enables on the control
clock, which runs in every cycle of an update. They now sit behind a gate of
their own, as do the payload bits of the three slot delay stages (only their
valid bits stay on the control clock) and the SRAM write-data register. The
g multiplier lost its output register, and its halves are summed in the
accumulate step. The update multiplier lost its output register as well, and
its halves are summed into the difference stage. That stage now starts its
product in the second cycle of a word, so the product still meets the read
data at the capture register. The update takes 346 cycles instead of 348. The
control clock's subtree fell from 0.510 to 0.251 mW, and the RLS groups from
7.70 to 6.61 mW at five codes.

Step 2. The update lane needs a product only every other cycle, so its
half-product register went as well. Its product is now a two-cycle path from
the operand registers into the difference stage, declared in
``constraints/func.sdc`` and checked in simulation. The check was seen to
fail once on a bad input: with the operands loading in both cycles of every
word (``update_in_valid`` without ``word_phase``), the ``workload`` run in
Verilator stopped at 8.07 us, in the first update, with the check's message
and exit status 1. The g pass's slot tags
(36 bits in three stages) are now decoded from a second row and column
counter that runs three cycles behind the first, and ``pw_data`` is the SRAM
write-data register instead of a copy. The update multiplier and difference
stage fell from 1.28 to 1.04 mW and the RLS groups to 6.26 mW (26.1 nJ per
update). The whole five-code figure fell only 0.15 mW, because the
always-running clock tree of this layout drew 0.754 mW against 0.619 in step
1's.

Step 3 shared the g pass between the two multipliers, even columns on the g
lane's and odd ones on the update lane's (widened to 24 bits), so that both
could drop their half-product registers and take two cycles. It added 0.19 mW
to the RLS groups instead: the logic into the accumulators rose to 1.39 mW,
most likely because the unregistered products glitch through their whole
depth, and the repair buffers rose to 1.14 mW. It also grew the synthesized
area by enough to widen the die by one site (2261.76 um), past the die-area
goal. It was reverted.

Step 4 took the sequencer's iterators (pass row and column, the t and g'
indexes, the word iterator) and the twelve windup flags off the clocks that
run through the whole update. The RLS groups fell as estimated, from 6.26 to
6.11 mW, with the control clock's subtree at 0.235 mW and the sequencer at
0.191. In the same layout the always-running tree drew 0.958 mW against
0.754, with 71 buffers against 61 (28 of them 8x against 14), for the same
first-level gates and free flops. The whole block therefore drew more at all
three loads. Whether the new second-level gates made the tree builder pad the
root, or the tree only came out heavier by chance, was not found, so the
change was reverted and the committed RTL is that of step 2.

Not taken:

- Reading each off-diagonal word once in the g pass needs an accumulator for
  every row, which is the structure that the third pass left because the
  twelve rows drew 1.0 mW.
- Narrower products would change the arithmetic. ``P_q`` falls to about
  2^10 with strong fingers, so rounding ``P`` before the g product loses most
  of its precision there. ``u`` could lose 4 bits below the quantization of
  the pilot samples at no cost in accuracy, but the g lane's multiplier also
  forms ``g q`` with 18-bit operands, so the gain is about 0.3 mW and needs
  the g' pass moved to the other lane. Neither was done, and the model, the
  cases and the specification's arithmetic are unchanged.
- A g pass at half rate with a two-cycle product would lengthen the update
  to about 500 cycles, and the control clock then runs 45% longer, which
  takes most of the gain (estimated net 0.3 mW, not run).
- The layout's repair settings were not changed.

The floorplan sizes the die from the synthesized cell area at 53%, so the
smaller netlist of step 2 (1,628,662 um2 of cells against 1,647,461 at the
RTL freeze) gives a die of 2247.84 x 1402.38 um, 1.1% under the outline
frozen at 2261.28 x 1409.94 um. The die-area goal is a maximum, so it still
holds. Wires shorten by about half a percent, far below the changes above.

What limits five codes
----------------------

The RLS engine draws 6.26 mW at five codes against the 3.79 mW that 68%
needs (4.53 mW for 70%). The g lane alone, with its operand, half-product and
accumulator registers, the rows of ``g`` and ``g'``, its logic, its repair
buffers and its clock subtrees, is about 3.8 mW of it. Each g-pass cycle
forms a full 24 x 18 complex product, and the half-product register that
makes it fit the period costs about as much as it saves in glitches (step 3).
Meeting 70% needs the g lane's energy per product roughly halved, which is a
change of the number formats, or a g pass without a product in every cycle.

Idle
----

The idle figure depends on the always-running clock tree, which drew 0.62 to
0.96 mW in the five layouts measured here without any RTL change to its
sinks (the first-level gates and free-running flops are the same). The RLS
changes also lower full load by about 16 times what they save at idle, so the
idle ratio rises as five codes improve: at 13.70 mW full load, idle must stay
under 2.055 mW. The step 2 layout gives 2.148 mW (15.7%), the step 1 layout
2.022 mW (14.7%).

Weaknesses
----------

- The split shares a cell of logic equally among the register groups it
  feeds, so the logic figures of groups that share an adder (the accumulator,
  the row sums, ``t`` and the rows of ``g'``) are divided by rule, not by
  activity.
- Each power run warns at least a thousand times that a pin of the SPEF is
  not found (STA-1652). The thousand it prints are all on scan-enable
  buffers, whose nets then go without parasitics. They do not switch in the
  functional runs, so the figures should not move, but this was not traced.
  Run 7's power log shows the same.
- The two-cycle path rests on the written argument and a simulation check,
  not on a formal proof.

Not run
-------

- The whole sign-off run. Of the sign-off command, ``make verify`` (lock,
  design, bench, coverage, mutants) was run on commits f1aec3f and 24a764d
  and passes with the four known survivors, and the slack, exceptions,
  constrained, clocks and sdc checks were run on the step 2 layout (RTL of
  commit f1aec3f, built again at 24a764d). They pass with setup slack +0.348
  ns and hold slack +0.068 ns. The exceptions check notes that the two
  multicycle lines need the project's proof or assertion, which are the
  argument in the specification and the RTL's simulation check. The record
  check was not run, and ``runs/signoff.csv`` still holds the third pass's
  figures.
- The gate-level reset check and the scan shift on the new layouts. The
  step 2 layout, built again from commit 24a764d and identical in its power
  figures, was taken through ``make clock-report`` (insertion 2.04 to 2.33 ns
  and skew 0.29 ns at slow, routed, every SRAM within 0.09 ns of its
  registers), ``make equivalence`` (placed netlist equal to the RTL) and
  ``make gated-share`` (99.66% of 10,377 flops).
- The update cycles at D = 5 and D = 4 (254 and 178) follow from the
  schedule and were not simulated.
- A layout of the RLS engine alone.
