Rebuild of release 1.2 from a clean checkout
============================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit 5501c8a (the
RTL, flow and constraints of 0083b07, which built run 15, and documents
after it) with ``build/`` linked to an empty cache folder. It took about 36
minutes and ended without an error.

The rebuild gave the same files as run 15, byte for byte, apart from the GDS,
whose library and structure records carry the time at which they were
written. With those dates left out, the GDS of the rebuild and of run 15 have
the same SHA-256 as well.

.. list-table:: SHA-256, first twelve digits
   :header-rows: 1

   * - File
     - Run 15
     - Rebuild
   * - synthesized netlist ``1_synth.v``
     - bbf5aab28a0b
     - bbf5aab28a0b
   * - routed netlist ``final.v``
     - b6b1c5f7cb60
     - b6b1c5f7cb60
   * - routed DEF ``final.def``
     - cae7a9bcd478
     - cae7a9bcd478
   * - SPEF of the views
     - db1a6ac26382
     - db1a6ac26382
   * - LEF abstract
     - c2b2f01c8817
     - c2b2f01c8817
   * - Liberty, slow, typical and fast
     - c40f596c0182, 6430cdca08b2, c5f0ae1b4029
     - c40f596c0182, 6430cdca08b2, c5f0ae1b4029
   * - GDS, dates of the BGNLIB and BGNSTR records left out
     - 947fa1420542
     - 947fa1420542

The whole sign-off run ended as follows, with every figure that the README
gives equal to run 15's::

    SIGNOFF PASS grake: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s

.. list-table:: Figures of the rebuild
   :header-rows: 1

   * - Figure
     - Rebuild
     - README (run 15)
   * - setup slack, func and shift, slow
     - +0.486 ns, +15.35 ns
     - +0.486 ns, +15.35 ns
   * - hold slack, fast
     - +0.073 ns
     - +0.073 ns
   * - IR drop, VDD and VSS
     - 0.062%, 0.042%
     - 0.062%, 0.042%
   * - clock report, routed, slow
     - 1.926 to 2.204 ns, skew 0.279 ns, bank 2 0.072 ns, matrix 0.060 ns
     - the same
   * - gated share
     - 99.71% of 10,305
     - 99.71% of 10,305
   * - utilization, floorplan and routed
     - 52.93%, 62.23%
     - 52.93%, 62.23%
   * - four-state reset check
     - pass
     - pass
   * - scan shift
     - eight chains, 1,289 and 7 x 1,288 flops
     - the same
   * - full load, five codes, idle
     - 12.342, 8.596 (69.6%), 1.524 mW (12.3%)
     - the same
   * - views check
     - pass
     - pass

The only files that the rebuild changed in the work tree were the generated
headers of ``doc/power_figures.rst`` and ``doc/views_figures.rst``, which
name the commit and time of their run. The release is tagged ``v1.2`` on the
commit that records this rebuild, which differs from 5501c8a only in this
record and the README.
