Rebuild of release 1.2 from a clean checkout
============================================

``make signoff NUM_THREADS=8`` was started in a fresh clone of commit 418e6e6
(the RTL, flow and constraints of 0083b07, which built run 15, and documents
after it) with ``build/`` linked to an empty cache folder. The pass closed
while the sign-off command was still running, so this record holds what had
finished and no more.

The rebuild gave the same files as run 15, byte for byte:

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

Since the DEF, netlist and SPEF are the ones that run 15's whole sign-off
run, release run, clock report and project checks read, their figures hold
for the rebuild too. When the pass closed, the rebuild's own sign-off run had
passed 26 checks with none failed, up to the IR drop, and LVS and DRC were
still running. Its clock report (run beside it) gave the same insertion,
skew and SRAM balance as run 15, within limits, the views check passed, and of
the project checks the gated share (99.71%), the routed utilization (62.23%)
and the four-state reset check had passed, while the power runs and the scan
shift were still running. It is therefore not yet a complete repetition of
``make signoff``, and ``v1.2`` is not tagged until one is.
