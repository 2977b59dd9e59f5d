SATURATED on the spare layout: scan stitch, timing report and spares
====================================================================

Release 1.4 makes ``STATUS.SATURATED`` as a metal-only ECO on the base layers
of release 1.3 (run 17). The trial ECO ("Trial metal-only ECO:
STATUS.SATURATED on run 17") left the flag's spare flop off the scan chains,
and its stage reported slacks that sign-off did not repeat. This record covers the stitch of that flop, the
stage's new timing report and the count of spares left. Every figure below is
from ``make eco-layout ECO=saturated NUM_THREADS=4`` on run 17's build
(``1_synth.v`` bbf5aab28a0b, ``final.v`` e45d878ec496, ``final.def``
fed1bf9716be), with ``eco/saturated/changes.txt`` and
``eco/saturated/scan.txt``.

Scan stitch
-----------

``scripts/scan_insertion.py`` ranked the places where chain 4 passes group
46. Five places came first at under 2 um of added Manhattan length, but they
lie on hops of 220 um and more, and the flop's 1x output would have had to
drive 83 to 466 um of them. The stitch takes
the place between ``u_estimator.h_snap[121]`` and ``h_snap[304]``, 21 um and
19 um from the flop, at an estimate of 7.7 um::

    added chain after  to spare  to next  flops
      7.7     4    60      21.4     19.0  u_estimator.h_snap[121]$_DFFE_PP_ -> u_estimator.h_snap[304]$_DFFE_PP_

The stage moved three pins, and the chain trace found the flop where the list
put it::

    metal_eco: spare_g46_flop/SCE from spare_g46_lo_0 to scan_enable_buffer_0_914_net
    metal_eco: spare_g46_flop/SCD from spare_g46_lo_0 to u_estimator.h_snap\[121\]
    metal_eco: u_estimator.h_snap\[304\]$_DFFE_PP_/SCD from u_estimator.h_snap\[121\] to u_regs.saturated_flag
    eco_chains: chain 4: spare_g46_flop follows u_estimator.h_snap[121]$_DFFE_PP_
    eco_chains: chain 4, 1289 flops

The shift simulation on the ECO's routed netlist passed::

    scan_lengths: 75 free spare flops outside the chains (none in the chain file; SCD tied and Q open in the netlist)
    scan_lengths: spare flop spare_g46_flop is used by an ECO and stands in chain 4
    scan_shift: chain 4, 1289 flops: 256 of 256 bits out after exactly 1289 shifts
    scan_shift: PASS, 8 chains

Hold needed no buffer. The three flops' leaves arrive within 0.01 ns of each
other at the fast corner.

.. list-table:: Scan inputs of the stitch, worst slack (ns)
   :header-rows: 1

   * - Pin
     - Shift, fast, hold
     - Shift, slow, hold
     - Shift, fast, setup
   * - ``spare_g46_flop/SCD``
     - 0.111
     - 0.252
     - 39.456
   * - ``u_estimator.h_snap[304]/SCD``
     - 0.160
     - 0.582
     - 39.407

The stitch changed three nets. The trial's list alone, run again by the same
stage without ``scan.txt``, gives the middle column.

.. list-table:: Routed length (um)
   :header-rows: 1

   * - Net
     - Run 17
     - Without stitch
     - With stitch
   * - ``u_estimator.h_snap[121]``
     - 56.3
     - 56.3
     - 38.5
   * - ``u_regs.saturated_flag``
     - none
     - 19.2
     - 32.2
   * - ``scan_enable_buffer_0_914_net``
     - 61.5
     - 61.5
     - 78.7

That is 12.4 um more. Over the whole layout the stage reported +2,596.6 um
with the stitch and +2,605.5 um without it, since the router's choices on
other touched nets vary by that much between runs. The scan enable is
constant in func and the flag changes only on a saturation or a clear, while
``h_snap[121]``'s net became shorter, so the five-code power should not rise.
The power check was not run on the ECO layout.

Timing report
-------------

The trial's stage timed run 17 at setup 0.464 ns and hold 0.093 ns, where
sign-off gave 0.406 and 0.087 ns. The steps were then run apart on run 17, timing
func at one corner a session by the layout tool.

.. list-table:: Worst slack of func on run 17 (ns)
   :header-rows: 1

   * - Parasitics and session
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - the trial's stage: layout tool's extraction, vias of ``setRC.tcl``,
       one file for both corners, both corners in one session
     - 0.464
     - 0.237
     - 2.291
     - 0.093
   * - the same, one corner a session
     - 0.464
     - 0.237
     - 2.308
     - 0.093
   * - the LEF's via resistances (20 ohm, not 2)
     - 0.456
     - 0.239
     - 2.302
     - 0.093
   * - capacitance at 1.12 (slow) and 0.88 (fast)
     - 0.411
     - 0.268
     - 2.337
     - 0.090
   * - the open extractor, as sign-off
     - 0.406
     - 0.254
     - 2.368
     - 0.087
   * - sign-off
     - 0.406
     - 0.254
     - 2.406
     - 0.087

The corner's capacitance factor is the largest part (45 ps of setup at the
slow corner). The layout tool's extraction reads 637.6 pF of wire capacitance
where the open extractor reads 616.6 pF, and its clock trunk 0.28 pF where
that reads 0.20 pF. The last row that differs is a port path. ``sym_data[8]``
has its output budget against the reference pin that the SDC's helper picks,
and the layout tool times it from that pin's early arrival (0.849 ns) where
sign-off's timer takes the late one (0.939 ns). With the same pin the layout
tool gives 2.345 ns. Its own pick shares more of its clock path with the
launching flop, so that more pessimism comes off, and gives 2.368 ns. The helper's mean arrival is 0.894084 ns under
the layout tool and 0.893979 ns under sign-off, so the picks differ too.

