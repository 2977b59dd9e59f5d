Power work of the fifth pass
============================

Run 12 signed off with five codes at 73.0% of full load (limit 70%) and idle
at 14.4% (limit 15%). This pass went after the load that does not follow the
code count again, this time by register bits per product, by flops that run
on the free clock or see a changing input behind a closed gate, and by two
flow settings. Every figure is ``make power`` on a layout built from an empty
build folder (``make gds``, ``make views``), routed, with the extracted SPEF,
at typical, standard cells only, with the activity of the bench's
``workload``, ``five_codes`` and ``idle`` runs.

The flow repeats exactly: main's RTL rebuilt in three other build folders gave
run 12's three figures to the last digit. Any netlist change, however, builds
a new clock tree, and units whose RTL did not change then move by up to 0.1 to
0.2 mW, mostly in their clock branches. The always-running tree of the split
(the buffers between the pin and the first gates of ``clk``) drew between
0.27 and 0.42 mW in the layouts below, and the weight unit 0.40 in one layout
and 0.53 in the next with the same RTL. A change is therefore judged by the
groups of the split that it touches, and the block's figures are those of the
layout that was built.

.. list-table:: Routed, typical, standard cells (mW)
   :header-rows: 1

   * - Step (commit)
     - Full load
     - Five codes
     - Idle
     - Kept
   * - run 12 (fe26645)
     - 13.190
     - 9.631 (73.0%)
     - 1.900 (14.4%)
     -
   * - 1. record-row gates below the input unit's gate (612e94d)
     - 13.382
     - 9.626 (71.9%)
     - 1.705 (12.7%)
     - yes
   * - 2. synthesis with a weight on power, five-code activity
       (``runs/synth_power.rst``)
     - 13.639
     - 9.802 (71.9%)
     - 1.842 (13.5%)
     - no
   * - 3. g lane registers three whole products (30e2606,
       ``runs/g_lane_products.rst``)
     - 13.268
     - 9.513 (71.7%)
     - 1.951 (14.7%)
     - yes
   * - 4. g pass in blocks of four rows with u held, four accumulators
     - 13.378
     - 9.781 (73.1%)
     - 1.831 (13.7%)
     - no
   * - 5. placement density 0.75 on step 1
     - 12.971
     - 9.327 (71.9%)
     - 1.650 (12.7%)
     - no
   * - steps 1 and 3
     - 12.999
     - 9.295 (71.5%)
     - 1.795 (13.8%)
     -
   * - 5. placement density 0.75 on steps 1 and 3
     - 13.164
     - 9.385 (71.3%)
     - 1.842 (14.0%)
     - no
   * - 6. difference stage isolated from the read data, on steps 1 and 3
       (7a5ff82)
     - 12.766
     - 9.041 (70.8%)
     - 1.691 (13.2%)
     - yes
   * - 7. sequencer iterators and windup flags behind gates of their own, on
       step 6 (b6598d6)
     - 12.850
     - 9.054 (70.5%)
     - 1.693 (13.2%)
     - yes
   * - 8. data inputs of rarely loaded registers zeroed outside their loads,
       on step 6 (2e55a4f)
     - 12.792
     - 9.051 (70.8%)
     - 1.738 (13.6%)
     - yes
   * - 8a. as 8, the accumulator's input zeroed as well
     - 12.701
     - 8.935 (70.4%)
     - 1.635 (12.9%)
     - no
   * - steps 1, 3, 6, 7 and 8 (0515295), run 13
     - 12.611
     - 8.866 (70.3%)
     - 1.617 (12.8%)
     -
   * - 9. register-file gates below one gate of their own (fd3b9ae) and
       10. slot timer with four free-running Gray bits (98bcb1c), run 14
     - 12.590
     - 8.793 (69.8%)
     - 1.583 (12.6%)
     - yes

Step 1. The input unit's 32 record-row gates took the free clock, so their
clock pins and the tree to them ran in every cycle, also between allocations.
They now hang below the unit's own gate, which is open in every cycle in which
a row's select flop is set (a beat's decode cycle and the two stages behind
it). The free-running clock tree of the power report's kinds (both clocks)
fell from 0.547 to 0.393 mW and the clock-gate cells at idle from 0.164 to
0.099 mW. Idle fell from 1.900 to 1.705 mW, which
leaves room for the RLS cuts that lower full load.

