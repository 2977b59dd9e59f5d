Clock gates at the root of the tree (trial, not adopted)
========================================================

On the second pass the clock tree drew about 2.4 mW of idle's 4.5 mW. A walk
of the routed tree from the ``clk`` pin found 136 buffers on its ungated part,
which toggles every cycle: the 74 gates of ``clk`` sat beside their registers
all over the die, so the ungated trunk spanned the block, and the builder
padded it to balance 28 free-running flops against the deep gated subtrees.

The trial moved every gate of ``clk`` to the middle of the clock sinks before
the tree was built, held them there while the tree was built, and left gate
cloning off, so that the always-running tree ends at the gates. It ran in a
separate build folder from the second pass's placement; the change to the
clock-tree stage is not in the committed flow.

.. list-table::
   :header-rows: 1

   * - Figure (routed, typical)
     - Second pass
     - Trial
   * - full load, standard cells
     - 22.71 mW
     - 21.80 mW
   * - five codes / full load
     - 84.8%
     - 83.5%
   * - idle / full load
     - 19.8%
     - 16.0%
   * - worst SRAM clock against its registers, slow
     - 0.06 ns
     - 0.115 ns (bank 5), over the 0.1 ns limit

The idle ratio fell by almost four points and still misses 15%. Bank 5's clock
pin also drifted past its 0.1 ns balance with its registers. The next step is
the same placement of the gates with bank 5's branch balanced, together with
less always-running load (the 28 free flops), before the change goes into the
flow. Neither ratio can reach its limit from the tree alone: five codes need a
lower RLS energy per update (``power_estimate.rst``).

The third pass took this placement of the gates into the flow, with the free
flops at the root as well and with every register group's gate on the free
clock. Bank 5 then stays within 0.06 ns of its registers, and idle measures
17.1% (``power_third_pass.rst``).
