Layout runs
===========

Each row is one run of the flow from the clock tree to the GDS, with the
placement of ``make place`` (WNS +0.49 ns with ideal clocks). Slack is sign-off's
(``signoff run signoff/grake.toml --only slack,electrical,clocks``): WNS and
TNS are setup in func at the slow corner, hold is the worst over both modes and
all three corners. Overflow is the global router's count of tracks over the
adjusted capacity, and DRC is the detailed router's count at the end. Area is
the cell and macro area after the last stage.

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
   * - 1. Tree balanced without the data paths, unit gates copied, one session for func and shift
     - GDS
     - -0.081
     - -0.115
     - -1.222 (shift)
     - 154
     - 0
     - 2,116,406
     - 53% (sized)
   * - 2. Tree built under the shift constraints, clk_cfg delay chain
     - GDS, stopped at the clock report (3.26 ns insertion)
     - not judged
     - not judged
     - not judged
     - 154
     - 0
     - 2,129,760
     - 53% (sized)
   * - 3. Tree under func, shift hold in a session of its own, chain trimmed by the ECO
     - GDS
     - -0.041
     - -0.041
     - +0.075
     - 124
     - 0
     - not kept
     - 53% (sized)
   * - 4. As 3, with repairs holding slews to 0.8 ns and a 10% load margin
     - GDS, whole sign-off run
     - +0.439
     - 0
     - +0.083
     - 157
     - 0
     - 2,133,432
     - 53% (sized)

   * - 5. As 4, scan chains ending on flops with a reset (commit bb9a9c3)
     - GDS, whole sign-off run, recorded
     - +0.289
     - 0
     - +0.065
     - 169
     - 0
     - 2,122,268
     - 53% (sized)

   * - 6. Third pass: RTL power changes frozen at commit bec265e, gates and free flops at the tree's root
     - GDS, whole sign-off run
     - +0.529
     - 0
     - +0.087
     - 142
     - 0
     - 1,948,793
     - 53% (sized)
   * - 7. As 6, with 80 um channels between facing banks (commit 1d2aefc)
     - GDS, whole sign-off run, recorded
     - +0.466
     - 0
     - +0.082
     - 0
     - 0
     - 1,962,978
     - 53% (sized)

   * - 8. Third pass, ``clk`` at the south-west corner with its own entry drivers and trunk (commit 14e9b6d)
     - final database, no GDS
     - +0.589
     - 0
     - +0.075
     - 1, none after repair
     - 0
     - 1,951,985
     - 53.00%
   * - 9. As 8, always-running part built again from small buffers, root spread, bands at the bank control pins (commit 8eed92f)
     - final database, no GDS
     - +0.493
     - 0
     - +0.083
     - 18, none after repair
     - 0
     - 1,953,950
     - 53.00%
   * - 10. As 9, gates on a 12 um grid at the root, finger pins east of the bank stack (commit e59abac)
     - final database, no GDS
     - +0.642
     - 0
     - +0.068
     - 0
     - 0
     - 1,979,119
     - 53.00%
   * - 11. Merged RTL of this pass (RLS energy changes, late beats dropped) on run 10's floorplan, clean build folder (commit 173538b)
     - GDS, whole sign-off run; clock report failed (matrix SRAM 0.108 ns)
     - +0.569
     - 0
     - +0.068
     - 3, 4 after repair (all with free tracks)
     - 0
     - 1,925,348
     - 52.42%
   * - 12. As 11, ECO takes out the matrix SRAM's lone leaf buffer (commit 951a69e)
     - GDS, whole sign-off run, recorded; every project check but five codes passes
     - +0.612
     - 0
     - +0.084
     - 3, 4 after repair (all with free tracks)
     - 0
     - 1,926,639
     - 52.42%
   * - 13. Fifth power pass (record-row gates below the input unit's gate, whole g-lane products, isolation ANDs, sequencer gates; RTL of commit 0515295, 64,990 cells), clean build folder; the ECO sizes up the banks' leaf inverters (commit 63eb644)
     - GDS, whole sign-off run; clock report and power measured, five codes at 70.3%
     - +0.328
     - 0
     - +0.087
     - 3, 2 after repair (all with free tracks)
     - 0
     - 1,934,661
     - 52.87%
   * - 14. As 13, with the register-file gates below one gate of their own and the slot timer's upper bits behind a gate (RTL of commit 0b4add2, 65,180 cells), clean build folder
     - GDS, whole sign-off run, recorded; every project check passes
     - +0.401
     - 0
     - +0.069
     - 95, 1 after repair (all with free tracks)
     - 0
     - 1,929,444
     - 52.93%
   * - 15. RTL of run 14; bank channels of 100 um, the RLS control cells in a region east of the matrix SRAM, and the ECO stage sizing the padding buffer above an SRAM clock leaf (clean checkout of commit 0083b07, clean build folder)
     - GDS, whole sign-off run, recorded; every project check passes
     - +0.486
     - 0
     - +0.073
     - 0 at the end of the first route and after repair
     - 0
     - 1,934,882
     - 52.93%
   * - 16. RTL of release 1.2 with 84 groups of spare cells, one row high, on a 12 x 7 grid (``spares.rst``)
     - GDS
     - not judged
     - not judged
     - not judged
     - 51 on 34 edges at the end of the first route, beside bank 5
     - 1 after detailed routing, 0 after the ECO stage
     - not kept
     - not kept
   * - 17. As 16 with 76 groups two rows high, points on the banks dropped beside the channel groups (``spares.rst``)
     - GDS, whole sign-off run, recorded; every project check passes
     - +0.406
     - 0
     - +0.087
     - 0 at the end of the first route and after repair
     - 0
     - 1,952,373
     - 53.42% with the spares, 52.93% without
   * - 18. Run 17's base layers rebuilt from release 1.3's RTL, with STATUS.SATURATED by a metal-only ECO on 14 spares (``release_1.4.rst``)
     - GDS, whole sign-off run, recorded, release run; every project check passes
     - +0.406
     - 0
     - +0.087
     - 0 in the base; the ECO's incremental route clean
     - 0
     - 1,952,373
     - 53.42% with the spares, 52.93% without
   * - 19. RTL with six mends at the ports, laid out from ``rtl/``; the ECO stage joins bank 2's clock pin above two inverters (``port_mends.rst``)
     - GDS, whole sign-off run, recorded; every project check passes
     - +0.249
     - 0
     - +0.083
     - 150 on 83 edges at the end of the first route, 22 after repair
     - 0
     - 2,151,802
     - 58.28% with the spares, 57.80% without
   * - 20. A latency count for each final update, its stage gates below one gate on the free-running clock (``latency_counts.rst``)
     - GDS, whole sign-off run, recorded; every project check passes
     - +0.186
     - 0
     - +0.079
     - 141 on 107 edges at the end of the first route, 91 on 57 after repair
     - 0
     - 2,151,273
     - 58.35% with the spares, 57.87% without

Run 20 counts ``WEIGHT_LATENCY`` for each final update from its own window's
close (``latency_counts.rst``). Its whole sign-off run gives SIGNOFF PASS with
30 checks and recorded its figures in ``signoff.csv`` in place of run 19's
(``signoff_final.txt``), and every project check passes on it, five codes at
69.6% and idle at 13.3%. A first layout of the mend, with three gates on the
free-running clock, missed five codes at 70.1% and was not kept. A release
run on run 20 gave SIGNOFF PASS with 31 checks, and it is released as 1.6.

Run 18 is release 1.4 (``release_1.4.rst``). Its base layers are run 17's
byte for byte, built from release 1.3's RTL, which the Makefile recovers from
``rtl/``, and the metal-only ECO adds ``STATUS.SATURATED`` on 14 spares and
stitches the flag into scan chain 4 (``eco_stitch.rst``). The sign-off
command passes every check on it, its figures replace run 17's in
``signoff.csv``, and every project check passes, five codes at 69.6% and idle
at 12.6%.

Runs 16 and 17 add spare cells to the base layers (``spares.rst``). Run 16
put a group at every point of the grid and left 34 gcell edges over the
adjusted capacity at the end of the first global route, beside bank 5. Run
17 drops the grid points on the banks that fall beside a channel's group and
centres the channel groups between the pin edges: 76 groups of 13 cells,
with no edge over capacity and clean detailed routing. Its whole sign-off
run gives SIGNOFF PASS with 29 checks, its figures are recorded in
``signoff.csv`` in place of run 15's, and every project check passes on it,
five codes at 69.6% and idle at 12.5%. A ``make signoff`` from a clean
checkout of commit 8683928 into an empty build folder rebuilt run 17 byte for
byte where its hashes are on record and gave the same figures, with SIGNOFF
PASS in 30 checks, and ``make eco-trial`` from the same checkout repeated the
trial ECO on it with every step passing (``rebuild_1.3.rst``). It is released
as 1.3.

Run 13 is the layout of the fifth power pass (``power_fifth_pass.rst``),
built from an empty build folder. Its whole sign-off run gave SIGNOFF PASS
with 29 checks, the clock report passed, and five codes drew 70.3% of full
load (limit 70%). The other project checks were not run on it. On the first build of this RTL the bank 5
SRAM clocked 0.112 ns after its registers, over the 0.1 ns limit, because
the tree ended in a one-size inverter that drove the pin alone. The ECO stage
now sizes such an inverter up (to four times, in bank 5's case) until the pin
is within 0.06 ns of its registers or as close as it gets, and moves a pin
off a shared leaf buffer; the layout of run 13 is that build with the new ECO
stage, and its worst bank clocks 0.086 ns after its registers.

Run 15 is the layout of the sixth pass (``power_sixth_pass.rst``), built
from a clean checkout into an empty build folder. The RTL is run 14's; the
bank channels are 100 um wide and the RLS engine's control cells sit in a
small region beside its lanes. On the first build the matrix SRAM clocked
0.107 ns after its registers at slow: its leaf buffer drove it alone behind a
one-size padding buffer, and skipping the leaf would have made it 0.119 ns
early. The ECO stage now sizes up such a leaf buffer and then the single
buffer above it, which brought the pin to 0.060 ns. The whole sign-off run
gives SIGNOFF PASS with 29 checks (``signoff_final.txt``), its figures are
recorded in ``signoff.csv`` in place of run 14's, and every project check
passes on it, five codes at 69.6% (aim 68%) and idle at 12.3%. The first
global route ends its congestion passes with no edge over the adjusted
capacity, and the reroute after the repairs ends the same way. A
``make signoff`` from a clean checkout of commit 5501c8a rebuilt the same
layout byte for byte and gave the same figures, with SIGNOFF PASS in 30
checks (``rebuild_1.2.rst``). It is released as 1.2. After the release,
the ECO stage sizes every buffer in a chain of single-load buffers above such
a leaf, one at a time upwards, until the pin is within 0.06 ns, and no longer
stops at the first. Run 15 rebuilds with it byte for byte, since the first
buffer above the matrix SRAM's leaf already brings that pin within the limit.
On run 15's database with the limit set to 0 ns for a trial, the stage sized
three buffers above that leaf. ``make gds`` from a clean checkout of commit
87414c2, which has this stage and the update lane proof, into an empty build
folder gave run 15's synthesized netlist, routed netlist and DEF byte for
byte, and its GDS apart from record dates.

Run 14 adds the last two steps of the fifth pass and closes the block: its
whole sign-off run gives SIGNOFF PASS with 29 checks
(``signoff_final.txt``), its figures are recorded in ``signoff.csv`` in place
of run 13's, and every project check passes on it, five codes at 69.8% by a
margin of 0.02 mW that lies inside the spread of a new layout. Its first
global route ended 95 tracks over the adjusted capacity on 95 gcell edges,
none of them short of tracks, and the incremental route after repair 1 track
on one edge with free tracks; detailed routing is clean. The ECO stage found
no SRAM clock more than 0.06 ns late on this layout.

Runs 11 and 12 close the block on the fixed outline (``closure.rst``).
Run 12 gives SIGNOFF PASS with 29 checks (``signoff_final.txt``), its figures
are recorded in ``signoff.csv``, and the project's checks all pass on it but
the five-code power ratio (73.0%, limit 70%).

A trial after run 12 synthesized with a weight on power, judged on the port
activity of the five-code run, and was taken through the routed power check.
Five codes rose by 0.17 mW and the change was reverted
(``synth_power.rst``).

Runs 6 and 7 are the third pass, on the frozen RTL. Both whole sign-off runs
gave SIGNOFF PASS with 29 checks passed. Run 7 only widens the bank channels,
which removed the global-route overflow, and its figures are recorded in
``signoff.csv`` (excerpt in ``signoff_pass3.txt``). The power work that led
to run 6 is in ``power_third_pass.rst``. A whole run before it, on the layout of
commit c500d95, failed only the IR-drop check, because the hand-written feed
points belonged to the second pass's larger die. The feed points are now
generated from the routed DEF (``make sources``).

Runs 8 to 10 keep run 7's placement of the macros in the fixed outline
(2261.28 x 1409.94 um), in which the floorplan stage states 53.00%
utilization, and move ``clk`` to the south-west corner. They and the attempts
between them are in ``clock_corner.rst``. None was taken through the GDS or a
whole sign-off run. Run 9 meets the clock and idle limits, but its first
global route overflows by 18 tracks over bank 5, which the incremental route
after repair clears. Run 10 meets them too and routes without overflow.

Up to run 7 the die was sized for 53% utilization of each pass's first
synthesis. From run 8 on the outline is fixed, and the utilization in the
table is what the floorplan stage states for the netlist.

A trial on the flow of run 6 put the ``clk`` pin at the south-west corner
(x = 13.9 um), as the plan asks, in place of the channel east of the bank
stack. The pin is then about 800 um further from the root of the tree, and
the routed insertion delay reached 2.77 ns at the slow corner, over the
2.7 ns limit, with idle at 15.2% of full load. The pin stays in the channel,
and the item stays open in ``signoff/pending``.

Run 5 is the second pass. Its whole sign-off run passed every check but
``record``, which failed only on a pending row left from run 4; the figures
were then recorded in ``signoff.csv`` (excerpt in ``signoff_pass2.txt``).

Run 1 is taken apart in ``first_full_pass.rst``, with the changes that led to
runs 3 and 4. Before run 1 the tree was built by the builder's timed mode,
which clocked the SRAMs 0.45 ns ahead of their registers and reached 2.8 ns of
insertion delay, so that tree was never routed.

The flow was later rebuilt from a clean build folder on commit 3114a90 (same
RTL and flow as run 5) to measure power; that rebuild was not run through the
sign-off command. Its power split is in ``power_split.rst``.
