Run 18: STATUS.SATURATED by metal on release 1.3's base layers
================================================================

Run 18 is the layout of release 1.4. It was built by ``make signoff
NUM_THREADS=8`` in the working checkout from commit bb7209b, on 2026-12-24.
The base layers came from release 1.3's RTL, recovered from ``rtl/`` by
reversing ``eco/saturated/rtl.patch``, through the unchanged flow, and the
metal-only ECO stage then applied ``eco/saturated/changes.txt`` and
``scan.txt`` to the routed database (``doc/eco.rst``). The stitch and the
ECO's timing report are recorded in ``eco_stitch.rst``.

Base layers
-----------

The flow rebuilt run 17 byte for byte. The GDS is now written without the
dates of its records, and the file then equals what the rebuild of release
1.3 gave with those dates left out (``rebuild_1.3.rst``), so its hash is on
record from here on (``eco/saturated/layout.sha256``).

.. list-table:: SHA-256, first twelve digits
   :header-rows: 1

   * - File
     - Run 17
     - Run 18's base
   * - synthesized netlist ``1_synth.v``
     - bbf5aab28a0b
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
   * - Liberty models, typical, slow and fast
     - af5c977ad3d6, ca55f4bcdd96, c5063239c5d5
     - af5c977ad3d6, ca55f4bcdd96, c5063239c5d5
   * - GDS
     - 53e2aef17755 with the dates left out
     - 53e2aef17755

The flow took 11 minutes with six threads, from synthesis to the GDS.

The ECO
-------

The stage took 14 spares in groups 46, 57 and 61, moved four pins, rerouted
37 nets and added 2,596.6 um of wire (4,388,952 um before). The router left
no violation and no antenna fault. Its timing report reads as sign-off does
(``eco_stitch.rst``):

.. code-block:: text

   Worst slack (ns)                 before      after
   func, slow, setup                 0.406      0.406
   func, slow, hold                  0.254      0.252
   func, fast, setup                 2.368      2.368
   func, fast, hold                  0.087      0.087
   shift, slow, setup               14.631     14.629
   shift, slow, hold                 0.254      0.252
   shift, fast, setup               17.911     17.910
   shift, fast, hold                 0.087      0.087

Sign-off reads func fast setup as 2.406 ns on both layouts. The gap of
0.038 ns is an output-port path whose budget the two timers count from
different clock arrivals (``eco_stitch.rst``). The other seven figures agree
within 1.4 ps.

The base-layer check found every layer below Metal1 and all 390,461
instances as in the base, and the XOR of the two GDS files finds ten layers
changed, Metal2 to TopMetal1 and the vias between them
(``doc/gds_layers.rst``). Metal1 gains 14 shapes, all inside existing metal,
so its XOR is empty.

Sign-off
--------

The whole sign-off run (``build/signoff/grake``) passed 30 checks, among them
``frozen`` (8 items, with ``spare_g46_flop`` under except), ``equiv`` against
the edited synthesized netlist and ``rtl`` against ``rtl/``, and failed only
``record``, since the change adds four timed endpoints under exceptions
(6,510 against 6,506 recorded). A whole run with ``--record`` then gave
SIGNOFF PASS with 30 checks and wrote run 18's figures to ``signoff.csv``,
and a release run gave SIGNOFF PASS with 31, the record check among them
(``signoff_final.txt``).

.. list-table:: Project checks on run 18
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``make eco-clock-report``)
     - ``clk`` 1.984 to 2.232 ns at slow, skew 0.248 ns (0.096 ns at fast),
       worst SRAM 0.054 ns from its registers; the flag at 2.205 ns on
       ``clknet_leaf_32_clk_root17427``
   * - equivalence (``make eco-equivalence``)
     - ``rtl/`` = its synthesis (26 s) = ``1_synth_eco.v`` (6 s) = routed
       netlist (4 s), each exit 0
   * - gated share
     - 10,275 of 10,306 flops, 99.70%, on both netlists
   * - utilization
     - 62.80% with the spares and 62.31% without, routed; 53.42% and 52.93%
       at the floorplan
   * - spare reach, base layers
     - 143.2 um, limit 150 um
   * - spares left (``make eco-spares``)
     - 974 free, at most 187.1 um from a cell (or2 and xnor2, beside group
       57), reported and not judged
   * - four-state reset check
     - PASS on the RTL, ``1_synth_eco.v`` and the routed netlist
   * - scan shift
     - PASS, chains 0 and 4 of 1,289 flops, six of 1,288
   * - power, typical, routed
     - 12.592, 8.768 and 1.586 mW; five codes 69.6%, idle 12.6%
   * - views check
     - PASS

Five codes rose by 0.009 mW against run 17, as did the other two loads, and
the margin to 70% fell from 0.049 to 0.046 mW. The flag's flop, clocked on
every cycle, and its leaf wire account for it.

In the first ``make signoff`` the project checks stopped at the gated share,
which failed the flag's flop as a spare with a live clock. Run again with
``make -k``, the power check failed the used spares' internal power as that
of free spares, and the spare reach judged the ECO layout against the base
layers' 150 um. The checks now count the spares of the
change lists as design cells, and the reach is judged on the base's DEF and
reported for the free spares. The runs above are those after the fix, on the
same layout.
