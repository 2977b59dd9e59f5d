Layout runs of grake4
=====================

Each row is one run of ``make gds DESIGN=grake4`` from the first synthesis
to the GDS. Slack is the whole sign-off run's (``signoff run
signoff/grake4.toml``): WNS and TNS are setup in func at the slow corner,
hold is the worst over both modes and all three corners. Overflow is the
global router's count of tracks over the adjusted capacity at the end of the
first global route, and DRC is the detailed router's count at the end. Area
is the cell and macro area after the last stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - 1. First full pass, die sized for 53% at 1.6:1, spares on 11 x 6
     - GDS, whole sign-off run
     - +0.570
     - 0
     - +0.087
     - 85
     - 0
     - 1,548,416
     - 52.97% (sized)
   * - 2. Outline frozen, spares on 13 x 6
     - GDS, whole sign-off run with ``--record``
     - +0.481
     - 0
     - +0.078
     - 0
     - 0
     - 1,550,253
     - 52.97% (fixed)
   * - 3. Delay behind the root clock gates (idle 15.1% to 13.7%)
     - GDS, whole sign-off run with ``--record``
     - +0.449
     - 0
     - +0.083
     - 0
     - 0
     - 1,560,161
     - 52.97% (fixed)
   * - 4. RTL with six mends at the ports (``port_mends.rst``)
     - GDS, whole sign-off run with ``--record``
     - +0.252
     - 0
     - +0.068
     - 219 on 131 edges at the end of the first route, 52 after repair
     - 0
     - 1,710,758
     - 57.34% (fixed)
   * - 5. A latency count for each final update (``../latency_counts.rst``)
     - GDS, whole sign-off run with ``--record``, SIGNOFF PASS
     - +0.322
     - 0
     - +0.077
     - 54 on 37 edges at the end of the first route, 74 on 40 after repair
     - 0
     - 1,706,184
     - 57.24% (fixed)

Both runs use grake's flow with the clock tree built from grake's buffer and
inverter list. A trial before run 1 let the tree builder choose its cells; it
kept the tree to buffers and the routed insertion delay reached 2.82 ns at
the slow corner (``first_full_pass.rst``). Run 1 is that layout with the list.

Run 5 was made by ``make gds DESIGN=grake4`` at commit 1f9938a from the RTL
of ``grake``'s run 20 (``../latency_counts.rst``). Its whole sign-off run is
the first of ``grake4`` to give SIGNOFF PASS, 30 checks: the new draw of
mutants leaves four survivors over all modules (26 of 30, bar 26) and two in
control logic (18 of 20), so the row for the mutant bar left
``signoff/pending``. The run before it on the same layout failed only because
that row was still there. Its sign-off excerpt is ``signoff_run5.txt``, and
``routed.png`` shows it.

Run 4 was made by commit 52d6af7, its ECO stage again by 1c2f6e9, from the RTL
with the six mends of ``grake``'s run 19 (``port_mends.rst``). Its sign-off
excerpt is ``signoff_run4.txt``.

Run 1 was made by commit 156b893 and run 2 by commit 7436c41, whose outline
and spare grid are the frozen ones. Run 3, made by commit e4cb23d from run
2's placement, rebuilt the clock tree with the delay of the shallow branches
behind their gates (``idle_power.rst``). Its sign-off excerpt is
``signoff_run3.txt``, and ``routed.png`` shows it. A release run on run 3
failed only the mutant bar (``release_trial.rst``).

From a clean checkout of commit 47e171f into an empty build folder, ``make
DESIGN=grake4 gds`` and ``make DESIGN=grake4 views`` with four threads (run 3
had eight) gave run 3's synthesized and routed netlists, DEF, GDS and SPEF
byte for byte, and the sign-off command's ``rebuilt`` check passed there
against the committed views. ``make views-check DESIGN=grake4`` reads the
views as the modem top would and passes on run 3. The runs are taken apart in
``first_full_pass.rst``, with excerpts of both sign-off reports in
``signoff_first_pass.txt``.
