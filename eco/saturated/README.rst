SATURATED, bit 3 of STATUS
==========================

This folder is the record of release 1.4's one change. It gives ``STATUS``
(0x14) a sticky bit 3, ``SATURATED``, which tells the host that a soft symbol
sent on the stream was clamped by ``sat_12`` after ``rnd(z, OUT_SHIFT)``
(specification, section "Combining"), so that it can raise ``OUT_SHIFT``. The
change is in ``rtl/``, and the layout makes it as a metal-only ECO
(``doc/eco.rst``) on the base layers of release 1.3, which are built from
``rtl/`` with ``rtl.patch`` taken out again.

The bit
-------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on ``SATURATED``
   * - core reset
     - cleared
   * - a soft symbol whose I or Q part lay above 2047 or below -2048 after the
       rounding shift enters the output FIFO
     - set
   * - register write to ``STATUS`` with bit 3 at 1
     - cleared, unless a saturated symbol is found in the same cycle, which
       wins as an overrun does (``doc/interface.rst``, "Where requests meet")
   * - marker beat
     - none

Reads of ``STATUS`` return the bit in bit 3, with bits 0 to 2 as before.

The change in rtl/
------------------

``rtl.patch`` is the change from release 1.3's ``rtl/`` to release 1.4's, as
``git diff`` writes it. The Makefile applies it in reverse, with no fuzz, to
a copy of ``rtl/`` and holds the result to the file hashes of release 1.3
(``base_rtl.sha256``, written by ``make base-rtl-record``). That copy is what
synthesis reads for the base layers, so no second copy of the design is kept
by hand. The change touches three files.

- ``grake_combiner.sv`` gets a function ``clamped`` beside ``soft_value``,
  with the same rounding, and an output ``sym_saturated``, which is
  ``c_done && (clamped(sum_i) || clamped(sum_q) || marker_push)``.
- ``grake_regs.sv`` gets the flag ``saturated_flag``, one flop on ``clk`` with
  the core reset, whose next state is ``sym_saturated || (saturated_flag &&
  !clear_saturated)``, and the ``STATUS`` read returns it in bit 3.
- ``grake.sv`` connects the two.

A symbol is sent from the cycle of its ``c_done``. That is the cycle in which
it is written into the output FIFO and counted in ``sent``, the count that the
specification's drop total subtracts, and nothing takes an entry out of the
FIFO except the stream. The FIFO never overflows, because every symbol
reserves its entry when it starts. A marker is pushed only in the cycle after
the first symbol of a window starts, and that window begins only after
``DRAIN`` has seen ``reserved`` at 0, so no symbol is in the MAC then, and
``c_done`` and ``marker_push`` are never high together, which a formal proof
shows from reset. The term ``marker_push`` in the set condition therefore
changes nothing. It is written there because the gates of the change take
each clamp from a net that synthesis merged with the marker multiplexer (see
"Nets of the netlist"), and the RTL states what the gates compute, so that
the equivalence checks compare register by register.

The flag is not behind ``u_command_gate`` like ``OVERRUN``, because the ECO
builds it from a spare flop on a leaf of the ungated tree of ``clk``. It is
one ungated flop more, and it joins scan chain 4 (see "Scan stitch" below).

Bench runs
----------

The model sets the bit, and the bench compares every ``STATUS`` read on all
32 bits. Of the twelve runs of release 1.3, only four read words change
(``stall``, ``windup`` and ``bad_beats``), and the directed cases
``sat_sticky``, ``sat_never`` and ``sat_overrun`` run as follow-on cases of
three runs (``tests/README.rst``).

Nets of the netlist
-------------------

