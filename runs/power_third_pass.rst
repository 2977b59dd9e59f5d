Power work of the third pass
============================

The power split of the second pass (``power_split.rst``) put most of the
five-code load on the RLS register groups and their clock tree, and most of
idle on the part of the tree that runs in every cycle. RTL changes and
two changes to the clock-tree stage were made, each measured on a complete
layout run. Every figure below is ``make power`` on the routed
netlist with the extracted SPEF, at typical, with the activity of the bench's
``workload``, ``five_codes`` and ``idle`` runs, and with every pin annotated.
The SRAMs are left out, as the specification asks.

.. list-table:: Routed, typical, standard cells
   :header-rows: 1

   * - Step (commit)
     - Full load (mW)
     - Five codes
     - Idle
     - Insertion delay, slow, routed (ns)
   * - second pass, rebuilt (3114a90)
     - 22.663
     - 84.7%
     - 19.8%
     - 2.26 to 2.55
   * - 1. clock gates of their own for the RLS and weight register groups (1cf0874)
     - 17.271
     - 79.4%
     - 17.2%
     - not measured
   * - 2. g pass row by row into one accumulator, g' rows isolated (29566ef)
     - 16.156
     - 78.2%
     - 20.0%
     - 2.50 to 2.87
   * - 3. group gates on the free clock (e95008b), gates at the tree's root
     - 15.456
     - 77.0%
     - 17.9%
     - 2.31 to 2.58
   * - 4. free-running flops at the root as well (c500d95)
     - 15.221
     - 76.7%
     - 17.1%
     - 2.00 to 2.27
   * - 5. group gates back behind their lane gates (bec265e)
     - 14.962
     - 76.3%
     - **14.5%**
     - 2.10 to 2.40

Step 5 is the RTL freeze (``README.rst`` in this folder, run 6). The last
layout of the pass (run 7) only widens the channels between facing banks
from 50 to 80 um, and measures 14.984 mW at full load, 76.4% at five codes
and 14.9% at idle. Its insertion delay is 2.17 to 2.46 ns at slow.

RTL changes
-----------

Synthesis had gated only 44 register bits of the whole block and left 3,953
bits with an enable that it took as late or untimed, so the RLS accumulators,
the rows of ``g`` and ``g'`` and the multiplier stages were clocked in every
cycle of their lane. Step 1 gives each of these groups a clock gate in the
RTL. Synthesis now reports 769 bits without a gate of its own.

After step 1 the twelve accumulator rows still drew 1.0 mW at five codes,
although each was clocked once in twelve cycles. Their shared input, the
accumulate adder, changed in nearly every cycle, and a flop whose clock is
held low still draws power in its master latch when its input changes. Step
2 reads the matrix row by row in the g pass, every off-diagonal word twice,
so that the products of one ``g_i`` arrive together and one accumulator
serves all rows. The pass keeps its 144 lane cycles and the sums are exact,
so ``g`` and the bench figures (348 and 356 cycles) are unchanged. The rows
of ``g'`` take the lane output through an AND that opens only in the scale
pass. The block lost 1,004 registers.

Step 2 also put every RLS register behind two gates in series, and the tree
builder balanced all sinks to that depth, so the routed insertion delay
reached 2.87 ns at slow, over the 2.7 ns limit. Step 3 moves the group gates
onto the free clock, with the lane enable ANDed into their enables. That put
about 50 more gates on the always-running tree. Once the clock-tree stage
gathered the first-level gates at the root (steps 3 and 4), the second gate
level cost only 0.13 ns of insertion delay, so step 5 puts the group gates
back behind their lane gates. The RTL of step 5 equals that of step 2.

Clock tree
----------

The always-running part of the tree is the net from the ``clk`` pin to the
first gates and the free flops. On the second pass it reached 74 gates beside
their registers all over the block. From step 3 on, the clock-tree stage
moves every gate of ``clk`` to the centroid of the clock sinks and holds it
there while the tree is built (the trial of ``clock_gates_at_root.rst``), and
from step 4 on the 28 free-running flops go there too. Before step 4 each far
free flop took a branch of its own, padded with delay buffers to the depth of
the gated branches. A walk of the routed tree of step 4 from the ``clk`` pin
finds 57 buffers on the always-running part (106 at step 3), drawing 1.0 mW
of idle's 2.6 mW, most of it in the 16x buffers that drive the clusters of
gates at the root. The SRAM clock pins stay within 0.06 ns of their
registers.

Attempts on step 4 that were not kept:

.. list-table::
   :header-rows: 1

   * - Attempt, on step 4
     - Idle
     - Five codes
     - Why not kept
   * - 8x and 16x buffers of the always-running part cut to 4x after the tree
     - 14.7%
     - 76.0%
     - skew 0.62 ns at slow (limit 0.6); the matrix SRAM 0.19 ns and banks 1,
       2 and 4 up to 0.14 ns from their registers (limit 0.1)
   * - the same, with buffers put back where a sink then came more than
       30 ps later than the median
     - not run to the end
     - not run to the end
     - all but one of 38 buffers went back
   * - tree built from 2x to 8x buffers only
     - 15.1%
     - 75.7%
     - insertion delay 3.19 ns
   * - tree built from 2x and 4x buffers only
     - 14.9%
     - 75.9%
     - insertion delay 3.74 ns
   * - 4x or 2x buffers driving the sink clusters
     - 17.4%, 17.0%
     - 76.4%, 76.5%
     - no gain in idle
   * - slew aim of 0.35 ns, or load ratio 1.2
     - 18.0%, 16.0%
     - 77.2%, 76.0%
     - insertion delay 3.59 and 3.28 ns
   * - gated branches first, then the always-running part from 2x and 4x
       buffers
     - 13.6%
     - 75.5%
     - insertion delay 3.52 ns, matrix SRAM 0.26 ns from its registers

Smaller buffers at the root met 15% for idle, but none of these runs kept
the clock limits. Step 5 meets it instead by taking the group gates off the
always-running tree.

Five codes
----------

From step 5, full load is 14.96 mW and five codes 11.42 mW, so each code
costs about 0.35 mW and the load that does not follow the codes is about
9.7 mW. For 70% that fixed load would have to fall to about 6.4 mW, a further
third, while the code-dependent units keep their power. A split of the
routed step 5 by instance name (mW at five codes, with the SRAMs) shows where
that load sits:

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Five codes
     - Idle
   * - clock tree buffers
     - 3.26
     - 2.52
     - 0.88
   * - logic without a register name (mostly datapath)
     - 2.60
     - 2.12
     - 0.02
   * - RLS g and update multipliers
     - 1.92
     - 1.92
     - 0.11
   * - RLS other registers
     - 1.42
     - 1.43
     - 0.10
   * - matrix SRAM with its wrapper
     - 1.37
     - 1.37
     - 0.03
   * - repair and port buffers of the layout
     - 1.47
     - 1.04
     - 0.15
   * - input unit
     - 1.43
     - 0.61
     - 0.19
   * - combiner
     - 1.26
     - 0.44
     - 0.01
   * - history banks
     - 0.72
     - 0.23
     - 0.00
   * - weight unit, clock gates, estimator and the rest
     - 0.63
     - 0.59
     - 0.48

The RLS engine's own registers and multipliers draw 3.3 mW at either load,
and most of the unnamed logic and a share of the tree are its datapath and
its clock. The instance sums come to 16.06 mW at full load, against 16.24 mW
in the check's own total. Fewer products or narrower words per update would
change the arithmetic that the specification fixes, and with it the model,
the cases and the RTL. That change was not made, and five codes stay open at
76.3% (76.4% on the last layout of the pass).
