First full pass from placement to sign-off
==========================================

The placed block (``make place``: 77,400 cells, 11,820 clock sinks, seven
SRAMs, WNS +0.49 ns with ideal clocks) was taken through the new stages with
``make gds NUM_THREADS=6``: clock tree (``8_cts``), global route
(``9_groute``), detailed route (``10_droute``), fill (``11_fill``), the ECO
stage (``12_eco``, which writes ``final.odb``, ``final.def`` and ``final.v``)
and the GDS (``final.gds``). Each stage takes under a minute, and the whole
chain from the clock tree about three. Between layouts sign-off's
slack, electrical and clocks checks were run, and on the last layout one whole run
(``signoff run signoff/grake.toml --out build/signoff/grake.full -j 6``).

Clock tree
----------

Cause. Timed by the data paths, the tree builder clocked every SRAM about
0.45 ns ahead of the registers around it, to buy read time. That breaks the
0.1 ns balance wanted at the SRAMs and turns their 1 ns input hold into
buffers. Balanced without the data paths, the tree came to 2.8 ns of insertion
delay at the slow corner, because the large unit gates (2,600 and 2,100 flops
behind the RLS g-lane and weight-lane gates) sit far from many of their flops,
and the whole tree was padded to their deep subtrees. A tree built under the
shift constraints (40 ns) came out slower again, 3.26 ns once routed.

Fix. The tree is built under func, balanced without the data paths and with
copies of the large unit gates, so each copy drives a local subtree. The
builder's own options for this sit in the tool layer. ``make clock-report``
then reads, on the routed layout:

.. code-block:: text

    == final slow
    clock    corner   sinks   first_ns    last_ns  skew_ns
    clk_cfg  slow        72      2.336      2.364    0.027
    clk      slow     11748      2.257      2.552    0.295
    u_history.g_bank[3].u_bank.u_sram               2.458        267      2.399     0.059
    clock report: within limits at slow (insertion 2.7, skew 0.6, balance 0.1 ns)
    == final fast
    clk      fast     11748      0.955      1.069    0.114
    clock report: within limits at fast (insertion 2.7, skew 0.6, balance 0.1 ns)

The worst SRAM sits 0.06 ns from its neighbours. With the limits tightened to
2.5 ns and 0.25 ns (``make clock-report CLOCK_LIMITS="2.5 0.25 0.1"``) the
report fails as it should, with ``FAIL clk: insertion delay 2.552 ns over
2.5 ns`` and ``FAIL clk: skew 0.295 ns over 0.25 ns``, and make stops with an
error.

Hold across the clocks in shift
-------------------------------

Cause. The first routed layout failed hold in shift by 1.22 ns at the slow
corner on 65 endpoints, all between ``clk`` and ``clk_cfg``. In shift both
clocks come from the tester's one source, but ``clk_cfg`` has 72 sinks and
its tree was 0.6 ns deep against 2.3 ns for ``clk``. The flow's shift hold
repair did not see these paths, because it ran in the session that had read
func's constraints first, and func's false paths between the clocks stayed.

Fix. A chain of buffers at the ``clk_cfg`` pin brings its mean arrival up to
``clk``'s, and the shift hold repair runs in a session of its own
(``flow/shift_hold.tcl``). Estimated wires put the two trees up to 0.3 ns
apart once routed, so the ECO stage trims the chain on the extracted layout
(two of 18 buffers came out). Sign-off now reads mean arrivals of 2.29 ns for
``clk`` and 2.26 ns for ``clk_cfg`` at the slow corner.

Setup on long, weakly driven nets
---------------------------------

Cause. The routed layout met setup by 0.25 ns on the flow's own extraction,
but sign-off read -0.08 ns on the combiner's row select
(``u_combiner.row_delays[2]`` to ``u_combiner.operand_y_q``). On that path an
``a22oi_1`` drives 120 fF with a 1.5 ns edge, and a ``nor2_1`` 166 fF with
2.1 ns. The capacitances agree within 7%, but on edges that slow the two
timers part by up to 0.4 ns. One repeater also drove 311 fF against its
300 fF limit by sign-off's extraction and 300 fF by the flow's.

