Clock pin at the south-west corner
==================================

The specification puts ``clk`` at the south-west corner. Until now the pin
stood on the south edge 816 um east of the corner, in the channel between the
bank stack and the matrix SRAM, because a trial with the pin at the corner
built the same tree from a far pin and reached 2.77 ns of routed insertion
delay at slow and 15.2% idle. This record covers the clock entry
designed for the corner pin and the attempts that led to it. The pin now
stands on the south edge at x = 40 um, under bank 0, between the first two
TopMetal1 straps.

Every layout below was built from the frozen RTL (commit bec265e) in the fixed
outline, whose floorplan stage states 53.00% utilization
(``scripts/utilization.py`` on ``2_floorplan.def``). Insertion delay, skew and
the SRAM offsets are ``make clock-report``'s script on the routed DEF at slow.
Idle and five codes are ``make power`` on the routed netlist with the
extracted SPEF. Overflow is the global router's count of tracks over the
adjusted capacity, first for the stage's first route and then after the
repair's incremental route. Setup and hold are the ECO stage's own figures
unless marked as sign-off's (``signoff run signoff/grake.toml --only
slack,electrical,clocks``).

.. list-table:: Routed, slow corner for the clock, typical for power
   :header-rows: 1

   * - Attempt (commit)
     - Insertion (ns)
     - Skew (ns)
     - Worst SRAM offset (ns)
     - Always-running buffers
     - Idle
     - Five codes
     - Setup / hold (ns)
     - Overflow
   * - run 7, pin in the channel (1d2aefc)
     - 2.17 to 2.46
     - 0.29
     - 0.069
     - 59
     - 14.9%
     - 76.4%
     - +0.466 / +0.082, sign-off
     - 0 / 0
   * - 1. entry drivers and trunk (14e9b6d)
     - 1.92 to 2.23
     - 0.31
     - 0.088
     - 60
     - **15.3%**
     - 76.4%
     - +0.589 / +0.075, sign-off
     - 1 / 0
   * - 2. always-running part built again from small buffers (82a7eb6 without the free sites)
     - 1.88 to 2.22
     - 0.34
     - 0.066
     - 113
     - 13.9%
     - 76.0%
     - +0.546 / +0.102
     - **18 / 15**
   * - 3. as 2, gates spread by free sites (82a7eb6)
     - 1.79 to 2.10
     - 0.31
     - 0.074
     - 58
     - 13.0%
     - 75.8%
     - +0.652 / +0.097
     - **2 / 3**
   * - 4. as 3, cells kept off the banks' control pins (344f939, without the twins)
     - 1.98 to 2.29
     - 0.31
     - 0.095
     - 72
     - 13.8%
     - 76.0%
     - +0.655 / +0.101, **root fanout 12**
     - 0 / 0
   * - 4, with the root driver's loads shared among twins (344f939)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - **11 / 21**
   * - 4, with the builder held to a fanout of 8 (8eed92f, run 9)
     - 1.96 to 2.27
     - 0.32
     - 0.086
     - 78
     - 13.6%
     - 75.9%
     - +0.493 / +0.083, sign-off
     - **18** / 0
   * - 4, with the builder held to a fanout of 8 and the finger pins east of the stack
     - not measured
     - not measured
     - not measured
     - 112
     - not measured
     - not measured
     - +0.22 at placement
     - **16 / 17**
   * - 6. as the row before, gates on a 12 um grid (2b4aeac, e59abac, run 10)
     - 2.15 to 2.41
     - 0.26
     - 0.060
     - 86
     - 13.3%
     - 75.2%
     - +0.642 / +0.068, sign-off
     - 0 / 0
   * - 5. trial floorplan, matrix SRAM in the corner and banks in the north (74e4ed0, b479f7b)
     - 1.97 to 2.27
     - 0.30
     - **0.114**
     - 73
     - 13.2%
     - 75.9%
     - +0.529 / +0.095
     - **4 / 4**

