Power work of the sixth pass
============================

Run 14 signed off with five codes at 69.8% of full load, 0.02 mW inside the
limit and well inside the 0.1 to 0.2 mW by which any new layout moves. This
pass aimed at 68%, two points of margin, with the arithmetic, the number
formats and the bench unchanged. Every figure below is ``make power`` on a
layout built from an empty build folder (``make gds``, ``make views``),
routed, with the extracted SPEF, at typical, standard cells only, with the
activity of the bench's ``workload``, ``five_codes`` and ``idle`` runs. The
group figures are ``make power-split`` on the same layout.

Budget
------

At run 14's loads, 68% needs the load that does not follow the code count to
fall by 0.73 mW, since such a cut lowers full load as well:
``(8.793 - x) / (12.590 - x) = 0.68`` gives ``x = 0.73`` mW. One update every
576 cycles of 7.234 ns makes that 3.0 nJ of the RLS engine's 22.9 nJ per
update. A cut in the input unit, the combiner or their clock trees does not
help, because those fall more at full load than at five codes and the ratio
rises. The engine's largest groups at five codes on run 14:

.. list-table:: RLS engine at five codes, run 14
   :header-rows: 1

   * - Group
     - uW
     - nJ per update
     - Cut tried
   * - g lane multiplier logic
     - 804
     - 3.35
     - four real products (step 1)
   * - repair buffers (2,136 rebuffers, 149 slew and 368 fanout buffers)
     - 606
     - 2.52
     - (steps 1 and 4 moved them)
   * - multiplier operand registers
     - 585
     - 2.44
     - x held over two products (step 3)
   * - clock trees behind the lane and group gates
     - 563
     - 2.35
     - SRAM beside the lanes (step 2)
   * - multiplier stage registers
     - 480
     - 2.00
     - four products (step 1), no stage register (step 4)
   * - SRAM wrapper registers (capture, request, write data)
     - 328
     - 1.37
     - one read a word (step 3)
   * - g lane accumulate logic
     - 294
     - 1.22
     -
   * - control clock subtree
     - 260
     - 1.09
     - control cells beside the lanes (steps 2a and 6)

Steps
-----

.. list-table:: Routed, typical, standard cells (mW)
   :header-rows: 1

   * - Step
     - Full load
     - Five codes
     - Idle
     - Kept
   * - run 14 (eb2ef6c)
     - 12.590
     - 8.793 (69.8%)
     - 1.583 (12.6%)
     -
   * - 1. g lane with four real products, real and imaginary parts registered
     - 12.952
     - 9.004 (69.5%)
     - 1.582 (12.2%)
     - no
   * - 2. matrix SRAM in the south-east corner, under the lanes
     - 13.014
     - 9.006 (69.2%)
     - 1.617 (12.4%)
     - no
   * - 2a. as 2, the control clock's cells in a region over the SRAM
     - 12.370
     - 8.662 (70.0%)
     - 1.519 (12.3%)
     - no
   * - 3. each stored word read once in the g pass, with a mirror product
     - 12.827
     - 9.002 (70.2%)
     - 1.652 (12.9%)
     - no
   * - 4. g lane product as a two-cycle path, one product every other cycle
     - 12.663
     - 8.904 (70.3%)
     - 1.607 (12.7%)
     - no
   * - 5. bank pair channels of 100 um instead of 80 um
     - 12.460
     - 8.664 (69.5%)
     - 1.526 (12.2%)
     - yes
   * - 6. as 5, the control clock's cells in a small region east of the SRAM
     - 12.337
     - 8.590 (69.6%)
     - 1.524 (12.4%)
     - yes
   * - run 15, step 6 with the ECO stage sizing the matrix SRAM's padding
       clock buffer (clean checkout of 0083b07)
     - 12.342
     - 8.596 (69.6%)
     - 1.524 (12.3%)
     -
   * - 4 and 6 together
     - 12.803
     - 9.012 (70.4%)
     - 1.604 (12.5%)
     - no

Step 1 formed ``ac - bd`` and ``ad + bc`` each as one sum of two products and
registered the two 43-bit parts (86 bits) instead of ``ac``, ``bd`` and the
Gauss product (127 bits), which also dropped the pre-added operands. The
stage and operand registers fell by 0.16 mW each and the accumulate logic by
0.14 mW, but the multiplier logic grew by about 0.19 mW and the repair
buffers by 0.44 mW: each operand bit now feeds two products, and the merged
sums are deeper. Five codes rose by 0.21 mW. The ratio fell only because full
load rose more.

