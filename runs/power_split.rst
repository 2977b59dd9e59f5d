Power split of the routed second pass
=====================================

The flow was run again from a clean build folder on commit 3114a90 (the RTL
and flow of the second pass, commit bb9a9c3), through ``make gds``, and the
power check ran on the routed netlist with the extracted SPEF (``make power``
with ``CHECK_NETLIST``, ``CHECK_DEF`` and ``CHECK_SPEF`` of the final stage).
The ratios repeat those of the second pass to within 0.1 point.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Ratio to full load
     - Limit
   * - workload
     - 22.663
     -
     -
   * - five_codes
     - 19.195
     - 84.7%
     - 70%
   * - idle
     - 4.481
     - 19.8%
     - 15%

Every pin of the routed netlist got its activity from the simulation in this
run (100.0% annotated in each of the three runs), where the second pass had
reported 92.5%. The cause of the earlier figure was not traced, since the
netlist and the activity files of that run are gone with its machine.

Split by register group
-----------------------

The power of every instance was then read from the same netlist, SPEF and
activity, and summed by the register group in the instance name. Cells
that synthesis left without a name (the combinational logic) are one group,
and so are the cells that layout added. The SRAM macros are included here,
so the totals are 23.62, 19.90 and 4.49 mW.

.. list-table:: mW at typical, routed
   :header-rows: 1

   * - Group
     - workload
     - five_codes
     - idle
   * - clock tree buffers
     - 6.03
     - 5.36
     - 2.56
   * - unnamed logic
     - 3.12
     - 2.65
     - 0.24
   * - RLS g lane multiplier
     - 1.53
     - 1.52
     - 0.09
   * - repair buffers of timing
     - 1.32
     - 1.08
     - 0.09
   * - matrix SRAM and its wrapper
     - 1.00
     - 1.00
     - 0.03
   * - RLS g accumulators (I and Q)
     - 1.83
     - 1.84
     - 0.13
   * - RLS update lane multiplier
     - 0.85
     - 0.85
     - 0.06
   * - history banks
     - 0.76
     - 0.26
     - 0.03
   * - RLS g and g' vectors
     - 1.38
     - 1.38
     - 0.10
   * - weight unit multiplier and accumulators
     - 0.39
     - 0.38
     - 0.38

Almost all of the five-code load is the RLS engine and the clock tree that
feeds it, and both do the same work at five codes as at fifteen. The RLS
register groups are clocked in every cycle that their lane runs, although
each accumulator row is written once in twelve cycles of the g pass and each
row of g and g' once an update.

Clock gates from synthesis
--------------------------

Synthesis gates the enables of only 44 register bits in the whole block and
reports 3,953 bits whose enable it takes as late or untimed (note SEQ-011 in
the synthesis log). The same engine synthesized as a block of its own, with
the core clock and all its inputs timed, gets 445 gates for 3,347 bits. With
the block's own constraints reduced to the two clocks and the case analysis,
or with a relaxed core period (8.5 ns), the count stays at 3,953, so neither
the timing margin nor the exceptions of the constraints are the cause. The
cause was not found in this session.

Next step
---------

Instead of relying on inferred gates, the RLS register groups get their own
clock gates in the RTL, one per accumulator row and per row of g and g', and
one per pipeline stage of each complex multiplier, each enabled from a flop.
From the split, that removes most of the 3.2 mW of the accumulators and
vectors and a share of the tree's leaves, which is estimated to bring five
codes to about 80%. The 70% limit then still needs lower RLS energy per update,
as ``power_estimate.rst`` says. Neither change has been made, so both power
ratios stay open.
