Spare cells in the base layers (runs 16 and 17)
===============================================

Release 1.2 had no spare cells, so any change of function after the base
masks needed every mask again. Runs 16 and 17 add groups of spares, placed
fixed before global placement (``flow/spares.tcl``), on the RTL of release
1.2. Both were built from global placement on, with the earlier stages of the
release's build, since those are unchanged.

Run 16: 84 groups
-----------------

The first layout put a group of 13 cells at every point of a 12 x 7 grid
over the core, one row 52 um long. Points on a macro went to the nearest
free row, which put two groups into each bank channel, and groups 25 um from
the SRAMs' pin edges. The reach held (143 um worst at placement, against
158 um for an 11 x 7 grid tried first, whose groups left the gap between
bank 0 and the matrix SRAM out of reach), but the first global route did
not end clean::

    [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.

The edges lay on the die's west margin beside bank 5 (x 0 to 7 um, y 929 to
1,050 um). Their nets joined input-unit record logic in the channel under
bank 5 with its loads above the bank, and the channel's western group stood
in that cluster. Detailed routing left one spacing fault there on TopMetal1,
which the ECO stage's reroute cleared. Two changes followed:

- groups two rows high (27.8 um), so that each kind lies within 14 um of
  its group's centre;
- grid points in the open placed first, points on a macro moved to the
  nearest free place and dropped where a group already stands within half a
  pitch, and groups in a channel between two banks halfway between the pin
  edges.

A trial of the second change without the dropping (groups in channels
centred, two to a channel) left 17 edges one track over beside bank 5, and
one with 40 um in place of 25 um from pin edges pushed groups up to 395 um
from their grid points. Neither was kept.

Run 17: 76 groups
-----------------

With the points on the banks dropped beside the channel groups, 8 of the 84
points go and 76 groups remain, 988 cells. The first global route ends its
congestion passes with no edge over the adjusted capacity, the reroute after
the repairs too, and detailed routing ends with no violation.

.. list-table:: Run 17 against run 15 (release 1.2); sign-off figures from the whole run, the rest from the project checks on the same layout
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - setup slack, func, slow
     - +0.486 ns
     - +0.406 ns
   * - hold slack, worst
     - +0.073 ns
     - +0.087 ns
   * - clock insertion, routed, slow
     - 1.926 to 2.204 ns
     - 1.984 to 2.232 ns
   * - clock skew, routed, slow
     - 0.279 ns
     - 0.248 ns
   * - worst SRAM against its registers
     - 0.072 ns (bank 2)
     - 0.054 ns (bank 4)
   * - cells of the routed netlist, fillers aside (macros and spares included)
     - 81,257
     - 82,469
   * - utilization, routed, with and without spares
     - 62.23%
     - 62.80%, 62.31%
   * - utilization in the frozen outline, with and without spares
     - 52.93%
     - 53.42%, 52.93%
   * - full load, five codes, idle (standard cells, typical)
     - 12.342, 8.596, 1.524 mW
     - 12.583, 8.759, 1.577 mW
   * - five codes, idle against full load
     - 69.6%, 12.3%
     - 69.6%, 12.5%
   * - gated share of the design's flops
     - 99.71% of 10,305
     - 99.71% of 10,305, 76 spare flops apart

The spares draw 0.198 uW, all leakage, at every load. The five-code figure
rose by 0.163 mW against run 15, almost all of it in the new clock tree and
repairs: the always-running tree +0.052 mW, the RLS control gate's subtree
+0.033 mW, the RLS repair buffers +0.042 mW and the other units' trees
+0.034 mW. Five codes stay under the specification's 70%, by 0.049 mW.

The reach of each kind, from the routed layout (``make spares``)::

    spares: 81474 standard cells of the design, 988 spares in 76 groups
    spares: nand2     76 x sg13g2_nand2_1    worst  143.2 um (cell at 2249.3, 13.2), mean  71.7 um
    spares: 988 cells, 15030 um2; 1.20% of the cells and 0.77% of the cell area, macros included, fillers not
    spares: worst distance from a cell of the design to the nearest spare of a kind 143.2 um, limit 150 um
    spares: PASS

The same check fails on the placed DEF of run 17 with one group taken out:
with group 40, an inner one, it reports the group's 13 missing kinds and the
spares missing against global placement (the reach of its neighbours still
holds), and with group 11, at the south-east corner, also the reach::

    spares: worst distance from a cell of the design to the nearest spare of a kind 307.0 um, limit 150 um
    spares: FAIL a cell lies 307.0 um from the nearest spare of a kind, over 150 um
    spares: FAIL group 11 has no flop

These two failing inputs were made on the placed DEF of run 16, whose group
numbers differ from run 17's; the check is the same.

The hand-off views check first failed on run 17: the netlist reading found
760 unannotated drivers, the open outputs of the 76 groups' ten logic cells,
which drive no net. The check now counts those apart and fails on any other
unannotated driver, as a reading log with one added showed.
