Run 20 and grake4 run 5: a latency count for each final update
===============================================================

``WEIGHT_LATENCY`` gives the cycles of the last weight set, from the final
slot close of its window to the set (interface specification, "Registers").
The weight unit kept one count, restarted by every final close and stopped
by every set. A final close that came while the previous window's final
update ran therefore took over that update's count: at six delays the set of
window A read 354 - x, with x the cycles from A's close to B's, and B's set
one more. The bench case ``latency_overlap`` (``tests/README.rst``, Latency
of an overtaken final update) failed on the RTL of commit 254a754 at six and
four delays with::

    BENCH FAIL latency_overlap: register 2c read 00000151, expected 00000162 (program word 85)
    BENCH FAIL latency_overlap: register 2c read 000000a9, expected 000000ba (program word 59)

At five delays (a top with ``NUM_DELAYS`` 5, run by hand, not kept in the
tree) it failed the same way, 0xF5 read for 0x106.

Mend
----

The count now passes with its update through three stages, each with its
own 14-bit saturating count: from the final close until the engine takes the
final vector (``vec_take`` with ``vec_final``), from the take until the
weight lane starts, since the lane may still be draining the previous set,
and from there to the set. A later final close restarts only the first
(``doc/units.rst``, RLS to weight). With an idle engine the register still
reads 354 (bench ``workload``), and ``latency_overlap`` passes at six, five
and four delays. No other unit keeps state of a running or waiting final
update in a register that a later final close writes: the estimator's
snapshot and the descriptors already move with the take.

First layout
------------

The first mend put three clock gates and three stage flags on the
free-running clock, where the single count had one gate and two flags. Its
layout (``make gds`` at commit ef20065, the RTL of d333745) met timing (setup
+0.192 ns, hold +0.083 ns, ``signoff run --only slack,electrical``) and the
clock limits, but missed the five-code limit:

.. code-block:: text

    power: FAIL five_codes/workload 70.1% with the spare cells (70.1% without), limit 70%
    power: PASS idle/workload 13.5% with the spare cells (13.5% without), limit 15%