Step 2 gave synthesis a weight on power, judged on the ports of the five-code
run. With every register kept, it could only remap and resize, and saved about
0.12 mW in the RLS logic while the new clock tree drew more (its own record
has the split).

Step 3 moved the g lane's pipeline cut to where fewer bits cross it: three
whole products (127 bits) in place of six half products (201 bits). The RLS
engine fell from 6.16 to 5.88 mW at five codes, and setup still meets with
0.74 ns to spare into the product registers.

Step 4 took the g pass in blocks of B rows, column by column within a block,
so that ``u_j`` stays on the multiplier for B products and its operand
registers sit behind a gate of their own. Each row of a block then needs its
own accumulator. At B = 4 the held operand saved 0.11 mW in the operand
registers and only 0.04 mW in the multiplier, because the 24-bit P side still
changes in every cycle, while the four accumulators, their selection and
their repair buffers cost more. B = 2 lost 0.09 mW, and B = 4 without an AND
in front of the idle accumulators lost 0.52 mW. Step 4 was not kept, and no
layout of B = 12 was made, since it would save at most 0.05 mW more on the u
side for 828 more accumulator flops.

Step 5 raised the global placement's target density from 0.60 to 0.75, so
that connected logic packs closer on the fixed die. It lowered all three loads
by about 3% on the layout of step 1, which leaves the ratios unchanged, and on
steps 1 and 3 together it drew 0.09 mW more at five codes than the same RTL at
0.60. That is within the layout spread, so the flow keeps 0.60.

Step 6. The difference stage of the update lane takes the capture register's
P, and the capture register loads in every cycle of the g pass, so the stage's
41-bit subtractors switched through 144 cycles an update whose results were
never taken. The read data now reaches them through an AND that is open only
while the update lane runs (``update_lane_enable``, a flop). The logic into
the difference stage fell from 0.365 to 0.347 mW and the update lane's
registers from 0.334 to 0.292 mW. The layout's always-running tree came out at
0.288 mW, so most of the step's 0.25 mW at five codes is spread.

Step 7 redid step 4 of the fourth pass on this RTL. The g-pass row and column
counters with the counters three cycles behind them, the t and g' pass
indexes, the update pass's word iterator and the twelve windup flags moved
behind five second-level gates, so that the control clock drives 33 flops
instead of 73. The sequencer fell from 0.266 to 0.172 mW and the windup flags
from 0.025 to 0.002 mW, about 0.09 mW in the groups that the change touches.
The control gate's subtree did not shrink (0.234 against 0.231 mW): it lost
only three of its 37 buffers, because its remaining sinks still reach from the
matrix SRAM at the south edge to the cycle counter, which the placer puts next
to the register file near the north edge. The always-running tree did not
grow this time (0.274 mW), so the 0.958 mW of the fourth pass's step 4 was
layout spread.

Step 8. A positive-edge flop behind a closed gate holds its clock low, so its
master latch is transparent and every change at its D pin still switches it.
On step 6's five-code activity the registers that load a few times an update
but take a bus that changes in every cycle saw about 626,000 D-pin changes in
the two power windows that never reached Q: ``t_sum``, the rows of ``g`` and
``g'``, the row sums, the weight accumulator rows and the weight unit's
holding register. Each now takes its input through an AND with its own
enable, ``D = load ? value : 0``, placed at the register, so that the shared
bus fans out into AND inputs. The rows of ``g'`` AND with their index match
alone, because with the whole enable synthesis found the shared scale-pass
AND redundant and dropped it. The status register ``UPDATE_CYCLES`` no longer
follows the running count, and the SRAM's write data stays on the new word
between writes. The wasted changes fell to about 48,000, and the groups that
the change touches fell by about 0.12 mW at five codes on each of three
layouts. The ANDs cost about 3,600 cells (1.8% of the area). Zeroing the
accumulator's input as well (8a) saved only 0.004 mW in its registers, since
it loads in nearly every lane cycle, and was left out.

Run 13 is the RTL of steps 1 to 8, built from an empty build folder. Five
codes draw 8.866 mW, 70.3% of the full load of 12.611 mW, and idle 1.617 mW,
12.8%. The 70% limit is missed by 0.04 mW at five codes against this full
load, or 0.13 mW of the load that does not follow the code count, since a cut
there lowers full load as well. Its whole sign-off run gave SIGNOFF PASS with
29 checks (setup +0.328 ns, hold +0.087 ns, IR drop 0.058%), after the ECO
stage had sized up the leaf inverters of five banks (``README.rst`` in this
folder).

