Power estimate on the placed netlist
====================================

``make power`` on the placed, scan-stitched netlist of commit 723141a, at the
typical corner with wires estimated from the placement and no clock tree.
Activity comes from the simulator running the bench's ``workload``,
``five_codes`` and ``idle`` cases on that netlist, over windows 1 and 2 of each
run (18,432 cycles in steady state). SRAM power is left out, as the
specification asks for standard-cell power. These are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Ratio to full load
     - Limit
   * - workload (15 codes, update every slot)
     - 14.923
     -
     -
   * - five_codes (5 codes, update every slot)
     - 12.020
     - 80.6%
     - 70%
   * - idle (no codes, update once a window)
     - 2.029
     - 13.6%
     - 15%

The five-code ratio fails, close to the 83% that the design review predicted
(finding S3). A split by unit shows why. The RLS engine and the repair buffers
of its datapath take about 9.7 mW of the 15.9 mW that the block draws at full
load (SRAMs included in this split), and they do the same work at five codes
and at fifteen. The units whose work follows the code count (input, history,
combiner) carry about 4.7 mW, of which five codes keep a third.

.. list-table:: Split by unit, mW, cells and SRAMs
   :header-rows: 1

   * - Unit
     - workload
     - five_codes
     - idle
   * - RLS engine
     - 6.23
     - 6.22
     - 0.59
   * - unnamed logic and buffers (mostly datapath)
     - 5.05
     - 4.23
     - 0.39
   * - input unit
     - 1.65
     - 0.74
     - 0.27
   * - combiner
     - 1.37
     - 0.49
     - 0.01
   * - history banks
     - 0.80
     - 0.27
     - 0.03
   * - weight unit
     - 0.62
     - 0.61
     - 0.60
   * - estimator, registers, port, resets
     - 0.17
     - 0.17
     - 0.15

For the five-code ratio to reach 70%, the fixed power would have to fall
from about 11.2 mW to 5.8 mW. Within the RLS engine the flops take about
4.6 mW, and of those the multiplier pipelines (2.0 mW) work on every lane
cycle. Gating the accumulators and the g and g' vectors one register group at
a time would save about 1.3 mW, which gives about 78%. Synthesis turns few
register enables into clock gates here (44 bits), because most enables are
late at the slow corner or belong to kept registers. Reaching 70% needs
less RLS energy per update: narrower operands where the model allows, or
fewer products per update. Both change the bit-exact model and the RTL, and
neither was done in this pass, so the five-code ratio stays open.

The idle ratio holds on the placed netlist, which has no clock tree. A first
trial on the routed netlist (``final.v`` simulated with the same cases, so
the tree's buffers carry their real, gated activity, and the extracted SPEF)
gave 22.85 mW at full load, 19.31 mW at five codes (84.5%) and 4.18 mW in
idle (18.3%). The clock tree draws 2.4 mW of idle's 4.2 mW, so the idle ratio
fails too once the tree is built. That split points at the part of the tree
that runs whatever the gates do.
