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
   * - 1. Tree balanced without the data paths, unit gates copied, one session for func and shift
     - GDS
     - -0.081
     - -0.115
     - -1.222 (shift)
     - 154
     - 0
     - 2,116,406
   * - 2. Tree built under the shift constraints, clk_cfg delay chain
     - GDS, stopped at the clock report (3.26 ns insertion)
     - not judged
     - not judged
     - not judged
     - 154
     - 0
     - 2,129,760
   * - 3. Tree under func, shift hold in a session of its own, chain trimmed by the ECO
     - GDS
     - -0.041
     - -0.041
     - +0.075
     - 124
     - 0
     - not kept
   * - 4. As 3, with repairs holding slews to 0.8 ns and a 10% load margin
     - GDS, whole sign-off run
     - +0.439
     - 0
     - +0.083
     - 157
     - 0
     - 2,133,432

   * - 5. As 4, scan chains ending on flops with a reset (commit bb9a9c3)
     - GDS, whole sign-off run, recorded
     - +0.289
     - 0
     - +0.065
     - 169
     - 0
     - 2,122,268

   * - 6. Third pass: RTL power changes frozen at commit bec265e, gates and free flops at the tree's root
     - GDS, whole sign-off run
     - +0.529
     - 0
     - +0.087
     - 142
     - 0
     - 1,948,793
   * - 7. As 6, with 80 um channels between facing banks (commit 1d2aefc)
     - GDS, whole sign-off run, recorded
     - +0.466
     - 0
     - +0.082
     - 0
     - 0
     - 1,962,978

Runs 6 and 7 are the third pass, on the frozen RTL. Both whole sign-off runs
gave SIGNOFF PASS with 29 checks passed. Run 7 only widens the bank channels,
which removed the global-route overflow, and its figures are recorded in
``signoff.csv`` (excerpt in ``signoff_pass3.txt``). The power work that led
to run 6 is in ``power_third_pass.rst``. A whole run before it, on the layout of
commit c500d95, failed only the IR-drop check, because the hand-written feed
points belonged to the second pass's larger die. The feed points are now
generated from the routed DEF (``make sources``).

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
