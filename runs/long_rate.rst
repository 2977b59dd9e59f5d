Long rate run
=============

``make long-rate`` (commit after 0fa1c71 that adds ``model/gen_long.py``)
generates a case of 320 windows at full load, all 15 codes and an update every
slot, with the demapper taking exactly 15 beats every 576 cycles from the
start. The case is written to ``build/long/`` at test time, because it runs to
about 12 MB of hex words, and the bench compares every soft symbol.

A marker in every window would have made 241 beats of a 240-symbol window, so
the combiner would have fallen 38.4 cycles behind each window and started to
lose rows after about 230 windows. With markers sent only after drops, the
run is clean:

.. code-block:: text

    grake_tb: test long_rate, 491534 program words, 76800 expected beats, exact compare, clk 7.234 ns
    FIGURE symbols_per_slot 15.000
    grake_tb: 491520 beats accepted, 76800 of 76800 expected beats done, 76800 received (0 markers), 2963707 cycles
    BENCH PASS

The simulation took 47 s in Verilator on one thread. The first attempt failed
while loading the case, because the bench's program array held 2^18 words;
the arrays were made 2^19 and 2^17 words deep. A copy of the expected file
with one bit flipped in word 40,000 failed at that beat, as it should.

The run is outside CI and outside the sign-off bench, whose twelve runs must
finish within 40 s together.

Run again on commit bfc54f6, the RTL of run 12 (the RLS energy changes and the late-beat
rule in), with the bench's row-claim monitor active:

.. code-block:: text

    FIGURE symbols_per_slot 15.000
    grake_tb: 5120 row claims, 0 soft symbols delivered after their row was claimed, at most 0 of 64 free-running cycles later
    BENCH PASS

Run again on commit 0b4add2, the RTL of run 14 (the fifth power pass, with
the slot timer's upper bits behind a gate), in 76 s:

.. code-block:: text

    FIGURE symbols_per_slot 15.000
    grake_tb: 5120 row claims, 0 soft symbols delivered after their row was claimed, at most 0 of 64 free-running cycles later
    BENCH PASS