To tell the layout's spread from the change, run 19 was rebuilt from commit
254a754 into an empty build folder on the same machine. It gave run 19's
figures exactly (13.309, 9.224 and 1.737 mW, 69.3% and 13.0%). Against it the
first layout drew less at full load (12.928 mW, the combiner's MAC and the g
lane's multiplier 0.28 mW less after a new synthesis and placement) and
0.018 mW more in the free-running clock tree (136 buffers and inverters
against 123), at every load alike. Both moved the ratio up.

Fix
---

The three stage gates and the stage flags now sit below one gate on the
free-running clock (``u_latency_gate``), which opens from a final close to
its set, as the single count's gate did. The flags change only while that
gate is open, so they need no free clock. Run 20 is that RTL (commit
a08141d), laid out by ``make gds`` at commit 1f9938a.

Run 20
------

``make signoff SIGNOFF_FLAGS=--record`` first ran at commit b11c3b8 with the
committed views of run 19: the sign-off command gave 29
checks passed and ``rebuilt`` failed, as expected. With run 20's LEF and
Liberty copied into ``views/grake/`` (not yet committed), a second whole run
on the same layout, at commit 8608466,
gave SIGNOFF PASS with 30 checks and recorded its figures, and the clock
report, every project check and the views check passed in the same run
(``signoff_final.txt``). A release run on the same layout
(``signoff run signoff/grake.toml --release`` at commit d47f6a5) gave SIGNOFF
PASS with 31 checks, the record check among them, and run 20 is release 1.6.

.. list-table:: Run 20 against run 19
   :header-rows: 1

   * - Figure
     - Limit
     - Run 19
     - Run 20
   * - whole sign-off run
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 30 checks, figures recorded
   * - setup slack, slow, func
     - not negative
     - +0.249 ns
     - +0.186 ns
   * - hold slack, all corners
     - not negative
     - +0.083 ns
     - +0.079 ns
   * - ``clk`` insertion delay, slow, routed
     - 2.7 ns
     - 2.055 to 2.369 ns
     - 1.957 to 2.215 ns
   * - ``clk`` skew, slow, routed
     - 0.6 ns
     - 0.315 ns
     - 0.258 ns
   * - worst SRAM against its flops
     - 0.1 ns
     - 0.050 ns (bank 1)
     - 0.080 ns early (matrix SRAM)
   * - static IR drop
     - 3%
     - 0.058% VDD, 0.041% VSS
     - 0.056% VDD, 0.049% VSS
   * - five codes, idle
     - 70%, 15%
     - 69.3%, 13.0%
     - 69.6% (9.049 of 12.996 mW), 13.3% (1.733 mW)
   * - flops behind clock gates
     - 85%
     - 99.73% of 12,379
     - 99.75% of 12,408
   * - cells
     - at most 1.5 times the plan
     - 72,353
     - 72,618
   * - utilization at floorplan, routed
     - 
     - 57.80% and 58.28% with spares; 69.21%
     - 57.87% and 58.35% with spares; 69.19%
   * - first global route
     - no overflow (the flow's aim)
     - 150 tracks on 83 edges, 22 after repair
     - 141 tracks on 107 edges, 91 on 57 after repair, all with free tracks
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - coverage
     - 90%
     - 97.6% lines, 93.9% branches
     - 97.8% lines, 94.2% branches
   * - scan chains
     - eight
     - 1,547 and 1,548 flops
     - 1,551 flops each

The stage gates below one gate took the free-running part back to 36
first-level gates and 124 buffers and inverters (run 19: 36 and 123, first
layout: 38 and 136). That part still draws 0.570 mW, against 0.544 mW on
run 19, and five codes came back under the limit mostly because full load
rose again with the new synthesis and placement (12.996 mW, the combiner's
MAC 1.892 mW against 1.790 mW on the first layout). The five-code margin is
0.048 mW, against 0.092 mW on run 19, which is inside the spread from one
layout of the same RTL to the next. The mutant
draw has a new survivor in control logic, ``run_count`` without its reset
(``tests/survivors/README.rst``). The count is loaded when the lane starts,
before any read, so no port shows it.

grake4, run 5
-------------

``grake4`` takes the same RTL at four delays. Its run 5 was laid out by
``make gds DESIGN=grake4`` at commit 1f9938a. The whole sign-off run gives
SIGNOFF PASS with 30 checks, the first for ``grake4``
(``grake4/signoff_run5.txt``), and the clock report, every project check and
the views check pass in the same run.

.. list-table:: grake4 run 5 against run 4
   :header-rows: 1

   * - Figure
     - Limit
     - Run 4
     - Run 5
   * - whole sign-off run
     - SIGNOFF PASS
     - OPEN, 29 checks, mutants pending
     - PASS, 30 checks, figures recorded
   * - setup slack, slow, func
     - not negative
     - +0.252 ns
     - +0.322 ns
   * - hold slack, all corners
     - not negative
     - +0.068 ns
     - +0.077 ns
   * - ``clk`` insertion delay and skew, slow, routed
     - 2.7 ns, 0.6 ns
     - 2.216 to 2.515 ns, 0.298 ns
     - 2.042 to 2.353 ns, 0.311 ns
   * - worst SRAM against its flops
     - 0.1 ns
     - 0.059 ns (bank 0)
     - 0.065 ns early (matrix SRAM)
   * - static IR drop
     - 3%
     - 0.055% VDD, 0.042% VSS
     - 0.057% VDD, 0.038% VSS
   * - five codes, idle
     - 70%, 15%
     - 65.8%, 13.6%
     - 66.3% (4.956 of 7.474 mW), 14.6% (1.092 mW)
   * - cells
     - at most 1.5 times the plan
     - 63,426
     - 62,952
   * - mutants
     - 26 of 30, 14 of 20
     - 25 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - first global route
     - no overflow (the flow's aim)
     - 219 tracks on 131 edges, 52 after repair
     - 54 tracks on 37 edges, 74 on 40 after repair, all with free tracks

The mutant draw follows the RTL, so the new weight unit drew another set.
Four survivors over all modules are run 4's, proved by their miters; in
control logic the draw names two new ones, argued in
``tests/grake4/survivors.rst``.

Idle rose from 13.6% to 14.6% of full load, 0.4 points under the limit. The
rise is in the free-running part of ``clk``'s tree: 0.388 mW against 0.293
mW, with 68 buffers and inverters against 47 (a rebuild of run 4 from commit
254a754 on this machine gave run 4's figures exactly). The first-level gates
are the same 32, but the tree builder now drives the 22 free flops through
eleven leaf buffers of two flops each, below a chain of six, where run 4 had
six leaves below a chain of ten 1x buffers, and seven gates sit one buffer
deeper. The gate-padding step (``grake4/idle_power.rst``) is unchanged. No
change of the flow was tried for it.
