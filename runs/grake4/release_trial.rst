Release bars on run 3
=====================

A release run (``signoff run signoff/grake4.toml --release``) was made on
run 3 at commit 9fb6224, to learn which release bar stands between grake4
and a release once its die-area goal is locked. The run allows no open
item, so the mutant check fails it, and every other check passes. The
record check (19 items) holds ``runs/signoff.csv``'s row of run 3 to the
run's figures, and the goals check passes its three goals.

.. code-block:: text

   signoff 1.6d: grake4 (block, ihp-sg13g2)
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  slack        39 of 39 items passed, 456 s
   FAIL  mutants      1 of 2 items passed, 1590 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 0 (all): rtl/grake_input.sv:448: u_grake.u_input.g_record[21].delays_q is never reset
           note: survivor 7 (all): rtl/grake_estimator.sv:44: 'value > 20'sd131071' stuck at 0, in the logic of u_grake.u_estimator.h_updated
           note: survivor 14 (all): rtl/sync_2ff.sv:15: u_grake.u_cfg_port.u_ack_sync.second_stage is never reset
           note: survivor 25 (all): rtl/grake_weight.sv:153: u_grake.u_weight.set_lost is never reset
           note: survivor 29 (all): rtl/grake_rls.sv:746: u_grake.u_rls.windup[2] inverted (Yosys's $dff, pin Q, bit 2 of 8)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL grake4 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The release bar over all modules is 85%, which is 26 of 30 as in a normal
run. The survivors are the same five as in runs 2 and 3, and are taken
apart in ``tests/grake4/survivors.rst``. The run took 27 minutes on eight
cores, 1,590 s of it to the end of the mutant check.

Three attempts at the bar have been made: better tests caught two of the
first draw's survivors, the command's time-outs were raised five-fold in a
trial with no change, and the project's sequential miters prove four of the
five equal to the design. The fifth, the RLS engine's flag, was proved by
its miter after this run (``formal/README.rst``, "The RLS miter"). The
requirements let the release go on from the best routed database with a
target that three such attempts have missed, and the README then says that
the block is not signed off. The locked limits
still have no die-area goal for grake4, which the release waits on.
