RTL freeze
==========

The RTL is frozen at commit bec265e. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the change and
its reason go into this folder.

Outline
-------

The core was sized for 53% utilization of the first synthesis of the frozen
RTL (62,537 cells, 10,808 of them registers, 1,647,831 um2 of cells and
macros) at the 1.6:1 aspect ratio. The outline below is now fixed in the
floorplan, which no longer follows the netlist. The floorplan stage states
the utilization that results (``scripts/utilization.py``), and the figure goes
into the run table (``README.rst`` in this folder) after every RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2261.28 x 1409.94 um (3,188,269 um2), 1.604:1
   * - core
     - 2241.12 x 1387.26 um

The second pass's RTL gave a die of 2369.76 x 1477.98 um. The outline shrank
because the power changes below removed 1,004 registers and the multiplexers
that held the gated groups.

Changes since the second pass
-----------------------------

Each change came from the power split of the routed second pass
(``power_split.rst``), and each is measured in ``power_third_pass.rst``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 1cf0874
     - a clock gate for each RLS accumulator row, row of ``g`` and ``g'``,
       multiplier stage, the divider, the update lane's stages and the weight
       accumulator rows
     - synthesis left 3,953 bits of these groups on their lane clocks;
       five codes drew 84.7% of full load
   * - 29566ef
     - the g pass reads the matrix row by row into one accumulator; the rows
       of ``g'`` see the lane output only in the scale pass
     - the gated accumulator rows still drew 1.0 mW from their changing input
   * - e95008b, reverted by bec265e
     - group gates moved onto the free clock, then back behind their lane
       gates
     - insertion delay 2.87 ns with gates in series beside their registers;
       with the gates at the tree's root the series gates cost 0.13 ns and
       save idle power (14.5% against 17.1%)

Verification at freeze
----------------------

The sign-off command's bench, coverage and mutant checks ran on the frozen
RTL (``make verify``): all twelve bench runs pass, coverage is 97.4% of lines
(1,101 of 1,130) and 95.8% of branches (406 of 424) against the 90% bar, and
the benches catch 27 of 30 mutants and 19 of 20 in control logic. CI runs the
same checks, coverage included, on every landing. Equivalence of the placed
netlist with the RTL passes (``make equivalence``). The four surviving
mutants each change no behaviour that the specification defines, as
``tests/README.rst`` explains one by one, so no bench check was added for
them. Probing one of them found review finding S7, which stays open.
