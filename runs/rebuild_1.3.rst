Rebuild of release 1.3 from a clean checkout
============================================

Both runs below were made on 2026-12-24 in a fresh clone of commit 8683928
(run 17 was built from 47c4062; the commits after it declare two signals
of ``grake_rls`` before use, which leaves the synthesized netlist the same,
and add the ECO stage, its checks, documents and records), with
``build/`` linked to an empty cache folder and the thread count pinned at
eight. The release is tagged ``v1.3``
on the commit that records them, which differs from 8683928 only in this
record and the README.

make signoff
------------

``make signoff NUM_THREADS=8`` took 35 min 15 s of wall time (peak memory
8.8 GB) and ended with exit status 0: the flow to the GDS and the views
3 min 20 s, the whole sign-off run 26 min, the clock report, the project
checks and the views check the rest.

The rebuild gave the same files as run 17, byte for byte, where run 17's
hash is on record: in ``doc/power_figures.rst`` and ``doc/views_figures.rst``
as written on run 17, and for the synthesized netlist in
``runs/strict_read.rst``. Run 17's GDS hash was not recorded, so the GDS is
not compared; it is streamed by the same stage from a DEF that is the same
byte for byte.

.. list-table:: SHA-256, first twelve digits
   :header-rows: 1

   * - File
     - Run 17
     - Rebuild
   * - synthesized netlist ``1_synth.v``
     - bbf5aab28a0b (release 1.2's)
     - bbf5aab28a0b
   * - routed netlist ``final.v``
     - e45d878ec496
     - e45d878ec496
   * - routed DEF ``final.def``
     - fed1bf9716be
     - fed1bf9716be
   * - SPEF of the views
     - a5b2ebb52faf
     - a5b2ebb52faf
   * - LEF abstract
     - 146a21958c40
     - 146a21958c40
   * - typical Liberty model
     - af5c977ad3d6
     - af5c977ad3d6
   * - GDS, dates of the BGNLIB and BGNSTR records left out
     - not recorded
     - 53e2aef17755

The whole sign-off run ended as follows::

    PASS  ir           2 of 2 items passed, 1430 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  lvs          11 of 11 items passed, 1563 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS grake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``, which
holds run 17's, and passed all 19.

.. list-table:: Figures of the rebuild
   :header-rows: 1

   * - Figure
     - Rebuild
     - README (run 17)
   * - setup slack, func and shift, slow
     - +0.406 ns, +15.60 ns
     - +0.406 ns (func)
   * - hold slack, fast
     - +0.087 ns
     - +0.087 ns
   * - IR drop, VDD and VSS
     - 0.050%, 0.043%
     - 0.050%, 0.043%
   * - clock report, routed, slow
     - 1.984 to 2.232 ns over 10,241 sinks, skew 0.248 ns (fast 0.096 ns),
       worst SRAM bank 4 at 0.054 ns
     - the same
   * - gated share
     - 99.71% of 10,305 design flops, 76 spare flops apart
     - the same
   * - utilization, floorplan and routed, with and without the spares
     - 53.42% and 52.93%, 62.80% and 62.31%
     - the same
   * - spares, worst distance to a spare of a kind
     - 143.2 um (nand2), 76 groups, 988 cells
     - the same
   * - four-state reset check
     - pass on the RTL, the synthesized and the routed netlist
     - pass
   * - scan shift
     - eight chains, 1,289 and 7 x 1,288 flops, 76 spare flops outside them
     - the same
   * - full load, five codes, idle (spares included, 0.198 uW)
     - 12.583, 8.759 (69.6%), 1.577 mW (12.5%)
     - the same
   * - views check
     - pass
     - pass
   * - bench figures
     - 346-cycle update, 354-cycle weights, 15 symbols a slot
     - the same

The only files that the rebuild changed in the work tree were the generated
headers of ``doc/power_figures.rst`` and ``doc/views_figures.rst``, which
name the commit and time of their run; their tables came out the same.

make eco-trial
--------------

``make eco-trial NUM_THREADS=8`` then ran from the same checkout on the
rebuilt layout: the metal-only ECO stage with the trial change list, the
base-layer check, the clock report, the equivalence and formal steps, the
directed test on the patched RTL and on the ECO's routed netlist, and the
sign-off command's ``drc``, ``lvs``, ``antenna``, ``routing``, ``slack``,
``electrical``, ``clocks`` and ``frozen`` checks with their own ``--out``
(``build/signoff/grake_eco_saturated``). It took 34 min 4 s (peak memory
8.3 GB) and ended with exit status 0. The trial is not part of the release.

.. list-table:: The trial on the rebuilt layout
   :header-rows: 1

   * - Step
     - Result
   * - ECO stage
     - 14.8 s; 14 spares in groups 57, 61 and 46; 35 nets rerouted, no other
       net's wire length changed; +2597.9 um of wire; the stage's slacks
       0.464 / 0.237 ns (slow setup / hold) and 2.291 / 0.093 ns (fast)
       before and after
   * - base-layer check
     - PASS, 390,461 instances with no change, non-routing layers' XOR empty
   * - clock report
     - ``spare_g46_flop`` on ``clknet_leaf_32_clk_root17427`` at 2.206 ns
       (slow) and 0.949 ns (fast); 10,242 sinks, skew 0.248 and 0.096 ns,
       within limits
   * - equivalence of the patched RTL, the edited synthesized netlist and
       the ECO's routed netlist
     - exit 0 after 25 s, 3 s and 3 s
   * - formal, ``marker_apart``
     - PASS; its mutant ``marker_every_symbol`` fails with a trace
   * - directed test, patched RTL and ECO routed netlist
     - ``sat_sticky``, ``sat_never``, ``sat_overrun`` PASS on both
   * - sign-off checks
     - antenna, electrical, slack, clocks, frozen (8 of 8), routing, drc,
       lvs PASS; the command's verdict is ``SIGNOFF PARTIAL grake_eco (not
       signed off): 8 passed``, as for any run with ``--only``
   * - sign-off slack on the ECO
     - setup +0.406 ns (func, slow), hold +0.087 ns (func, fast), shift setup
       +15.60 ns, as on the base

The ECO's routed netlist (80cc005ec797), DEF (45540529931a) and GDS with the
record dates left out (78678adf3691) are the rebuild's; the earlier trial on
run 17 (``runs/eco_saturated.rst``) did not record their hashes, so they are
not compared with it. Its stage run time was 17.9 s there.
