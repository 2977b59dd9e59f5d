Strict read of the RTL
======================

Release 1.2's ``grake_rls`` reads ``g_write`` and ``t_write`` in the
``row_ready`` and ``t_done`` flops (lines 786 and 787) but declares them
further down with the register gates of the g lane (lines 794 and 795).
IEEE 1800 requires a name to be declared before it is used. The simulator,
synthesis and Verilator accepted the file anyway, and the update lane proof
read it only with ``--allow-use-before-declare``. Commit 45478bf moves the two
declarations up to the accumulate stage's signals and changes nothing else.

Choice of reader
----------------

Three readers were run on the whole file list with the kit's SRAM models, once
on the RTL of v1.2 and once on the fixed RTL.

.. list-table::
   :header-rows: 1

   * - Reader
     - RTL of v1.2
     - Fixed RTL
   * - slang in Yosys 0.69 (``read_slang``), as in ``make strict-read``
     - fails, two errors on the use before declaration
     - passes, no error or warning
   * - Verilator 5.046, ``--lint-only -Wall`` (also ``-Wpedantic``)
     - passes
     - passes
   * - Icarus Verilog 13, ``-g2012``
     - fails, on the use and on five other errors
     - fails, on the same five other errors

No Verilator option was found that rejects the use, and Verilator also
accepted a small module with the same fault. Icarus does find the use
(``Unable to bind wire/reg/memory `g_write' in `grake.u_rls'``), but it stops
on constructs of the RTL that it does not support, such as a variable index in
``grake_input.sv`` line 197 and a cast in ``grake_combiner.sv`` line 224, so it
can't serve as a check. slang is therefore the reader of ``make strict-read``.

Runs
----

On the RTL of v1.2 (``make rtl-unchanged`` extracts it into
``build/rtl_baseline/v1.2``), the target fails::

  $ make -s strict-read STRICT_TREE=build/rtl_baseline/v1.2
  rtl/grake_rls.sv:786:20: error: identifier 'g_write' used before its declaration
        row_ready <= g_write && g_out_tag.last;
                     ^~~~~~~
  --
  rtl/grake_rls.sv:787:17: error: identifier 't_write' used before its declaration
        t_done <= t_write && g_out_tag.last;
                  ^~~~~~~
  strict-read: FAIL with exit status 1, see build/strict/read.log

On the fixed RTL it passes, and slang closes with ``Build succeeded: 0 errors,
0 warnings``::

  $ make -s strict-read
  strict-read: PASS, 16 files read with no error or warning

The target was also seen to fail on a tree without ``rtl/`` and on a copy of
the RTL with a misspelt pin of the clock gate cell and of the matrix SRAM
(``port 'GCLKX' does not exist in 'sg13g2_slgcp_1'``), so the cells from the
Liberty and the SRAM models are checked at their pins.

Netlist unchanged
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``build/grake/1_synth.v`` of the fixed RTL against release 1.2's
     - byte-identical (SHA-256 ``bbf5aab28a0b...``)
   * - ``make rtl-unchanged``, synthesized netlist against the RTL of v1.2
     - proved equal in 24 s with 4 threads
   * - the same against the RTL of v1.0, whose logic differs
     - no proof after 257 s, target fails
   * - ``make formal`` and ``make formal-mutants`` without
       ``--allow-use-before-declare``
     - PASS, and both mutants refuted
   * - ``make -s model-test``
     - 42 passed
   * - ``make -s verify`` (sign-off's lock, design, bench, coverage and
       mutants)
     - lock, design, bench, coverage and mutants pass; 97.3% of lines, 93.4%
       of branches, 28 of 30 mutants caught and 19 of 20 in control logic,
       the same as release 1.2; bench figures 346, 354 and 15 symbols a slot

Since the synthesized netlist is the same file, the floorplan stage and every
stage after it see unchanged inputs, and the layout of run 15 stands. The
layout was not rebuilt.
