Whole products in the g lane multiplier
=======================================

The g lane takes one 24 x 18 complex product in every cycle of the g, t and
g' passes. Its first stage held six half products (201 bits) that were
clocked in every one of those cycles and drew 0.687 mW at five codes on run
12, more than any other register group of the RLS engine. The cut was moved so
that fewer bits cross it, without changing the arithmetic.

The g lane's multiplier now registers the three whole products, ``ac`` and
``bd`` in 42 bits and the low 43 bits of ``(a + b)(c + d)``, 127 bits in all.
The accumulate step adds three terms for the real part and four for the
imaginary part, where it added five and seven halves. The update and weight
lanes keep the half products (``HALF_PRODUCTS`` of ``grake_cmul``, 1 by
default). The latency, the sequencer and the tags are unchanged, the bench
passes all 16 cases and the update still takes 346 cycles.

A second form was tried on the same base and not kept. It drops the pre-adds
and registers only ``ac - bd`` and ``ad + bc`` (85 operand and 86 product
bits). Its registers drew 0.27 mW less than those of the whole products, but
the four-product logic drew 0.28 mW more and its repair buffers 0.37 mW more,
so the RLS engine drew 6.03 mW at five codes.

Every layout was built from an empty build folder (``make gds``, ``make
views``), and the power is ``make power`` at typical with the bench's
activity, standard cells only. Run 12 is the baseline at commit fe26645.

.. list-table:: Routed, typical, standard cells (mW)
   :header-rows: 1

   * - Layout
     - Full load
     - Five codes
     - Idle
     - RLS engine, five codes
     - g lane multiplier, five codes
     - Setup, hold (ns)
   * - run 12, half products
     - 13.190
     - 9.631 (73.0%)
     - 1.900 (14.4%)
     - 6.159
     - 2.578
     - +0.612, +0.084
   * - whole products (kept)
     - 13.268
     - 9.513 (71.7%)
     - 1.951 (14.7%)
     - 5.884
     - 2.373
     - +0.532, +0.079
   * - four products, no pre-adds
     - 12.997
     - 9.436 (72.6%)
     - 1.849 (14.2%)
     - 6.030
     - 2.699
     - +0.444, +0.080

In the split of the kept layout at five codes, the product registers fell
from 0.687 to 0.458 mW and the logic into the accumulators and rows from
0.411 to 0.269 mW. The logic into the product registers rose from 0.764 to
0.828 mW, the clock trees behind the RLS lane and group gates from 0.621 to
0.652 mW and the RLS repair buffers from 0.646 to 0.662 mW.

The RLS engine is 0.275 mW lower, but five codes fell only 0.118 mW, because
the rest of the block drew 0.157 mW more on this layout. Most of that is the
weight unit (0.528 mW against 0.399) and the input unit (1.327 against
1.265), whose RTL did not change. The gated clock branches came out 0.17 mW
heavier, and the four-product layout had the weight unit back at 0.396 mW, so
this is the spread between layouts that the fourth pass also saw. With the
rest of the block as on run 12, the whole products would give about 72.4% at
five codes. The 70% limit is still missed.

Synthesis at the slow corner (before repair, wires by fan-out) gives the
following slacks, which lie about 1.7 ns under the routed ones:

.. list-table:: Synthesis
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Into the product registers (ns)
     - Into the accumulators (ns)
   * - run 12, half products
     - 62,485
     - 10,377
     - 1,629,320
     - -0.85
     - -0.83
   * - whole products
     - 61,914
     - 10,304
     - 1,619,837
     - -1.09
     - -1.14
   * - four products, no pre-adds
     - 62,976
     - 10,219
     - 1,627,157
     - -0.69
     - -0.31

On the routed whole-product layout at the slow corner, the worst path into
the product registers has +0.74 ns and the worst into the accumulators and
row sums +0.77 ns. The block's worst setup path lies in the history banks.
The floorplan utilization is 52.11% on the fixed die, and the placed netlist
passes ``make equivalence``.

Not run: the whole sign-off run, the gate-level checks, the clock report and
the scan checks. The slack check was run on both layouts, the bench on the
RTL of both.
