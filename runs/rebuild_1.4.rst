Rebuild of release 1.4 from a clean checkout
============================================

``make signoff NUM_THREADS=8`` ran on 2026-12-24 in a fresh clone of commit
29a62c9, with ``build/`` linked to an empty cache folder. It took 50 min 51 s
of wall time (peak memory 10.7 GB). The release is tagged ``v1.4`` on the
commit that records this run.

The base layers were built from release 1.3's RTL, recovered from ``rtl/``,
and the ECO, the views and every check followed. ``make layout-check`` found
all 15 files of ``eco/saturated/layout.sha256`` equal, byte for byte: the
base's synthesized and routed netlists, DEF, GDS, SPEF, LEF and typical
model (run 17's), and the ECO's edited and routed netlists, DEF, GDS, chain
file, SPEF, LEF and typical model (run 18's).

.. list-table:: Results of the rebuild
   :header-rows: 1

   * - Check
     - Result
   * - sign-off command, whole run
     - SIGNOFF PASS, 31 checks, the record check among them (19 of 19
       figures within their bounds of ``signoff.csv``); setup +0.406 ns,
       hold +0.087 ns
   * - base-layer check, clock report, equivalence
     - PASS; ``clk`` 1.984 to 2.232 ns, skew 0.248 ns; ``rtl/`` = its
       synthesis = ``1_synth_eco.v`` = routed netlist
   * - views check, view changes
     - PASS; LEF and SDCs equal to the base's; the same ten layers in the
       GDS XOR
   * - project checks
     - see below

The project checks stopped at the gated share, which failed the flag's flop
as a clocked spare. ``ROUTED_CHECKS`` had been expanded where it was set,
before ``eco/layout.mk`` defines the change lists' spares, so the list of
used spares came out empty. In the working checkout the same checks had been
run by hand with the list given. Commit 4e345ab expands the variable when it
is used, and ``make -k project-checks`` with the routed settings then passed
every check on the rebuilt layout in 5 min 55 s: gated share 99.70% on both
netlists, utilization 62.80% and 53.42%, spare reach 143.2 um on the base,
the reset check on all three netlists, scan shift on all eight chains, and
power at 12.592, 8.768 and 1.586 mW, five codes 69.6% and idle 12.6%, as in
run 18. The whole ``make signoff`` was not run again after the fix.

CI's command (``.ci/run`` with an empty ``HOME``, four threads) passed all 13
steps on commit 29a62c9 in a fresh clone, in about 24 minutes beside the
rebuild.

Rebuild with the shared flow of grake4
--------------------------------------

The flow scripts were then made to serve ``grake4`` as well: the top from
``DESIGN_TOP``, the bank count and die as floorplan options, the design's
prefix, spare grid and clock-tree cells from settings that ``grake`` leaves
empty, and views named after the design. Every stage of ``grake`` therefore
ran again. From a clean checkout of commit a7c8fcb into an empty build folder,
``make gds``, ``make base-views``, ``make eco-layout eco-netlist`` and ``make
views`` with four threads gave all 15 files of the layout record byte for
byte (``make layout-check``), and a whole sign-off run on that build gave::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       8 of 8 items passed, 730 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grake: 31 passed; not applicable: lock, levels, faults

``rebuilt`` holds the build to the committed views of release 1.4
(``views/grake/``). ``lock`` has nothing to compare in a clone outside the
project's working folder, and passes there (``signoff lock``). The project
checks and the rest of ``make signoff`` were not run on this build.

Rebuild after grake4's gate padding
-----------------------------------

Commit e4cb23d added a step to the clock tree script that puts delay behind
the root clock gates (``flow/gate_padding.tcl``). It runs only where the
design's settings ask for it, which ``grake``'s do not, but the tree stage's
inputs changed, so every stage from the tree on ran again. In the working
folder at commit b5422e6, ``make gds``, ``make base-views``, ``make
eco-layout eco-netlist`` and ``make views`` with four threads gave all 15
files of the layout record byte for byte (``make layout-check``). No sign-off
run was made on this build.
