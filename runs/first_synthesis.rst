First synthesis and the delay count
===================================

The first synthesis of the complete RTL (commit 786a56e, ``make synth`` at
the slow corner with the functional constraints, before placement) gave the
counts below. The same RTL was also synthesized with four and five delays to
see how far the delay count moves the size.

.. list-table::
   :header-rows: 1

   * - Delays
     - Cells
     - Registers
     - Cell area (um2), macros included
     - SRAMs
     - Worst slack, ideal clocks (ns)
   * - 6
     - 77,430
     - 11,812
     - 1,811,670
     - 7
     - -0.99
   * - 5
     - 72,387
     - 10,633
     - 1,627,703
     - 6
     - -1.06
   * - 4
     - 67,254
     - 9,451
     - 1,442,455
     - 5
     - -1.08

The plan's estimate of 31,000 cells is far off at every delay count. Four
delays, the nearest, still give 67,254 cells, and they would take two history
banks out of the block's seven SRAMs. Most of the size does not follow the
delay count: the three 24 x 18 complex multipliers, their accumulators, the
RLS sequencer's operand and result vectors, and the wide selection muxes in
front of the lanes (14,634 ``a22oi`` cells) stay the same. The registers are
about twice the plan's 6,000, because the estimator holds four vectors of
2D complex 18-bit values, the window record holds codes, delay masks and
window counts for 32 rows, and the weight unit keeps a pending set beside its
accumulators.

The design keeps six delays. The planned size becomes about 77,000 cells (1.18 mm2 of
standard cells), and the core for 53% utilization about 3.4 mm2. The locked
cell limit of 62,000 is below this figure; the sign-off size check allows 1.5
times it for logic cells, so it still passes, and the mismatch is listed in
``signoff/pending``.
