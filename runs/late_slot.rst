Late slot after a window's final close
======================================

Review finding S7 had been seen only in a directed run outside the bench. The
bench run ``bad_beats`` now makes it in its last windows. Window 4 (parity 0)
sends four codes and skips row 1, whose record entry is still that of window 2
with six codes. Two slots of parity 0 follow slot 15 of window 4, one for row 1
and one for row 3, each with 15 codes and six pieces. The model drops these
192 late beats, so it expects window 4 to send 60 soft symbols with no row 1,
and ``DROPPED_BEATS`` to read 236 (44 + 192) after the late slots.

The case first stood as a run of its own, ``late_slot``. The sign-off bench
takes at most twelve runs, so it was moved into ``bad_beats``, which already
holds the other drop rules.

Cause
-----

A record row takes its window count when a window first writes the row, and
its codes and delay mask at the close of the slot. The first late beat closed
slot 15, which made the final close, and opened a slot that claimed row 1 for
window 4. Until that slot closed, row 1 named window 4 while it still held
window 2's code set. The combiner started window 4 about 400 cycles after the
final close, reached row 1 in that gap and sent its six codes. Two codes of
row 3, which window 4 had written, also came out different from the model,
because the late slot had begun to overwrite the row's bank words.

Fix
---

The input unit now treats a beat of the window's parity as late after the
final close, and also while slot 15 is open if the beat names another symbol.
A late beat is dropped and counted like any other dropped beat. The late slot
therefore never opens, and the timer closes slot 15. The rule is in the
specification, section "Slots and windows". The change is one term in the
decode of ``rtl/grake_input.sv``.

Runs
----

The bench was built in Verilator as ``make long-rate`` builds it, from
``tb/grake_tb.sv`` and the RTL of each commit, and run with
``+test=bad_beats``, with the case of commit 0b81926. Before the fix, with ``rtl/grake_input.sv`` of commit ebce3b6
(the same as at the RTL freeze):

.. code-block:: text

    grake_tb: test bad_beats, 3915 program words, 439 expected beats, exact compare, clk 7.234 ns
    BENCH FAIL first mismatch at beat 287 (window 4): expected 202b9dd7 (row 2, code 0, I -553, Q 697), got 101f31d5 (row 1, code 0, I 469, Q 499)

To see the whole window, an uncommitted copy of the bench was run. It prints
every received beat from beat 283 on and compares only the beats before it.
It stopped at the register read after the late slots:

.. code-block:: text

    BEAT 286 cycle 46926 030fb1c1 (row 0, code 3, I 449, Q 251)
    BEAT 287 cycle 46945 101f31d5 (row 1, code 0, I 469, Q 499)
    ...
    BEAT 292 cycle 47015 1525be37 (row 1, code 5, I -457, Q 603)
    BEAT 293 cycle 47034 202b9dd7 (row 2, code 0, I -553, Q 697)
    ...
    BEAT 299 cycle 47123 32d0dfae (row 3, code 2, I -82, Q -755)
    BEAT 300 cycle 47135 3313d154 (row 3, code 3, I 340, Q 317)
    ...
    BENCH FAIL register 1c read 0000002c, expected 000000ec (program word 3232)

After the fix (RTL of commit c844616, unchanged since):

.. code-block:: text

    grake_tb: test bad_beats, 3915 program words, 439 expected beats, exact compare, clk 7.234 ns
    grake_tb: 3897 beats accepted, 439 of 439 expected beats done, 439 received (1 markers), 64194 cycles
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Window 4 in ``bad_beats``
     - Before (ebce3b6)
     - After (c844616)
   * - row 1
     - six soft symbols, window 2's code set
     - not sent
   * - row 3
     - codes 2 and 3 differ from the model
     - bit-exact
   * - rows 0, 2 and 4 to 12
     - bit-exact
     - bit-exact
   * - rows 13 to 15
     - not reached before the run stopped
     - bit-exact
   * - first soft symbol
     - cycle 46,885
     - cycle 47,403, since slot 15 now waits for the timer
   * - ``DROPPED_BEATS`` after the late slots
     - 44
     - 236
   * - bench
     - fails at beat 287
     - passes, 439 of 439 beats

The other eleven runs pass on the fixed RTL in the same build, and
``make verify`` on commit f59e2df passes the bench, coverage and mutant checks
(27 of 30 mutants caught over all modules, 19 of 20 in control logic). The model test
``test_late_slot_is_dropped_without_effect`` fails on the model of commit
ad82f05, which refuses the stream with "slot of the same parity after a
window's final close", and passes on the current model.

Not run
-------

Synthesis, layout, timing and the equivalence proof were not run on the fixed
RTL. The layout figures in ``README.rst`` are those of the frozen RTL. The
new term adds a little logic in front of the input unit's ``kept`` signal,
whose timing has not been checked.
