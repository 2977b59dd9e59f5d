STATUS.SATURATED test
=====================

The trial bit ``STATUS.SATURATED`` (bit 3 of ``STATUS``, 0x14) is sticky and
is set when the I or Q part of a soft symbol sent on the stream was clamped by
the ``sat_12(rnd(z, OUT_SHIFT))`` step (specification, section "Combining").
A register write with bit 3 at 1 clears it, the core reset clears it, and
markers never set it. This test checks the bit through the block's ports
alone: register reads and writes of ``STATUS``, finger beats in and the
soft-symbol stream out. It runs the testbench ``tb/grake_tb.sv`` on cases
that ``saturation_cases.py`` writes into the build folder, so the stream is
compared bit for bit as in every bench run, and each ``STATUS`` read is
compared with all 32 bits that the model expects.

Expected values
---------------

The generator runs the reference model with a sticky ``SATURATED`` bit added
on top of it. When a window's weights are computed, the model forms every
soft symbol of the window before the clamp, so it knows which symbols
saturate and in which part. The model gives each window's combining as a
range of cycles, and a ``STATUS`` read sees the window's saturated symbols
only once that range has certainly ended. The generator refuses a read or a
clearing write that may fall inside a window with a saturated symbol, unless
the bit is already set and the access is a read. Bits 0 to 2 come from the
model as in the other runs. Each run also lists its saturated symbols in
``saturated.txt`` beside its cases, with the I and Q values before the clamp.

Most symbols come from the case generator's channel. A few are crafted. The
weights depend on the pilots alone, so a first pass of a run gives the
weights of each window, and the second pass replaces the data beats of the
chosen symbol with samples that put its sums in a given range. A "top" part
has a sum above 2047 x 2^OUT_SHIFT that still rounds to 2047, and a "bottom"
part a sum below -2048 x 2^OUT_SHIFT that still rounds to -2048. Neither
saturates, so a bit that compares the output with the limits, or the sum
before rounding with the limit, is caught. The crafted windows run at
``OUT_SHIFT`` 6, because at 8 the first windows' weights are too small for
both parts of one symbol to reach a limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - ``STATUS`` accesses
   * - ``sat_sticky``
     - Nine windows of 15 codes, one update a window. Window 0 has two
       symbols at both limits. Window 1 saturates its last symbol in Q
       alone, downwards. Window 5 saturates its last symbol in both parts,
       window 6 ends without a final close, so window 7 opens with a marker
       of 225 dropped symbols right after that symbol. Window 8 saturates one
       symbol in I alone, upwards. A core reset follows.
     - 20 reads and 5 writes. 0 after reset, after window 0 and before
       window 1 is combined, and 0x2 while window 1's update runs. Then 8
       over windows 2 to 4, and 0xA during window 2's update. Writes of 0,
       0x1 and 0xFFFFFFF7 leave it set, and 0x8 clears it.
       Set again by window 5 and cleared during window 6, it stays 0 after
       window 7 and its marker. Window 8 sets it, and it reads 0 after the
       core reset.
   * - ``sat_never``
     - Seven windows at ``OUT_SHIFT`` 6 with six crafted symbols at the
       limits, no symbol saturated, window 4 without a final close and a
       marker ahead of window 5.
     - 37 reads, all with bit 3 at 0: one after reset, five in each window
       (the first while the previous window's update runs, where there is
       one) and one at the end.
   * - ``sat_overrun``
     - The predicted stall of the bench's ``stall`` run, with every window
       at ``OUT_SHIFT`` 3, so that 703 symbols saturate and 13 are dropped.
     - 0x9 after the run. A write of 0x8 leaves 0x1, and a write of 0x1
       then leaves 0.

The generator fails if a run does not give the saturations listed above, in
particular if any symbol of ``sat_never`` saturates.

Running it
----------

``make eco-rtl eco-test`` runs the three runs on the patched copy of the RTL
in ``build/eco/saturated/rtl/``. The target fails if any entry of that copy's
file list falls back to ``rtl/``. ``make eco-test-netlist ECO_NETLIST=FILE``
runs them on a gate-level netlist with the kit's cell and SRAM models, as the
reset check does. Each run passes only on ``BENCH PASS`` with exit status 0
within 120 s, and the target ends in ``eco-test: PASS`` or
``eco-test-netlist: PASS``. The generator needs NumPy. A run takes about 2 s
on the RTL and 4 to 6 s on a netlist of the whole block, with two simulator
threads.

Seen to fail
------------

The test was run on a scratch implementation of the bit (a flag from the
combiner in each cycle that pushes a clamped symbol, sticky in the register
block beside ``OVERRUN``), on the released RTL and on broken copies of the
scratch implementation. None of them is in the repository. The scratch
implementation passed all three runs, on the RTL and on its synthesized
netlist. Every broken copy failed at a ``STATUS`` read, for example::

  BENCH FAIL register 14 read 00000000, expected 00000008 (program word 4138)

.. list-table::
   :header-rows: 1

   * - Copy
     - Fails
     - First failing read
   * - released RTL, bit never set
     - ``sat_sticky``, ``sat_overrun``
     - 0 for 8 in window 2, after window 1 saturated; 0x1 for 0x9
   * - bit never cleared
     - ``sat_sticky``, ``sat_overrun``
     - 8 for 0 after the write of 0x8 in window 4; 0x9 for 0x1
   * - cleared by every ``STATUS`` write
     - ``sat_sticky``
     - 0 for 8 after the write of 0
   * - cleared by a write of 1 to ``OVERRUN``
     - ``sat_sticky``, ``sat_overrun``
     - 0 for 8 after the write of 0x1; 0x9 for 0x1
   * - set at 2047 or -2048, not above or below
     - ``sat_sticky``, ``sat_never``
     - 8 for 0 after window 0 (``sat_sticky``) and window 1 (``sat_never``)
   * - positive saturation only
     - ``sat_sticky``
     - 0 for 8 in window 2
   * - I part only
     - ``sat_sticky``
     - 0 for 8 in window 2
   * - flag taken at every FIFO push, so a marker repeats the last symbol's
     - ``sat_sticky``
     - 8 for 0 in window 8, after window 7's marker
   * - set by every marker
     - ``sat_sticky``, ``sat_never``
     - 8 for 0 in window 8 and in window 6 of ``sat_never``

The released routed netlist of run 15 (``final.v``) failed ``sat_sticky`` and
``sat_overrun`` in the same way as the released RTL and passed ``sat_never``,
so the stream compare holds on the gate-level netlist. A run cut by the time
limit failed with exit status 124, and a file list that names ``rtl/`` failed
before any run.

The RTL patch ``rtl.patch``, applied by ``make eco-rtl``, passed all three
runs, and so did a synthesized netlist of the patched copy with
``make eco-test-netlist``. The routed netlist of the ECO itself has not been
run yet.

Not covered: a saturated symbol that is dropped and never sent, ``INIT_BUSY``
read as 1 together with the bit, and the rule that a saturated symbol found
in the cycle of the clearing write keeps the bit set ("When registers take
effect" in the interface specification), because that cycle can't be placed
from the ports.
