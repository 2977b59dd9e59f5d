Idle power of grake4: delay behind the root gates
=================================================

Run 2 drew 1.108 mW at idle against 7.315 mW at full load, 15.1% against
the 15% limit. Run 3 moves the clock tree's balancing delay from ahead of
the root clock gates to behind them, and idle falls to 13.7%. Everything
else in the flow is as in run 2, from the same placement.

Cause
-----

The split by kind (``make power DESIGN=grake4`` with the routed netlist, DEF
and SPEF) put 0.416 mW of run 2's idle load in the free-running part of the
``clk`` tree, more than a third of it. That part has few loads: the 32 root
gates and 24 free flops stand on a 12 um grid at the sink centroid. It had
75 buffers all the same.

The root gates' branches differ in depth. Behind the weight lane's gate the
latest register is 1.50 ns from the gate, and behind the small gates of the
register port or the input timer only 0.40 ns. The tree stage rebuilds the
always-running part to balance the gates against each other, and the only
place where it can add delay is ahead of a gate. The shallow branches'
gates therefore stood 2 to 10 buffers below the clock pin, and those
buffers switch in every cycle, while most gates are closed at idle.

Fix
---

A step between the first build and the rebuild (``flow/gate_padding.tcl``,
switched on by ``CLOCK_GATE_PADDING`` in ``designs/grake4.mk``) measures each
root gate's branch at the middle of its sinks' arrivals and puts a chain of
2x buffers on the gate's output, so that every branch matches the deepest to
within one buffer. The rebuild then finds the gates level and drives them
from seven buffers under the root driver. The 24 free flops keep their delay
ahead of them, since they have no gate: 23 of the 33 buffers are theirs.

Levelling by each branch's latest sink first left bank 3's SRAM 0.107 ns
after its registers, over the specification's 0.1 ns, because the SRAM is
the latest sink of its branch. Levelling by the middle of the spread brought
it to 0.033 ns, and every SRAM is now within 0.061 ns.

``grake`` keeps its tree. The step runs only where the design file asks for
it, and ``grake``'s layout record was rebuilt byte for byte after the change
(``runs/rebuild_1.4.rst``).

Result
------

.. list-table:: Run 2 against run 3 (slow corner routed for the clock, typical for power)
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - buffers from the ``clk`` pin to the gates
     - 75
     - 33
   * - buffers behind the root gates for their delay
     - none
     - 211
   * - free-running clock tree, every load
     - 0.416 mW
     - 0.302 mW
   * - gated clock branches, full load
     - 1.325 mW
     - 1.388 mW
   * - full load, five codes, idle
     - 7.315, 4.835, 1.108 mW
     - 7.289, 4.761, 1.001 mW
   * - five codes and idle against full load
     - 66.1%, **15.1%**
     - 65.3%, 13.7%
   * - ``clk`` insertion delay
     - 1.815 to 2.000 ns
     - 2.035 to 2.234 ns
   * - skew, worst SRAM against its registers
     - 0.184 ns, 0.072 ns
     - 0.199 ns, 0.061 ns
   * - setup and hold slack, whole sign-off run
     - +0.481 ns, +0.078 ns
     - +0.449 ns, +0.083 ns
   * - sign-off verdict
     - 28 passed, mutants failed
     - 28 passed, mutants open (``signoff_run3.txt``)

The gates now sit one buffer deeper, since six buffers fan out to them in
place of a few gates straight on the root driver. That costs about 0.2 ns of
insertion delay, well inside the 2.7 ns limit. The gated branches draw a
little more at full load, because the delay buffers behind a gate switch
whenever it is open.

Not done
--------

The 24 free flops still hang behind a chain of eight 1x buffers and a
fan-out of 15 more, which match them to the gated registers. A single chain
with one level of fan-out would need about 11, and clocking them early
instead would move their paths by 1.3 ns. Neither was tried. The step was not applied to ``grake``,
whose release stays as built.
