Burin-GRAKE integration notes
=============================

``grake`` is delivered as one hard block for the modem top. These notes give
what the top needs to place, feed, clock and time it. The figures come from
the routed database of the first full pass (``runs/first_full_pass.rst``).

Outline and pins
----------------

The block is 2261.28 um wide and 1409.94 um high (3.19 mm2), a rectangle of
1.604:1. Its LEF abstract is ``grake.lef`` from ``make views``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``clk``
     - south edge, 40 um from the south-west corner, on Metal2
   * - finger stream (``fin_*``)
     - north edge, x = 805 to 1,131 um, east of the history bank stack in the
       west half
   * - soft symbols (``sym_*``)
     - east edge
   * - register port (``clk_cfg``, ``rst_cfg_n``, ``cfg_*``)
     - east end of the north edge
   * - ``rst_n``, ``test_mode``, ``scan_*``
     - south edge, east of the matrix SRAM

The clock pin lies under bank 0, which fills the corner. Inside the block the
pin runs about 210 um to a 16x buffer in the first row above that bank, which
drives a trunk on Metal5 and TopMetal1 to the root of the tree near the middle
of the block.

Signal pins and wires stay on Metal1 to TopMetal1. TopMetal2 is free for the
chip grid over the whole block.

Supplies
--------

``VDD`` and ``VSS`` are upright TopMetal1 straps, 2.2 um wide, across the
full height of the core. Straps of one net repeat every 75.6 um; the first
``VDD`` strap is at x = 61.48 um and the first ``VSS`` strap at x = 23.68 um.
The SRAMs are reached from them by Metal5 straps over the macros.

The top must drop TopMetal2 straps onto these straps. The block's IR-drop
check assumes horizontal TopMetal2 straps at a pitch of 100 um, ``VDD`` at
y = 50 + 100 k um and ``VSS`` at y = 100 + 100 k um, with a via at every
crossing. The specification allows 3% static drop on each rail, and that
limit is the block's own; the drop of the chip grid down to these crossings
comes on top of it and belongs to the top's budget.

Clocks
------

``clk`` (138.24 MHz) and ``clk_cfg`` (30.72 MHz) are asynchronous to each
other. The core tree's insertion delay is 2.15 to 2.41 ns at the slow
corner on run 10 (``runs/clock_corner.rst``), against the specification's
2.7 ns ceiling; the Liberty models include it.
In shift mode both clocks come from the tester at 40 ns and are taken as one
source.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block, each way
   * - ``fin_valid``, ``fin_data``, ``fin_ready``
     - 2.9 ns of the 7.234 ns ``clk`` period
   * - ``sym_valid``, ``sym_data``, ``sym_ready``
     - 3.6 ns of the ``clk`` period
   * - ``cfg_*``
     - 14.6 ns of the 32.552 ns ``clk_cfg`` period

The budgets count from the mean clock arrival at the block's registers. Each
port is driven or loaded through a buffer inside the block, and the models
were written with a 10 fF load and no driving cell.

Resets and test
---------------

``rst_n`` and ``rst_cfg_n`` are asynchronous, active low, and may be asserted
at any time; each is released inside the block through a two-flop
synchronizer. The top ties ``test_mode`` and ``scan_en`` low in functional
mode. In scan test, ``test_mode`` = 1 bypasses the reset synchronizers and
``scan_en`` = 1 shifts eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, of 1,476 or 1,477 flops each. The ``clk_cfg`` flops lead
one chain behind a lockup latch.

Views
-----

``make views`` writes the hand-off views into ``build/grake/views/``: GDS,
the routed netlist, the LEF abstract, a Liberty model for each of the slow,
typical and fast corners (each written in a session of its own), the SPEF
extracted with the platform's nominal rules, and the SDC. The SRAM timing in
the models rests on the kit's Liberty files, and the fast SRAM view is
characterized at -55 C against the cells' -40 C.
