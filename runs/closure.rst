Closure on the fixed outline
============================

Runs 11 and 12 build the whole block from an empty build folder, with every
change of this pass in: the RLS energy changes of the fourth power pass
(``power_fourth_pass.rst``), the late-beat rule of review finding S7
(``late_slot.rst``), and run 10's floorplan with ``clk`` at the south-west
corner (``clock_corner.rst``). The outline is the frozen one, 2261.28 x
1409.94 um, and the floorplan stage states 52.42% utilization for this
netlist (62,478 cells at synthesis, against 53.00% for the frozen RTL).

Run 11 (commit 173538b, the ECO stage before its change)
--------------------------------------------------------

The flow ran from synthesis to the GDS in 2 min 15 s on 8 threads. The
whole sign-off run gave SIGNOFF PASS with 29 checks, and the project checks
all passed but two:

.. code-block:: text

    FAIL u_rls.u_matrix.u_macro/A_CLK: 0.108 ns from its registers, over 0.1 ns
    clock report: 1 limit(s) broken at slow (insertion 2.7, skew 0.6, balance 0.1 ns)
    power: FAIL five_codes/workload 73.0%, limit 70%
    power: PASS idle/workload 14.4%, limit 15%

On the tree, before routing, the matrix SRAM's clock pin was 0.022 ns from
the flops around it. The routed tree put it 0.108 ns late. The pin hangs
alone on a 2x leaf buffer under the RLS control gate, at 2.08 ns, while the
flops within 60 um of the macro average 1.97 ns. The leaf buffer takes
0.16 ns of that.

Fix
---

The ECO stage now measures each SRAM clock pin against its neighbouring
flops on the extracted layout, as the clock report does. A pin more than
0.06 ns late whose leaf buffer drives it alone loses that buffer and joins
the branch above, if the estimate of the result stays within 0.06 ns. The
changed nets are routed again incrementally. Growing the leaf buffer was
tried first (2x to 4x, 8x and 16x): the larger input loaded the branch
above, and the offset went 0.108, 0.119, 0.086 and 0.091 ns, too little
margin to keep.

Run 12 (commit 951a69e)
-----------------------

.. code-block:: text

    eco: u_rls.u_matrix.u_macro clock 0.108 ns late, about -0.050 ns without leaf buffer clkbuf_leaf_5__000474_
    eco: after, setup 0.627 ns, hold 0.096 ns, 0 slew, 0 load and 0 fanout misses
    u_rls.u_matrix.u_macro     1.928   293   1.969   -0.041
    clock report: within limits at slow (insertion 2.7, skew 0.6, balance 0.1 ns)
    SIGNOFF PASS grake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Runs 11 and 12, routed
   :header-rows: 1

   * - Figure
     - Limit
     - Run 11
     - Run 12
   * - whole sign-off run
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 29 checks (``signoff_final.txt``)
   * - setup slack, slow, func (sign-off)
     - not negative
     - +0.569 ns
     - +0.612 ns
   * - hold slack, all corners (sign-off)
     - not negative
     - +0.068 ns
     - +0.084 ns
   * - ``clk`` insertion delay, slow
     - 2.7 ns
     - 1.874 to 2.157 ns
     - 1.874 to 2.157 ns
   * - ``clk`` skew, slow
     - 0.6 ns
     - 0.283 ns
     - 0.283 ns
   * - matrix SRAM clock against its flops, slow
     - 0.1 ns
     - +0.108 ns
     - -0.041 ns
   * - worst history bank against its flops, slow
     - 0.1 ns
     - +0.098 ns (bank 3)
     - +0.098 ns (bank 3)
   * - full load, standard cells, typical
     -
     - 13.190 mW
     - 13.190 mW
   * - five codes / full load
     - 70%
     - 73.0%
     - 73.0%
   * - idle / full load
     - 15%
     - 14.4%
     - 14.4%
   * - static IR drop, VDD / VSS
     - 3%
     - not read
     - 0.062% / 0.037%
   * - die area (goal)
     - 3,188,300 um2
     - 3,188,269 um2
     - 3,188,269 um2

The project checks of run 12 are ``make clock-report``, ``make
project-checks`` with the routed netlist, DEF and the hand-off SPEF
(gated-flop share 99.66%, utilization 61.93% after routing, fill excluded,
the four-state reset check, scan shift through all eight chains of 1,297 and
1,298 flops, and the three-load power check) and ``make views-check``. All
pass but the five-code ratio, which stays open in ``signoff/pending``. The
power figures are the same in both runs: the ECO moved one clock pin and
removed one buffer, and the power check reads three decimals.

Notes and what was not done
---------------------------

- The first global route of both runs ended 3 tracks over the adjusted
  capacity on three gcell edges beside bank 4, and the incremental route
  after repair 4 tracks on four edges. The router reports that every one of
  these edges still has free tracks, detailed routing ended with no
  violation, and sign-off's routing check passed. Run 10 on the frozen RTL
  had none, so the RLS netlist moved the congestion a little.
- Banks 3 and 5 clock 0.098 and 0.090 ns after their flops, close to the
  0.1 ns limit. Their leaf buffers drive other pins too, so the ECO leaves
  them.
- Hold at the fast corner is +0.084 ns, the thinnest margin of the run.
- The whole sign-off run reads the IR drop with the feed points that
  ``make sources`` wrote from this DEF. They are the positions that
  ``doc/integration.rst`` assumes for the chip grid's TopMetal2 straps.