The always-running buffers are the buffers and inverters from the ``clk`` pin
to the gates and free flops at the root, counted after the tree stage. Run 7's
figures are from its records and its routed DEF.

Clock entry
-----------

The corner trial lost 0.3 ns on the 800 um that the pin moved, which the tree
builder buffered on the lower layers at about 0.37 ns a millimetre. A walk of
run 7's tree shows its trunk from the channel pin as five 8x and 4x inverters
about 270 um apart, about 0.5 ns for 1,220 um. Attempt 1 puts a 16x buffer in the first row above the pin (40, 136 um) and another at
the root, and joins them with a single net on Metal5 and TopMetal1 at double
width and spacing, which the builder and the repairs must leave alone. The
router took it east along the channel above bank 0 on Metal5 and north on
TopMetal1. The 1,880 um trunk costs 0.24 ns from the first driver's input to
the second's, so the insertion delay fell by 0.23 ns although the way is
660 um longer than from the channel pin.

The trunk switches 277 fF in every cycle. The walk of the tree and the power
of its instances in the idle run put the always-running part at 0.817 mW,
0.095 mW above run 7's, of which 0.081 mW is the entry driver and its trunk.
Idle rose to 15.3%.

Always-running part
-------------------

Between the root driver and the gates, the builder drives some 100 gates and
free flops, all within about 60 um, with the 8x and 16x buffers that it uses
for the long gated branches, and pads the free flops and the shallow gates
with more of them to the depth of the deepest branch. That part drew 0.71 mW
of idle. Attempt 2 builds it a second time, on the root net alone, from 1x to
4x buffers, with every buffer behind the gates held as it stands, so that the
balance is struck against the finished branches. A first try without that
hold let the second build resize the branches as well, which moved the matrix
SRAM 0.24 ns ahead of its registers.
Estimated on the placement, the always-running part fell from 0.68 to
0.43 mW, and idle on the routed netlist fell to 13.9%. The insertion delay
that the trunk had freed pays for the slower small buffers.

The 111 small buffers sit among the gates, and the global router's Metal2
overflowed by 18 tracks there. Attempt 3 gives every gate and free flop three
free sites on each side before the tree is built, which spreads the root and
also shortens the always-running part (22 buffers from the first build, 56
after the second). The root then routes, and idle falls to 13.0%. Spreading
the cells after the tree instead left 23 tracks of overflow at the root.

Bank control pins
-----------------

