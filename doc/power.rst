Burin-GRAKE power
=================

Most of ``grake`` works in bursts. The RLS engine runs one update a slot or
one a window, the combiner runs only while it has symbols to send, and the
input unit and estimator see one beat every few cycles. The block therefore
saves power in two ways. Almost every flop sits behind a clock gate that
opens only while its unit or lane has work, and the operands of every
multiplier are held still while the lane is idle, so that its logic does not
toggle.

The specification sets two limits on standard-cell power, measured on the
routed netlist at the typical corner with the activity of the bench: idle
(no data codes, one update a window) may draw at most 15% of full load, and
five codes at most 70%. This document gives the measured figures, where the
power goes, and how the figures are made.

Results
-------

The tables below are written by ``make power`` on the routed design. Their
first paragraph names the commit, the time of the run and the hashes of the
netlist, DEF and SPEF that were read. The tables and every figure in the text
are those of run 20, the layout of the present RTL.

.. include:: power_figures.rst

Both limits hold. Idle draws 1.733 mW, 13.3% of the 12.996 mW of full load,
and five codes draw 9.049 mW, 69.6%. The five-code margin is 0.048 mW, about
0.4 points of the ratio. A new placement and clock tree of the same RTL moves
the ratio by a few tenths of a point, so every new layout must be measured
again.

Three parts of the present RTL bear on these figures. The RLS engine holds the
gain g to 24 bits and halves ``P`` when a gain overflows them. It scales alpha
into the divider's range, rounding up, and the update lane takes g at a shared
column exponent with ``g'`` rounded to match. This logic sits in the g and
update lanes, which run one update a slot at full load and at five codes
alike, so it adds the same power to both and pushes the five-code ratio
towards its limit. The input unit keeps the codes that each delay still owes
in sixteen rows of D x 15 flops (1,440 at six delays), and the estimator keeps
a waiting snapshot of N x 36 bits (432 flops) for the next final update. Both
load rarely behind gates of their own, so they cost little. The owed-codes
rows with their gates draw 0.023 mW at full load, 0.010 mW at five codes and
0.003 mW at idle, and the waiting snapshot draws 0.005 mW at every load.

Where the power goes
--------------------

The RLS engine draws 5.6 mW at full load and the same at five codes, because
it runs one update a slot whatever the number of codes. It is over two
fifths of full load, and with the free-running clock tree (0.57 mW) it is two
thirds of the five-code load. Only the combiner, the input unit and the
history banks follow the code count, and together they carry about 6.5 mW at
full load. The g lane's multiplier alone draws 2.3 mW, a 24 x 18 complex
product in every cycle of the g pass. A cut that gives five codes a margin
well beyond the layout spread needs fewer or narrower products in the g
lane, and the number formats of the specification fix those.

At idle the largest parts are the registers (0.58 mW) and the free-running
clock trees of both clocks (0.57 mW, the same at every load). Most of the
registers' share lies in the input unit, which still takes a CPICH piece from
every delay in every slot, and in the weight unit and the RLS engine. The weight unit as a whole draws 0.35 mW at idle, because
it computes one weight set a window at any load.

The kinds are found from the netlist:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - free-running clock tree
     - buffers and inverters between the ``clk`` or ``clk_cfg`` pin and the
       first clock gates, the ``clk_cfg`` delay chain included
   * - gated clock branches
     - buffers and inverters behind a clock gate
   * - clock gates
     - every ``sg13g2_slgcp_1``
   * - registers
     - flops and the lockup latch
   * - repair buffers
     - buffers that layout added for timing, hold, slew, fanout and the ports
   * - scan enable tree
     - the buffer tree of ``scan_en``, constant in functional mode
   * - combinational
     - every other cell

A cell whose name comes from the RTL belongs to that unit. A cell without such
a name (most logic, the clock and repair buffers) goes to the unit that takes
the larger part of its fan-out, followed through other unnamed cells to the
first named ones. Where no unit takes half, the cell is counted as shared. An
output buffer, with nothing named ahead of it, goes to the unit of its driver.

SRAMs
^^^^^

The seven SRAMs are shown apart and left out of both ratios, because the
specification sets the limits on standard-cell power. Their power comes from
the kit's macro models and follows the number of accesses, which the RLS
schedule and the bank writes fix. It is 1.27 mW at full load, 1.02 mW at
five codes and 0.006 mW at idle.

Clock gating
------------

The gated-share check (``make gated-share``, run again by ``make power`` on
the same netlist) finds 12,377 of the 12,408 flops behind one of 160 clock
gates, 99.75% against the specification's 97%. The 31 free-running flops are
those that the specification lists: the synchronizers and reset
synchronizers, the beat-valid stage and ready flag, the slot timer's low four
bits, the register port's handshake, the flops that drive gate enables or
hold a pending start, and the ``SATURATED`` flag.