Step 2 moved the matrix SRAM from beside the bank stack to the south-east
corner, under the lanes that read it in every cycle of an update. The SRAM
wrapper and the repair buffers fell by 0.05 mW together, while the clock
branches of the RLS gates, which stand at the root of the tree, grew by
0.10 mW, because the engine moved further from the root. Five codes rose by
0.21 mW.

Step 2a added a region over the SRAM for the 40 cells on the engine's control
clock. The control subtree fell from 0.26 to 0.16 mW, since the cycle counter
and the vector handshake no longer sat by the register file near the north
edge. The placer keeps every other cell out of a region, and this one covered
9% of the core, so the rest of the block was packed tighter and every load
fell. Five codes came to 70.03%, over the limit. A region of the same kind
from the SRAM to the east edge (27% of the core) left global routing 7,700
tracks over capacity in the bank channels and the run stopped there.

Step 3 read each stored word once. An off-diagonal word ``P_ij`` takes a second
lane slot in which the lane keeps ``P_ij`` in its x operand registers and forms
``conj(P_ij) u_i`` for ``g_j`` from ``conj(u_i)``, and the rows 1 to 11 collect
these mirror products in partial sums of 92 bits that start their own rows.
The pass still takes 144 cycles and every bench run passed bit for bit. The
capture register, the x operands and the multiplier logic fell by 0.22 mW
together and the SRAM macro by 0.32 mW, but the 1,012 partial-sum flops, the
ANDs at their inputs and the buffers that carry the sum to all eleven rows
drew 0.32 mW, and the repair buffers and clock branches another 0.2 mW. The
SRAM macros are outside the check, and the standard cells rose by 0.21 mW.

Step 4 removed the g lane's product register: the operands load at most every
other cycle in the g, t and g' passes and the product is a two-cycle path
into the accumulate step, with the same assertion as the update lane. The
stage registers (0.43 mW) went, and every bench run passed, with updates of
501 cycles instead of 346. The 155 more cycles of each update cost the
control clock, its subtree, the sequencer, the SRAM request registers and the
lane gate's branches about 0.3 mW, and the accumulator's own loop now runs
through the merged product sum. The repair buffers added 0.19 mW, most
likely on that loop (not checked path by path). Five codes rose
by 0.11 mW, and by 0.22 mW with step 6's floorplan, so the step fails on two
layouts. The SRAM macro also drew 0.39 mW more, since its clock runs through
the longer update.

Steps 5 and 6 change the floorplan and placement only, so the RTL, the bench
runs, coverage and mutants are run 14's. The wider channels are the fix for
the global route's crowding (below). The small region (120 x 120 um, 200 um
east and 300 um north of the SRAM) holds the control clock's state, cycle
counter, lane enables and second-level gates, 26 cells, while the SRAM's
request registers stay free to sit by its pins. The control subtree fell from
0.26 to 0.16 mW against step 5's layout, as in step 2a, and five codes fell
by 0.07 mW against step 5 and by 0.20 mW against run 14.

Congestion
----------

Run 14's first global route ended its congestion passes 95 tracks over the
adjusted capacity and left one edge one track over after the repairs, at
(316.8, 496.8) um, inside the channel of the second bank pair just west of
the blocked control-pin area. The same place, the third pair's channel at
x = 300 to 400 um, held 18 of the 34 edges left over after the repairs in
step 3's layout, between the banks' data pins and the capture and write
registers of the channel. With 100 um channels (step 5) the
channels were clear, but 34 edges at the west edge beside and above the top
bank (y = 900 to 1,100 um), where the taller stack leaves less room below
the north edge, were over after the repairs. With the control region as well (step 6) the repairs' reroute
ended with no edge over, and detailed routing starts clean.

What limits five codes
----------------------

Five codes reached 69.6% on run 15, against the aim of 68%. The three RTL
cuts each removed what they aimed at (product bits, SRAM reads, the product
register), and each paid it back in repair buffers, storage or the cycles of
a longer update. What stays is the g lane's 24 x 18 product every cycle of the
g pass with its operand and product registers, about 3.3 mW, and a margin of
two points needs a narrower product, which the number formats fix.

Not run
-------

- A layout of step 3 with the partial sums in a register file read by
  address, or of step 4 with a multicycle exception on the accumulator loop.
- A second layout of steps 1 and 3; each rose by 0.2 mW at five codes, twice
  the spread.
- Smaller drivers on the clock entry (two buffers of 16x size carrying
  ``clk`` 2 mm from the pin to the root, 0.11 mW at every load).