Synthesis kept no net for the saturation alone. The clamp of each part is
merged with the output FIFO's marker multiplexer, so every net that tells of
it also carries ``marker_push`` (written ``mp`` below). ``pos`` and ``neg``
stand for the rounded value above 2047 and below -2048. The nets were found
by simulating the combinational logic of both netlists with random register
values, and each name below carries the same function in the synthesized and
the routed netlist. Some names do not: ``_040373_`` is ``pos_i && !mp`` in
``1_synth.v`` and its complement in ``final.v``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net (``1_synth.v``, ``final.v``)
     - Function
   * - I part saturated
     - ``_040372_``
     - ``!(pos_i && !mp)``
   * -
     - ``_045597_``, in the routed netlist the net on ``B2`` of ``_100327_``
     - ``!neg_i && !mp``
   * - Q part saturated
     - ``_048849_``
     - ``!(pos_q && !mp)``
   * -
     - ``_052370_``, in the routed netlist the net on ``A`` of ``_107099_``
     - ``neg_q || mp``
   * - push of a symbol that is not a marker
     - ``u_combiner.c_done``
     - the flop itself
   * - ``STATUS`` write with bit 3
     - ``_001766_``, ``u_cfg_port.acc_wdata[3]``, ``_001764_``
     - ``acc_valid && acc_we``, the held write data, ``acc_addr != 0x14``
   * - read data of ``STATUS`` bit 3
     - ``_001763_``, and the net on the ``D`` pin of
       ``u_cfg_port.core_rdata[3]`` (``_001815_``, ``net16517``)
     - ``acc_addr == 0x14``, and ``acc_rdata[3]`` of the released map, which
       is 0 while ``STATUS`` is selected
   * - core reset
     - the net on ``RESET_B`` of ``u_cfg_port.acc_valid`` (``_001207_`` in
       ``1_synth.v``)
     - ``core_rst_n``
   * - leaf of ``clk``
     - the net on ``CLK`` of ``u_cfg_port.acc_valid`` (``clk``,
       ``clknet_leaf_32_clk_root17427`` in the routed netlist of run 17)
     - ungated ``clk``

Since a positive and a negative clamp exclude each other, ``_048849_`` and
``_052370_`` are never both low and ``_040372_`` and ``_045597_`` never both
high. Repair renames nets between the synthesized and the routed netlist, and
on the spare layout it buffered ``_045597_`` and ``_052370_``. Where a net was
renamed (these two taps, reset, clock, read data), the change list names it by
a pin that it drives in both netlists, so the same list serves the proof on
``1_synth.v`` and the ECO stage on the routed database.

The ungated flops of ``clk`` stand at the root of the clock tree, around
x = 1,220 um and y = 830 um, and the list takes the leaf that clocks
``u_cfg_port.acc_valid``.

The logic as gates
------------------

``changes.txt`` is the change list that the ECO stage reads. Its header gives
the format. Each line is one spare, and one pin is moved.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Inputs
     - Output
   * - ``saturated_i``
     - nand2
     - ``_040372_``, ``_045597_``
     - ``sat_i || mp``
   * - ``saturated_q``
     - xnor2
     - ``_048849_``, ``_052370_``
     - ``sat_q || mp``, as the two inputs are never both low
   * - ``saturated``
     - or2
     - the two above
     - ``sat_i || sat_q || mp``
   * - ``saturated_set``
     - and2
     - ``u_combiner.c_done``, ``saturated``
     - the set condition
   * - ``status_write_3``
     - nand2
     - ``_001766_``, ``acc_wdata[3]``
     - ``!(acc_valid && acc_we && acc_wdata[3])``
   * - ``saturated_keep``
     - or2
     - ``_001764_``, ``status_write_3_n``
     - ``!clear_saturated``
   * - ``saturated_hold``
     - and2
     - the flag, ``saturated_keep``
     - ``saturated_flag && !clear_saturated``
   * - ``saturated_next_n``
     - nor2
     - ``saturated_set``, ``saturated_hold``
     - the complement of the next state
   * - ``saturated_next``
     - inv
     - ``saturated_next_n``
     - the next state
   * - ``saturated_flag``
     - flop
     - ``D`` the next state, ``CLK`` the leaf, ``RESET_B`` the core reset,
       ``SCD`` and ``SCE`` on the group's tie-low until ``scan.txt``
       stitches them
     - ``u_regs.saturated_flag``
   * - ``status_read_3``
     - mux2
     - ``A0`` the old read data, ``A1`` the flag, ``S`` ``_001763_``
     - the new read data, which takes the ``D`` pin of
       ``u_cfg_port.core_rdata[3]``

   * - ``saturated_set_far``, ``saturated_keep_far``, ``saturated_flag_far``
     - buf
     - ``saturated_set``, ``saturated_keep``, the flag
     - the same, driving the wire to the next group

The change takes 14 spares in three groups, at most one of a kind in a group.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells
     - Why there
   * - 57
     - 1,023, 1,096
     - ``saturated_i``, ``saturated_q``, ``saturated``, ``saturated_set``,
       ``saturated_set_far``
     - beside the combiner's clamp and ``c_done``
   * - 61
     - 1,771, 1,096
     - ``status_write_3``, ``saturated_keep``, ``saturated_keep_far``,
       ``status_read_3``
     - beside the register file's decode and the buffer that drives the read
       data of bit 3
   * - 46
     - 1,211, 900
     - ``saturated_hold``, ``saturated_next_n``, ``saturated_next``,
       ``saturated_flag``, ``saturated_flag_far``
     - 75 um from the free-running leaves of ``clk`` at the tree's root

