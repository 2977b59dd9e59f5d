First full pass of grake4
=========================

The first full pass takes ``grake4`` from its first synthesis
(``first_synthesis.rst``) through scan, the clock tree, routing and the GDS
to a whole sign-off run, with grake's flow and a floorplan of two facing
pairs of banks. Run 1 sized the die for 53% utilization at 1.6:1, and run 2
froze that outline and changed the spare grid.

Placement
---------

The placed design (``make place DESIGN=grake4``, with scan flops, clock gates,
the SDC's derates and the setup uncertainty) has a worst setup slack of
+0.42 ns at the slow corner on estimated wires, so no RTL change was needed.
The worst hold before the tree is -0.55 ns at the SRAMs' inputs, which the
tree stage repairs as in ``grake``. ``placed.png`` shows run 2's placement.

Clock tree
----------

The first routed trial let the tree builder choose its cells. It kept the
whole tree to the buffer family so that every way from the clock has alike
cells, and reported that this adds 31% to the tree's latency::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 31 % to the latency of the tree.

The routed insertion delay then reached 2.82 ns at the slow corner, over the
2.7 ns limit. ``grake``'s tree, with the same script, had been built from
buffers and inverters. ``grake4`` now gives the builder that list
(``CLOCK_TREE_CELLS`` in ``designs/grake4.mk``), and the insertion delay fell
to 2.24 ns in run 1.

.. list-table:: Clock report at the slow corner, routed (``make clock-report DESIGN=grake4``)
   :header-rows: 1

   * - Layout
     - ``clk`` first to last (ns)
     - Skew (ns)
     - ``clk_cfg`` (ns)
     - Worst SRAM against its registers (ns)
   * - trial, builder's own cells
     - 2.552 to 2.819
     - 0.267
     - 2.709 to 2.736
     - bank 3, +0.055
   * - run 1
     - 1.859 to 2.242
     - 0.383
     - 2.012 to 2.034
     - bank 3, +0.108
   * - run 2
     - 1.815 to 2.000
     - 0.184
     - 1.867 to 1.886
     - bank 3, +0.072

In run 1 the ECO stage's SRAM balance brought bank 3 only from 0.120 to
0.108 ns late, over the specification's 0.1 ns. Run 2's placement, changed by
the new spare grid, gave a different tree, and every SRAM is within 0.072 ns.
At the fast corner run 2's ``clk`` spans 0.790 to 0.868 ns.

Spare cells
-----------

Run 1 placed 62 groups on an 11 x 6 grid. The spare check found a cell at
the south edge just east of the matrix SRAM 152.6 um from the nearest
``tielo``, over the 150 um reach: the grid point over the SRAM's east end is
moved above the SRAM, and the corner beside it lies between groups. Run 2
uses 13 columns, which puts one point beside that end and one into the
channel west of the SRAM. It has 73 groups of 13 cells (949 cells, 1.34% of
the placed cells) and a worst reach of 135.0 um. A 12 x 6 trial left the
channel west of the SRAM 181.8 um from a spare, and 11 x 7 reached 151.2 um.

Sign-off
--------

Both runs went through the whole sign-off command (excerpts in
``signoff_first_pass.txt``). Every check of the layout, timing, power, IR
drop, DRC and LVS passed in both. The mutant check failed in both, with 25
of 30 mutants caught against 26 (``tests/grake4/survivors.rst``), and run 1's
record check failed because ``runs/signoff.csv`` had no row for
``grake4``. Run 2 was made with ``--record`` and wrote that row.

.. list-table:: Figures of both runs (sign-off command unless stated)
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, func, slow
     - +0.570 ns
     - +0.481 ns
   * - hold slack, fast
     - +0.087 ns
     - +0.078 ns
   * - static IR drop, VDD and VSS
     - 0.058%, 0.048%
     - 0.052%, 0.033%
   * - first global route, overflow at its end
     - 85 tracks on 51 edges
     - none
   * - detailed routing, DRC, LVS
     - clean
     - clean
   * - utilization, routed (``make utilization``)
     - 62.47% with spares
     - 62.54% with spares, 61.96% without
   * - flops behind clock gates (``make gated-share``)
     - 99.63% of 8,316
     - 99.63% of 8,316
   * - full load, five codes, idle (``make power``, typical, routed)
     - 7.237, 4.774, 1.055 mW
     - 7.315, 4.835, 1.108 mW
   * - five codes and idle against full load
     - 66.0%, 14.6%
     - 66.1%, **15.1%** (limit 15%)
   * - scan shift, reset check
     - pass, eight chains of 1,039 and 1,040 flops
     - pass, the same

Idle power
----------

Run 2 misses the idle limit by 0.1 point. Its free-running clock tree draws
0.416 mW at every load, against 0.363 mW in run 1, and that difference alone
is the miss. At four delays the full load is 7.3 mW against ``grake``'s 12.6,
while the clock entry's two 16x buffers, the trunk to the gates at the root
and the always-running part of the tree stay about the same, so they weigh
more. The power split by kind is in the build folder of ``make power``
(``build/grake4_checks/power/power_figures.rst``). Closure is the next work:
the always-running part of the tree and the clock entry are the first things
to look at.

Outline
-------

After run 1 the outline was frozen at the size it gave: 2019.36 x 1262.52 um,
2,549,546 um2, an aspect ratio of 1.599, with a core of 1999.20 x 1239.84 um.
The floorplan now takes it as fixed figures (``designs/grake4.mk``), and the
floorplan check holds the placed design to it. At the floorplan the netlist
fills 52.97% of the core, and 53.56% with the spares.

What is open
------------

- The mutant bar over all modules: 25 of 30 against 26.
- Idle at 15.1% of full load on run 2.
- The whole sign-off run of run 2 did not yet read the pending list, which
  now names the mutant miss; it was not run again.
