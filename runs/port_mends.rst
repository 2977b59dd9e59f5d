Run 19: six RTL mends in a new layout
====================================

Run 19 lays ``grake`` out from ``rtl/`` itself, after six faults seen at the
ports were mended in the RTL: the RLS update keeps ``P`` positive definite,
the window record expires rows so that no count 65,536 windows old matches, a
row written again keeps the exact delay mask, a final update keeps the
snapshot of its own final close, a replaced final vector counts its window as
dropped, and the register port acknowledges nothing while ``rst_n`` is
asserted and keeps ``cfg_rdata`` until ``cfg_ack`` falls. Release 1.4's base
layers and metal-only change no longer serve, so the Makefile builds the block
as it builds ``grake4``. The outline, the pin sides and regions, the
floorplan and the spare grid are unchanged, and ``clk`` stays at x = 40.2 um.
The pin placer spaces the other pins by the new netlist, so their positions
along the edges moved (``fin_data[0]`` from x = 1007.4 to 921.0 um, for
example), and the modem top must take the new LEF abstract. The flow ran at commit 52d6af7, and its ECO stage again at
1c2f6e9.

Size
----

Synthesis gives 72,353 cells, 12,379 of them registers, against 65,253 and
10,306 for release 1.4's RTL. The RLS engine grows by about 3,500 cells (the
24-bit gain, its shifts and rounding), the input unit by 1,440 flops of codes
owed by each delay and 33 row-valid flops, and the estimator by 432 flops of
the waiting snapshot. In the frozen outline the floorplan stage states 57.80%
utilization without the spares and 58.28% with them, against 52.93% and
53.42% before, and 69.21% after routing.

First pass
----------

The flow reached the GDS in about six minutes on seven threads. The whole
sign-off run gave SIGNOFF FAIL with 29 checks passed: ``rebuilt`` failed
because the committed views were release 1.4's, and ``record`` because every
figure moved with the new netlist. Both were expected. The project's clock
report failed one SRAM:

.. code-block:: text

    u_history.g_bank[2].u_bank.u_sram               2.333        272      2.209     0.124
    FAIL u_history.g_bank\[2\].u_bank.u_sram/A_CLK: 0.124 ns from its registers, over 0.1 ns

The bank's clock pin hangs alone on a leaf inverter (``sg13g2_inv_1``) under a
4x inverter that drives three other leaves. The ECO stage sized the leaf up to
``sg13g2_inv_4``, the best it could do, and estimated 0.100 ns, which routed
to 0.124 ns. A buffer at that place would have been skipped, but one inverter
can't be skipped without turning the clock over.

Fix
---

Where no size brings such a pin within 0.06 ns and the cell above the leaf is
an inverter too, the ECO stage now joins the pin to the net above both, which
has the same polarity, if that comes closer to the flops. For bank 2 the
estimate was -0.061 ns, and the routed result is -0.030 ns at the slow corner.
The same rule took ``grake4``'s bank 1 from 0.146 ns late to within limits.

.. code-block:: text

    eco: u_history.g_bank\[2\].u_bank.u_sram clock 0.132 ns late, 0.100 ns with its leaf inverter clkbuf_leaf_2__000521_ as sg13g2_inv_4
    eco: u_history.g_bank\[2\].u_bank.u_sram clock 0.132 ns late, about -0.061 ns above inverters clkbuf_8_0__f__000521_ and clkbuf_leaf_2__000521_
    eco: after, setup 0.308 ns, hold 0.097 ns, 0 slew, 0 load and 0 fanout misses

Result
------

.. list-table:: Run 19 against run 18 (release 1.4)
   :header-rows: 1

   * - Figure
     - Limit
     - Run 18
     - Run 19
   * - whole sign-off run
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 30 checks, figures recorded
   * - setup slack, slow, func
     - not negative
     - +0.406 ns
     - +0.249 ns
   * - hold slack, all corners
     - not negative
     - +0.087 ns
     - +0.083 ns
   * - ``clk`` insertion delay, slow
     - 2.7 ns
     - 1.984 to 2.232 ns
     - 2.055 to 2.369 ns
   * - ``clk`` skew, slow
     - 0.6 ns
     - 0.248 ns
     - 0.315 ns
   * - worst SRAM against its flops
     - 0.1 ns
     - 0.054 ns
     - 0.050 ns (bank 1)
   * - static IR drop
     - 3%
     - 0.050% VDD, 0.043% VSS
     - 0.058% VDD, 0.041% VSS
   * - five codes, idle
     - 70%, 15%
     - 69.6%, 12.6%
     - 69.3% (9.224 of 13.309 mW), 13.0% (1.737 mW)
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage
     - 90%
     - 97.3% lines, 93.4% branches
     - 97.6% lines, 93.9% branches

Five codes came out 0.092 mW under 70% of full load, against 0.046 mW on run
18. Full load and five codes both rose (13.309 and 9.224 mW against 12.592 and
8.768), mostly in the RLS engine's logic and the other units' clock trees. A
layout of release 1.4's RTL through this flow (commit 4d2e320, not signed
off) gave 70.0% (8.712 of 12.447 mW) against run 18's 69.6%, so the ratio
moves by a few tenths of a point from one placement and tree to the next.

Open
----

The first global route ends its congestion passes with 150 tracks over the
adjusted capacity on 83 gcell edges, every one with free tracks, in the
channel between history banks 2 and 3 and the combiner. The incremental route
after repair leaves 22, and detailed routing and the ECO's reroute end with no
violation. A trial with routability-driven global placement (not committed)
gave the same overflow, and its log shows why: at 57.8% the placer raises the
target density from 0.60 to 0.67 for the free area anyway. The floorplan was not changed, so the run went to the GDS with
that overflow.

grake4, run 4
-------------

``grake4`` takes the same RTL at four delays (63,426 cells against 57,937),
and its run 4 went through the same flow at the same commits. The ECO stage's
new rule took history bank 1's clock pin from 0.146 ns late to within limits,
where the leaf inverter alone reached 0.127 ns. The whole sign-off run gave
SIGNOFF OPEN with 29 checks passed and the mutant check open, as on run 3
(25 of 30 caught against 26, the same five survivors, proved equal by the
project's miters), and recorded its figures. The clock report, every project
check and the views check passed.

.. list-table:: grake4 run 4 against run 3
   :header-rows: 1

   * - Figure
     - Limit
     - Run 3
     - Run 4
   * - setup slack, slow, func
     - not negative
     - +0.449 ns
     - +0.252 ns
   * - hold slack, all corners
     - not negative
     - +0.083 ns
     - +0.068 ns
   * - ``clk`` insertion delay and skew, slow
     - 2.7 ns, 0.6 ns
     - 2.035 to 2.234 ns, 0.199 ns
     - 2.216 to 2.515 ns, 0.298 ns
   * - worst SRAM against its flops
     - 0.1 ns
     - 0.061 ns
     - 0.059 ns (bank 0)
   * - five codes, idle
     - 70%, 15%
     - 65.3%, 13.7%
     - 65.8% (4.865 of 7.390 mW), 13.6% (1.007 mW)
   * - utilization at floorplan
     - 53% at the freeze
     - 52.97%
     - 57.34% (57.93% with the spares)

Its first global route also ends with 219 tracks over the adjusted capacity
on 131 edges, all with free tracks, and 52 after the repairs. Detailed routing
ends clean.
