Trial metal-only ECO: STATUS.SATURATED on run 17
================================================

The trial change gives ``STATUS`` a sticky bit 3, ``SATURATED``, set by a
soft symbol whose I or Q part was clamped and cleared by writing 1
(``eco/saturated/README.rst``). It was made as a metal-only ECO on the routed
database of run 17, the spare layout of release 1.3, with ``make eco-layout``
and the change list ``eco/saturated/changes.txt``. It is not part of the
release.

Spares and nets
---------------

The change takes 14 spares in three groups, one of a kind in each: group 57
beside the combiner's clamp (nand2, xnor2, or2, and2, buf), group 61 beside
the register file (nand2, or2, mux2, buf) and group 46 beside the root of the
clock tree (flop, and2, nor2, inv, buf). The flop stands 75 um from the
free-running leaves of ``clk``, and each net between groups leaves through the
group's 4x buffer. No group ran short of a kind and every tap lay within
reach of a group, so the spare mix and grid of the base stay as they are and
run 17 is the final layout.

The stage's report (``build/eco/saturated/report.txt``)::

    Spares used: 14
    Nets rerouted: 35
    Other nets whose wire length the router changed: 0
    Routed wire length: 4388952.4 um before, 4391550.4 um after, +2597.9 um added

    Worst slack (ns)         before      after
    setup, slow               0.464      0.464
    hold, slow                0.237      0.237
    setup, fast               2.291      2.291
    hold, fast                0.093      0.093

    Run time: 17.9 s

The 35 rerouted nets are the 12 new ones, the nine tie nets of the three
groups, and the 14 existing nets that gained or lost a pin: the taps
(``_040372_``, ``_048849_``, ``net19546``, ``net12609``, ``u_combiner.c_done``,
``_001766_``, ``u_cfg_port.acc_wdata[3]``, ``_001764_``, ``_001763_``), the
read data of bit 3 (``net17781``), the clock leaf
``clknet_leaf_32_clk_root17427`` and the core reset net ``net18264``. The
slack figures are the stage's own, on one extraction for both corners; the
worst paths lie elsewhere, so they do not move. The sign-off command's slack
check on the ECO gives the base's figures too: setup +0.406 ns (func, slow)
and hold +0.087 ns (func, fast), before and after. The GDS took another 23 s.

Evidence
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, patched RTL (in the netlist's form) against a new synthesis,
       that against ``1_synth.v`` with the change, and that against the ECO's
       routed netlist (``make eco-equivalence``)
     - exit 0 in 24 s, 4 s and 2 s
   * - sby, ``c_done`` and ``marker_push`` never high together, from reset
       (``make eco-formal``)
     - PASS; the mutant with a marker ahead of every symbol fails with a trace
   * - base layers against run 17 (``make eco-base-check``)
     - PASS: XOR 0 on Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT,
       Recog and prBoundary; 390,461 instances with the same master, place and
       orientation, fillers included
   * - sign-off ``frozen`` (base layers, placement, clock tree, ports, pins,
       pin order, outline against run 17's DEF)
     - PASS, 0 cells added, removed, resized or moved, 35 nets rerouted; the
       flag's spare flop joins the clock tree and is listed under ``except``
   * - sign-off ``antenna``, ``electrical``, ``slack``, ``clocks``, ``routing``
     - PASS (``build/signoff/grake_eco``)
   * - sign-off ``drc``, ``lvs``
     - PASS, 3 of 3 and 11 of 11 items
   * - clock report (``make eco-clock-report``)
     - ``spare_g46_flop`` on ``clknet_leaf_32_clk_root17427``, driven by
       ``clkbuf_leaf_32_clk_root17427`` (buf_1), at 2.206 ns (slow) and
       0.949 ns (fast); 10,242 sinks of ``clk``, skew 0.248 and 0.096 ns,
       within limits
   * - directed test on the patched RTL (``make eco-test``)
     - ``sat_sticky``, ``sat_never``, ``sat_overrun`` PASS
   * - directed test on the ECO's routed netlist (``make eco-test-netlist``)
     - the same three PASS: the bit is 0 after reset, set by a symbol
       saturated in one part, held over later reads and windows, cleared by a
       write of bit 3 and by the core reset only, and never set in the run
       without saturation
   * - the same test on run 17's routed netlist, without the change
     - ``sat_sticky`` and ``sat_overrun`` FAIL at their first read of the bit,
       ``sat_never`` PASS

The first sign-off run of the ECO failed ``frozen`` on the clock tree, as
expected, since the spare flop moves from its tie onto a leaf::

    FAIL  frozen       6 of 7 items passed, 465 s
            fail clock_tree: 1 changes: spare_g46_flop (was on spare_g46_tielo_0.L_LO, is on clkbuf_leaf_32_clk_root17427.X)

With the flop under ``except`` in ``signoff/grake_eco.toml``, a run of
``frozen`` alone passed with 8 of 8 items.

The new flop is outside the scan chains: its ``SCE`` and ``SCD`` stay on its
group's tie-low, and the chains are those of the base. The base-layer check
was seen to fail on a copy of an ECO's DEF and GDS with one cell moved by
0.48 um and one resized (``FAIL, 9 differences``), on the trial layout of the
stage's development, and the clock report's sink listing fails on a spare
flop still on its tie (``not on a leaf of a clock``).

Not checked here: the rule that a saturated symbol wins over a clearing write
in the same cycle rests on the equivalence proof alone, since the ports can't
place that cycle; a state loaded through the scan chains lies outside the
formal step.