A first split into two groups, with the flop beside the register file, would
have stretched a leaf of ``clk`` about 550 um from the root, so the flop went
to the root and each net between groups got the group's 4x buffer.

Scan stitch
-----------

``scan.txt`` puts the flag into chain 4, where the chain passes through group
46. Of the places that ``scripts/scan_insertion.py`` lists, the one between
``u_estimator.h_snap[121]`` and ``u_estimator.h_snap[304]`` keeps both hops
short (21 um from the first, 19 um to the second). The places ranked ahead of
it lie on hops of 220 um and more, which the flop's 1x output would then have
to drive. The flag takes the scan data and the scan enable of ``h_snap[304]``,
whose scan input moves to the flag.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chain 4
     - 1,289 flops, the flag 62nd
   * - clock arrival at the fast corner
     - the three flops within 0.01 ns of each other
   * - hold in shift, fast corner
     - 0.111 ns into the flag, 0.160 ns from it into ``h_snap[304]``
   * - wire of the stitch
     - 12.4 um (``h_snap[121]``'s net 17.8 um shorter, the flag's net
       13.0 um and the scan enable's net 17.2 um longer)

No buffer was needed for hold. The scan enable is constant in func, and the
flag changes only on a saturation or a clear, so the stitch adds no switching
to speak of.

Layout reports
--------------

``make eco-layout`` writes ``timing.txt``, the worst slacks of run 17 and of
the ECO layout as sign-off times them (Metal-only ECO, "Timing report").
Every worst slack is kept within 2 ps, and the slow corner's worst hold is now
the flag's scan input in func (0.252 ns against 0.254 ns). ``make eco-spares``
writes ``spares.txt``. The change leaves 75 free flops, 74 nand2, and2 and
or2, 73 buffers and 75 of the other kinds it uses. The worst distance to a free spare of a kind
grows from 143.2 um to 187.1 um, next to groups 46, 57 and 61.

What was proved
---------------

- ``make eco-equivalence`` proves ``rtl/`` equal to a synthesis of its own,
  that synthesis equal to the change list applied to the base's
  ``1_synth.v`` (``1_synth_eco.v``), and that netlist equal to the routed
  netlist that the ECO stage wrote. All three run in mode replace with
  ``scan_en`` at 0, so the scan stitch is left out of them, and the scan-shift
  check covers it.
- ``make formal-saturated`` (part of ``make formal``) proves that
  ``c_done`` and ``marker_push`` are never high together from reset, and
  that a saturated symbol wins over a clearing write in the same cycle
  (``formal/README.rst``). ``make formal-saturated-mutants`` refutes both on
  copies that break them.
- The sign-off command's ``equiv`` and ``rtl`` checks compare the routed
  netlist with ``1_synth_eco.v`` and with ``rtl/``.

Each check was seen to fail on a bad input. On the layout of release 1.2, a
change list whose read multiplexer selects on ``_001764_`` gave NOT-EQUIVALENT
in the second job, and a list that takes ``_040373_`` for ``pos_i && !mp``
passed the first two jobs and not the third (exit 2), since the routed
netlist holds the complement there. An RTL without the ``marker_push`` term
leaves the flag's data undecided in the second job, at the cycle where
``c_done`` and ``marker_push`` would meet.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make base-rtl``
     - ``build/base/rtl/``, release 1.3's RTL, and its ``files.f``
   * - ``make eco-netlist``
     - ``build/eco/saturated/1_synth_eco.v`` from ``build/grake/1_synth.v``
   * - ``make eco-equivalence``
     - the three jobs above, under 2 minutes with ``NUM_THREADS=4``
   * - ``make eco-layout``, ``eco-base-check``, ``eco-clock-report``,
       ``eco-spares``
     - the ECO stage on ``build/grake/final.odb`` into
       ``build/eco/saturated/``, its reports and its checks (``doc/eco.rst``)
   * - ``make eco-signoff``
     - the sign-off command's equivalence and layout checks on the ECO
       layout, while working
   * - ``make layout-record``, ``layout-check``
     - the hashes of the base's and the ECO's files in ``layout.sha256``

Open points
-----------

- The proofs start from reset, so a state loaded by the scan chains is not
  covered, as for the update lane proof.
- No test from the ports can place a saturated symbol in the cycle of a
  clearing write, so the rule that the set wins there rests on the formal
  proof, and the mutant in which the clear wins passes the bench.