The new report, against sign-off's slack check on the same layouts
(``/var/cache/rel13/signoff/grake`` for run 17, ``build/signoff/h3_eco`` for
the ECO):

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode, corner, check
     - Run 17, report
     - Run 17, sign-off
     - ECO, report
     - ECO, sign-off
   * - func, slow, setup
     - 0.405978
     - 0.405916
     - 0.405978
     - 0.405916
   * - func, slow, hold
     - 0.254032
     - 0.253968
     - 0.251874
     - 0.252525
   * - func, fast, setup
     - 2.36784
     - 2.406444
     - 2.36786
     - 2.406396
   * - func, fast, hold
     - 0.087126
     - 0.087088
     - 0.087126
     - 0.087088
   * - shift, slow, setup
     - 14.631124
     - 14.629797
     - 14.628603
     - 14.627275
   * - shift, slow, hold
     - 0.254018
     - 0.253957
     - 0.25196
     - 0.25259
   * - shift, fast, setup
     - 17.910611
     - 17.910688
     - 17.90977
     - 17.909848
   * - shift, fast, hold
     - 0.087153
     - 0.08711
     - 0.087153
     - 0.08711

Apart from func fast setup, the report and sign-off agree within 1.4 ps. That
much comes from the layout tool's delay calculation, for example 0.2326 ns
against 0.2351 ns for ``rebuffer9250`` on the reset path that bounds shift
setup. The extractions take 72 s each and the eight timing sessions 4 to 6 s
each.

Spares
------

``make eco-spares`` on the ECO layout::

    spares: 81474 standard cells of the design, 988 spares in 76 groups, 14 used
    spares: flop      75 free x sg13g2_sdfrbpq_1  worst  186.8 um (cell at 1219.0, 897.8), mean  72.4 um; used 1: spare_g46_flop
    spares: nand2     74 free x sg13g2_nand2_1    worst  186.2 um (cell at 1025.5, 1109.4), mean  73.6 um; used 2: spare_g57_nand2 spare_g61_nand2
    spares: buf       73 free x sg13g2_buf_4      worst  186.6 um (cell at 1043.8, 1109.4), mean  74.1 um; used 3: spare_g46_buf spare_g57_buf spare_g61_buf
    spares: worst distance from a cell of the design to the nearest free spare of a kind 187.1 um, limit 150 um (reported, not judged)

.. list-table:: Spares, before and after
   :header-rows: 1

   * - Kind
     - Free, run 17
     - Free, ECO
     - Worst reach, run 17 (um)
     - Worst reach, ECO (um)
   * - flop
     - 76
     - 75
     - 136.6
     - 186.8
   * - nand2, and2, or2
     - 76
     - 74
     - 143.2, 139.2, 137.6
     - 186.2, 186.4, 187.1
   * - nor2, inv, xnor2, mux2
     - 76
     - 75
     - 141.8, 140.6, 135.6, 135.4
     - 185.9, 185.2, 187.1, 185.9
   * - buf
     - 76
     - 73
     - 137.9
     - 186.6
   * - clkgate, tiehi, tielo_0, tielo_1
     - 76
     - 76
     - 136.1 to 140.8
     - unchanged

``make spares`` still passes on run 17 at 143.2 um. On the ECO's DEF it now
fails at 187.1 um, against the base's limit of 150 um, because it counts the
used spares as used.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``make eco-clock-report``)
     - within limits at both corners. ``clk`` has 10,242 sinks, insertion
       up to 2.232 ns (slow) and skew 0.248 and 0.096 ns. The SRAMs lie
       within 0.054 ns of their registers. ``spare_g46_flop`` is on
       ``clknet_leaf_32_clk_root17427`` at 2.205 ns (slow) and 0.949 ns
       (fast).
   * - base layers (``make eco-base-check``)
     - PASS, 390,461 instances, none added, removed, resized, moved or
       turned
   * - sign-off, ``--only drc,lvs,antenna,routing,slack,electrical,clocks,frozen``
       (``build/signoff/h3_eco``)
     - SIGNOFF PARTIAL with all eight passing: drc 3 of 3, lvs 11 of 11,
       antenna, routing, slack 39 of 39, electrical, clocks 16 of 16 and
       frozen 8 of 8 items. ``frozen`` notes the one change under
       ``except``, ``spare_g46_flop`` on the clock tree.
   * - shift simulation, eight chains
     - PASS

A copy of the configuration without ``except`` fails ``frozen`` on the clock
tree alone, with one change, so the stitch's moved scan input of
``h_snap[304]`` needs no entry there::

    FAIL  frozen       6 of 7 items passed, 199 s
            fail clock_tree: 1 changes: spare_g46_flop (was on spare_g46_tielo_0.L_LO, is on clkbuf_leaf_32_clk_root17427.X)

Seen to fail on bad inputs: the shift simulation on the ECO's netlist with
run 17's chain file (chain 4 gave 143 of 256 bits), the chain-length check on
run 17's netlist with the ECO's chain file (``free spare spare_g46_flop is in
chain 4``) and on a copy of run 17's netlist whose spare flop was wired into
chain 4 alone, and the chain trace on copies with ``h_snap[304]`` fed from a
later flop (a loop) or from the flop before ``h_snap[121]`` (``lost or
reordered``).

Not run or still open: the power check on the ECO layout; the proof's and the
directed test's targets (``make eco-prove``, ``eco-test``), whose patch of
``rtl/`` no longer applies now that ``rtl/`` holds the change; the shift
simulation runs without cell delays, so hold in shift rests on the timing
report and sign-off.