Attempt 3 still overflowed by 2 tracks, 3 after repair, in the channel between
banks 4 and 5 at x = 396 to 403 um. That is the column of the banks' address,
enable and clock pins (376 to 408 um from a bank's west edge), where both
facing pin rows, their hold buffers (about 800 in a channel) and the top of
the channel's clock branch meet. The router's tightest spot lay there at 90 to
92% in every run, run 7's included, so any change to the tree could tip it.
Channels of 90 um in place of 80 did not help (8 tracks, at bank 4's pin
edge). Attempt 4 keeps cells out of a 52 um wide band of each channel in front
of these pins. Both global routes of that layout were free of overflow, and
the tightest spot fell to 88%.

The band has two costs. The driver of each bank's clock pin now stands beside
the band, so bank 1 is clocked 0.095 ns after its registers, close to the
0.1 ns limit. And the second build hung 12 loads on the root driver, whose
fanout limit is 8, because the builder does not hold a driver that it did not
place to the limit. Sharing the loads out among twins of the root driver
changed the placement around the root, and the first global route then
overflowed by 11 tracks, over bank 5, at the root and in two channels.
Holding the builder to a fanout of 8 (``set_max_fanout``) gave a tree that
routes without overflow after repair, but the first global route overflows by 18 tracks, 17
of them in one column over bank 5 (x = 518 um), where two signal nets (one of
them the combiner's ``row_delays[5]``) cross the bank on TopMetal1, which has
one free track in a gcell there. Detailed routing ends without violations in
every attempt.

Moving the finger pins east of the stack (x = 805 to 1,131 um, still in the
west half) cleared bank 5, but the root then overflowed by 16 tracks with 112
always-running buffers, and setup at placement fell from +0.58 to +0.22 ns.
The input unit's registers stayed above the stack (their centroid at 423,
1,198 um), so what changed is the way of the port nets and their buffers.

Trial floorplan
---------------

Attempt 5 moves the matrix SRAM into the south-west corner, under the pin,
with the RLS lanes above it, and the bank stack up to the north edge, with
the finger pins east of it (x = 805 to 1,131 um). The aim was that the input
unit, like the combiner, reaches the channels from their east mouths rather
than across the top bank. The scan stitching
had to trade a flop with a reset into one chain whose stretch of the curve
held none. With all gates on one point the root overflowed by 8 tracks and
setup fell to +0.30 ns. On a 12 um grid around the root the overflow fell to 4
tracks (three beside a band in the channel between banks 2 and 3), setup came
back to +0.53 ns and idle measured 13.2%, but banks 1 and 4 were clocked 0.109
and 0.114 ns after their registers, over the limit, for the same reason as in
attempt 4. Bands that only halve the cell density (a placement blockage of
50%) made it worse, with 66 tracks at their edges. The floorplan was not kept.

Root on a grid
--------------

The trial floorplan had shown that gates on a 12 um grid around the sink
centroid, rather than on one point, take the pressure off the root, since
each gate then brings its own wires to a separate spot. Attempt 6 puts the
gates on that grid, with their free sites, on the floorplan of run 7 with the
finger pins east of the stack. Both global routes of run 10 are free of
overflow, and the tightest spot is at 86%, below the 90 to 92% of every
earlier run. The root's tree is also shallower (14 levels against 17), and
the SRAMs are balanced better than in any other attempt, within 0.060 ns. The
insertion delay rose to 2.41 ns, the always-running part has 86 buffers, and
idle is 13.3%. Setup at placement was
+0.22 ns with the moved finger pins, and the repairs after the tree brought it
to +0.694 ns in the ECO stage.

Result
------

Run 10 is the one to keep: the floorplan of run 7 with the corner pin, the finger
pins east of the bank stack and the bands in front of the bank control pins,
and the clock tree with the entry trunk, the gates on a grid and the second
build of the always-running part. Its clock figures meet every limit:
insertion delay 2.41 ns, skew 0.26 ns, every SRAM within 0.060 ns of its
registers, and idle at 13.3% of full load. Both global routes are free of
overflow and detailed routing ends without violations. Sign-off's timing
checks pass on it (setup +0.642 ns at slow, hold +0.068 ns, its clocks check
included), and so do the four checks of the early sign-off on the placed
design. ``clock_pin_corner`` is closed in ``signoff/pending``.

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds the die and core to the fixed
outline and ``clk`` to within 50 um of the south-west corner on the south or
west edge. It was run on bad inputs, and failed on each:

- on copies of attempt 1's floorplan and placed DEFs with the die 20.16 um
  wider: ``FAIL floorplan_die``, ``FAIL outline`` and, since the east pins then
  stand inside the die, ``FAIL pins soft symbols``, exit 1;
- on run 7's placed DEF, with the pin in the channel:
  ``FAIL pins clk: 1 of 1 not on the south or west edge, within 50 um of the
  south-west corner``, exit 1;
- on a copy of attempt 1's placed DEF with the pin moved to the west edge at
  y = 60 um it failed the same way, and at y = 45 um it passed.

Checks on run 10
----------------

``make check`` passes on run 10's placement, and ``make early`` ends in
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed and
placement not applicable. ``clock_corner.png`` is ``flow/picture.tcl``'s
picture of run 10's routed DEF, made with the command of ``make
routed-picture`` and this file as ``PICTURE_PNG``.

Not run
-------

No whole sign-off run was made on the new layout, so DRC, LVS, antenna, IR
drop and the recorded figures (``signoff.csv``) are unchecked, and the
README's status still refers to run 7. The GDS and the hand-off views were not
rebuilt. The five-code ratio stays open as before (about 76%).