Steps 9 and 10 take two pieces of the always-running load. The register
file's eight gates took the free clock and open only for a register-port
write or a status event; they now hang below one gate whose enable is the OR
of theirs, and the register file's gate cells fell from 0.017 to 0.002 mW at
every load. The input unit's slot timer ran ten flops on the free clock. Its
upper six bits now move on the carry of the low four, behind a gate whose
enable flop is set one cycle ahead, and a kept beat clears both parts, so the
timer still closes a slot exactly 576 cycles after the last kept beat. A
simulation of both forms side by side agreed on every timer pulse over four
million random cycles (1,510 pulses), and every bench run passes. The low
four bits are held in Gray code: on a first layout with a binary count, the
repair buffers on their wires from the root into the input unit were the
largest part of what was left. The timer's flops, gate, logic and buffers
fell from 0.149 to 0.097 mW at five codes. Together the two steps take about
0.07 mW off the touched groups.

Run 14 is the RTL of all seven kept steps, built from an empty build folder
through the routed database, with the ECO stage of run 13. Five codes draw
8.793 mW, 69.8% of the full load of 12.590 mW, and idle 1.583 mW, 12.6%. Both
limits hold. Its whole sign-off run gave SIGNOFF PASS with 29 checks (setup
+0.401 ns, hold +0.069 ns, IR drop 0.064% on VDD and 0.046% on VSS), and every
project check passes on it (``README.rst`` in this folder). The margin at five codes is 0.02 mW, and the two last steps gave
about 0.07 mW of the 0.08 mW by which run 13's figure fell. The rest, and the
margin, lie within the spread of a new layout: the always-running tree of run
14 has 65 buffers against 49 on run 13, and the RLS engine's repair buffers
came out 0.07 mW lower with the same RTL. A change of the netlist or of the
layout's settings can therefore move five codes back over 70%, and every new
layout must be measured again.

What limits five codes
----------------------

The RLS engine draws about 5.5 mW at five codes on runs 13 and 14, against
6.16 mW on run 12. Its largest parts are the g lane's multiplier logic (0.78 mW), its
operand and product registers (1.05 mW), the repair buffers that the
operands' fan-out and the multipliers' timing need (0.67 mW), and the clock
branches behind the lane, group and control gates (0.85 mW). All of these
follow from one 24 x 18 complex product in every cycle of the g pass. The
remaining cut that this pass found, the span of the control clock's
subtree (its sinks reach from the matrix SRAM at the south edge to the cycle
counter, which the placer puts beside the register file near the north edge),
was not tried. A margin beyond the layout spread needs a cut of the product
itself, with narrower operands, a change of the specification's number
formats that this pass did not make.

Weaknesses
----------

- Five codes pass on run 14 by 0.02 mW (69.8%), well inside the layout
  spread, so the figure holds for this layout only.
- Every layout of this pass differs from the one before in its clock tree, so
  a change worth less than about 0.1 mW can't be told apart from the spread
  on one layout. The kept steps were judged by the groups they touch, each of
  which moved the same way on two or three layouts.
- Step 8 zeroes the inputs of registers that have no reset. Their values
  before their first load are unchanged (unknown), and every bench run and
  the four-state reset check read them only after a load.
- The power split shares a cell of logic equally among the register groups it
  feeds, as in the fourth pass.

Not run
-------

- A layout of the operand-stationary order at B = 12.
- A placement region for the RLS engine: a trial region holding the engine's
  named cells above the matrix SRAM was placed by the tool as a domain of its
  own, which left the unnamed logic of the multipliers outside it (setup at
  global placement -0.88 ns), and it was stopped before routing.
- The number-format change for the g lane's product.
- A layout of step 9 or step 10 alone. Their savings are read from the split
  of run 14 and of a first layout of both with a binary low count (12.685,
  8.885 and 1.746 mW, five codes at 70.04%), whose always-running tree came
  out with 102 buffers.
- Gating the register port's flops on ``clk_cfg``: those that change only
  during an access already sit behind its hold and read-data gates, and what
  runs free (the handshake and synchronizer flops, about 0.02 mW) must see
  the clock.