Fix. Every repair after the tree holds slews to 0.8 ns, and ``repair_design``
keeps a 10% margin on load. The ECO stage treats setup slack under 0.3 ns on
its extraction as a miss.

Netlist names
-------------

The first whole run stopped in the structure and crossings checks, because the
scan enable tree's buffers and their nets share names (``scan_enable_buffer_0_0``
is both), which the netlist reader refuses. The ECO stage renames such nets
(2,341 of them) before the final netlist is written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First routed layout
     - Final layout
   * - Setup WNS, func, slow (ns)
     - -0.081
     - +0.439
   * - Setup TNS, func, slow (ns)
     - -0.115
     - 0
   * - Worst hold, all modes and corners (ns)
     - -1.222 (shift, slow)
     - +0.083 (func, fast)
   * - Pins over their load limit
     - 1
     - 0
   * - Mean clock arrival, clk / clk_cfg, slow (ns)
     - not recorded
     - 2.29 / 2.26
   * - Clock skew figure (ns)
     - not recorded
     - 0.293
   * - Global route overflow (tracks)
     - 154
     - 157
   * - Router violations
     - 0
     - 0
   * - Cell and macro area (um2)
     - 2,116,406
     - 2,133,432

The whole run
-------------

The whole run took 39 minutes and ended ``SIGNOFF FAIL`` with 27 checks
passed, three failed (structure, ir, record) and four not applicable. Some of
its lines:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  clocks       16 of 16 items passed, 1054 s
    PASS  lvs          11 of 11 items passed, 1983 s
    PASS  drc          3 of 3 items passed, 2006 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  routing      6 of 6 items passed, 2070 s
    FAIL  structure    6 of 7 items passed, 96 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[23], ...
    ERROR ir           1 of 2 items passed, 2187 s
            error drop/VSS: power.sources: ['TopMetal1', 2367.28, 100.0] lies on no wire of VSS
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=22.193 period_ns=7.234 setup_slack_ns=0.43863 hold_slack_ns=0.083034

The ``ir`` error was in the project's input: the feed points had been written from the strap
pitch, and the VSS straps are not evenly spaced (one short strap stands at
x = 806.48 um beside the matrix SRAM), so one point fell beyond the last strap.
The points are now taken from the straps themselves, and
``signoff run signoff/grake.toml --only ir`` passes with a static drop of
0.47 mV (0.04%) against the 3% limit. The chip grid behind them is assumed:
TopMetal2 straps east to west at a 100 um pitch for each net.

The routed layout has 94,621 placed cells (73,177 logic cells) on 3.42 mm2 of
core, 4.71 m of signal wire and 724,014 vias, and draws 22.2 mW in the bench's
workload.

What failed or went unchecked
-----------------------------

- ``structure``: 13 inputs are unread (``cfg_wdata[31:23]`` and
  ``fin_data[47:44]``). No register reads those bits, so synthesis drops
  their holding flops. This is for the RTL to use or list, and stands in
  ``signoff/pending``.
- ``record``: ``runs/signoff.csv`` has no row for the block yet. It is written
  by a whole run with ``--record``, which has not been made, and stands in
  ``signoff/pending``.
- ``ir`` passed only in the run of that check alone, after the whole run.
- Global routing ends with 157 tracks over the adjusted capacity on 135 gcell
  edges, in the channels between the facing history banks where their pins
  leave sideways. Every such edge still has free tracks, and detailed routing
  ends with no violation, but the aim of no overflow is not met. Counting
  Metal2 and Metal3 at more of their tracks in those channels made the
  overflow worse (399 tracks), so that was dropped.
- The kit's extra DRC rules and the density rules were not run, and the SRAMs
  are black boxes to DRC and LVS.
- The shift hold repair runs on estimated wires, and the ECO stage repairs
  func alone. Sign-off passed shift on this layout, but a later ECO is not
  checked in shift until sign-off runs.
- The insertion delay at the slow corner (2.55 ns) leaves 0.15 ns to the
  limit. The large unit gates' copies are what keep it there.
- Repair chains were watched: the longest string of single-fanout
  ``rebuffer`` cells is five, so none was removed.
