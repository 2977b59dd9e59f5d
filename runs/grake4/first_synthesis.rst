First synthesis of grake4
=========================

grake4 is grake's RTL with four delays, synthesized at the slow corner with
its functional constraints (``make synth DESIGN=grake4``, 12.9 s, eight
threads). The six-delay column is grake's RTL of release 1.4, synthesized
with the same script and constraints for this comparison. Both counts come
from ``scripts/unit_cells.py``, which gives each register and macro to the
unit that holds it, and each cell of logic to the unit whose registers or
macros it feeds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, four delays
     - Registers
     - Cells, six delays
     - Registers
     - Ratio of cells
   * - logic into ports
     - 451
     - 0
     - 450
     - 0
     - 1.002
   * - logic into several units
     - 707
     - 0
     - 713
     - 0
     - 0.992
   * - u_cfg_port
     - 271
     - 105
     - 268
     - 105
     - 1.011
   * - u_cfg_reset
     - 2
     - 2
     - 2
     - 2
     - 1.000
   * - u_combiner
     - 8,642
     - 1,231
     - 8,970
     - 1,377
     - 0.963
   * - u_core_reset
     - 2
     - 2
     - 2
     - 2
     - 1.000
   * - u_estimator
     - 6,291
     - 1,185
     - 8,396
     - 1,761
     - 0.749
   * - u_history
     - 903
     - 439
     - 1,360
     - 657
     - 0.664
   * - u_history (SRAMs)
     - 4
     - 0
     - 6
     - 0
     - 0.667
   * - u_input
     - 6,362
     - 1,575
     - 6,852
     - 1,673
     - 0.928
   * - u_regs
     - 528
     - 157
     - 514
     - 157
     - 1.027
   * - u_rls
     - 20,797
     - 1,992
     - 22,383
     - 2,428
     - 0.929
   * - u_rls (SRAMs)
     - 1
     - 0
     - 1
     - 0
     - 1.000
   * - u_weight
     - 12,976
     - 1,628
     - 15,336
     - 2,144
     - 0.846
   * - **total**
     - 57,937
     - 8,316
     - 65,253
     - 10,306
     - 0.888

grake4 has 57,937 cells, 8,316 of them registers, and 1,312,695 um2 of cell
area with the five SRAMs (869,123 um2 of standard cells). That is 7.3% above
the 54,000 cells planned for it, and 11.2% under grake's 65,253, where the
plan assumed 13%. The units whose size follows the delay count shrink the
most: the history wrapper and its banks (two thirds), the estimator (three
quarters) and the weight unit. The RLS engine loses only 7% of its cells,
since its three 24 x 18 multipliers, their accumulators and the sequencer
stay, and only its operand vectors and the selection in front of the lanes
narrow. The register port, register file and reset synchronizers are the
same. The sign-off size check allows 1.5 times the planned count.

Synthesis estimates the clock as met with 0.07 ns to spare, the latest path
from the combiner's operand register to its product register.