In a layout with spare cells, the spare flops (``spare_gNN_flop``) are counted
apart and left out of the share, which is of the design's flops alone. A spare
flop's clock must be tied low, and the check fails on a spare flop with any
other clock, because it is then either a broken tie or a spare taken into use
under its spare name.

The gates stand in two levels. The 36 unit and lane gates on ``clk`` (and 2
on ``clk_cfg``) are clocked from the free-running trees, and the clock-tree
stage places them on a 12 um grid around the centroid of the clock sinks
before the tree is built. In the routed layout they stand 2 to 10 buffers or
inverters below the ``clk`` pin. The 123 second-level gates sit behind
another gate: the RLS and weight register groups that load less often than
their lane runs, the input unit's 32 record rows and 16 owed-codes rows, the
estimator's snapshot, the weight unit's three latency stages, and the register file's eight gates, whose own gate
drives only them. So the part of the tree that runs in every cycle is short
(124 buffers and inverters on both clocks, the entry trunk from the
south-west corner and the ``clk_cfg`` delay chain included), and the long
branches out to the units toggle only while their unit works.

Operand isolation
-----------------

Each of the three complex multipliers (g, update and weight lanes) loads its
operand registers through a clock gate of its own, enabled by the lane's
input valid, and the combiner's MAC loads its operands behind its own gate
while it has symbols to combine. A lane without work therefore keeps its
operands, and its multiplier does not toggle. The update lane's difference
stage takes the matrix read data through an AND that is open only from the
end of the division to the last write, because the capture register changes
in every cycle of the g pass.

A flop behind a closed gate holds its clock low, so its master latch is
transparent and still switches on every change at its D pin. Register groups
that load far less often than their input bus changes (each row of ``g``,
``g'`` and the weight accumulators, the row sum, ``t``, the weight unit's
word holding register and the input unit's owed-codes rows) therefore take
the bus through an AND with their own enable.

The lane table above shows the effect. At idle the combiner MAC has no
symbols and draws 0.008 mW, 0.4% of its full-load power. The g and update
lanes run one update a window at idle against sixteen at full load (6.25% of
the work) and draw 4.6% and 6.5% of their full-load power, so their idle
cycles cost next to nothing. The weight lane draws about the same in all three
runs (0.18 mW), because it computes one weight set a window in each of
them.

How the figures are made
------------------------

``make power`` first runs each of the bench cases ``workload``,
``five_codes`` and ``idle`` on the RTL to find where window 1 starts, then
runs it again on the netlist and records the activity of every net over two
windows (18,432 cycles) from there. Flops without a reset start from seeded
random values. ``scripts/saif_pins.py`` writes each net's activity onto every
pin of the net, since the timer annotates only pins. The timer then reads the
routed DEF, the SPEF and the typical libraries, and reports the power of each
run and of every instance. ``scripts/power_split.py`` sums the instances into
the tables above and fails if they do not add up to the design total.
``make power-split``, given the same netlist, DEF and SPEF, reads the activity
that ``make power`` left in ``build/checks/power`` and splits each unit further
into register groups, logic and clock branches. The figures above for the
owed-codes rows, the waiting snapshot and the registers of each unit come
from it.

The spare cells are a group of their own in every table. Their power stays
in the standard-cell power, and so in the ratios, and the check gives the
ratios without them beside the verdict. With every input tied they draw
leakage alone (about 0.2 uW for all of them), so the check fails if they draw
any internal or switching power, which would mean a broken tie or pins
without activity.

To repeat the run on a new layout, build it through ``make views`` and run::

    make power CHECK_NETLIST=build/grake/final.v CHECK_DEF=build/grake/final.def \
        CHECK_SPEF=build/grake/views/grake.spef

The hand-off SPEF is extracted from the final database, after the ECO stage
has renamed the scan-enable nets, so it names every net of the netlist.
``make signoff`` runs the check this way.

The target rewrites ``doc/power_figures.rst``. It fails while a ratio misses
its limit, but writes the tables first. The figures quoted in the text above
must then be brought in line with the new tables by hand. Without
``CHECK_SPEF``, the check runs on the placed design with estimated wires, and
the tables go to ``build/checks/power/`` instead.

Limits of the method
--------------------

- The netlist runs without delays, so glitches are not counted and the
  combinational figures are low by an amount that has not been measured.
- The figures are for the typical corner only.
- The split by unit is an attribution by fan-out, not a measurement. A
  cell that feeds several units counts for one of them, or as shared.
