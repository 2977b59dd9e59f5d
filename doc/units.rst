Burin-GRAKE units
=================

The block is split into the units below, one module per file under ``rtl/``.
This page gives the signals between them, so that each unit can be written and
tested against its neighbours. Every unit runs on ``clk`` and takes ``rst_n``
already synchronized, except the register port, which also runs on
``clk_cfg``. The port takes ``rst_cfg_n`` synchronized on ``clk_cfg``, and
``rst_n`` twice: synchronized on ``clk`` for its core side, and on ``clk_cfg``
by its own synchronizer (``u_core_cfg_reset`` in ``grake``) as
``rst_core_cfg_n`` for its request side. ``D`` is the parameter
``NUM_DELAYS`` (6) and ``N = 2 * D``.

A complex value of the datapath is packed as ``{I, Q}`` with I in the upper
half. A vector of N complex 18-bit values is ``N * 36`` bits, finger 0 in the
lowest 36 bits.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``grake``
     - three reset synchronizers (``rst_n`` on ``clk`` and on ``clk_cfg``,
       ``rst_cfg_n`` on ``clk_cfg``), unit instances, the sum of the lost-set
       reports for the combiner
   * - ``grake_input``
     - beat register, tag decode, history write requests, slot and window
       tracking, slot timer, window record (codes, delay mask, window count
       and valid flag of each of the 32 rows), the codes that each delay
       still owes in each of the 16 rows of the open window
   * - ``grake_history``
     - D bank wrappers, write/read arbitration, address and data registers,
       read capture registers
   * - ``grake_estimator``
     - pilot derotation, channel filter state, impairment vector, waiting
       vector, ``h`` of the last final close (``h_waiting``), ``h`` snapshot
       of the running final update (``h_snap``), report of a replaced final
       vector
   * - ``grake_rls``
     - matrix SRAM wrapper, g lane, update lane, g vector (24 bits a part),
       g' vector, gain overflow and spread registers, the g' shift register,
       sequencer, matrix initialisation
   * - ``grake_recip``
     - 18-bit restoring division
   * - ``grake_cmul``
     - 24 x 18 complex multiplier, three real products; registers of
       operands, half or whole products and output, the last optional
   * - ``grake_weight``
     - weight lane, N accumulators, pending weight set
   * - ``grake_combiner``
     - active weight set, row walk, complex MAC, rounding, output FIFO, drop
       accounting, marker beat
   * - ``grake_regs``
     - configuration and status registers, core clock domain
   * - ``grake_cfg_port``
     - request/acknowledge handshake on ``clk_cfg``, request holding
       registers, crossing
   * - ``sram_256x64``, ``sram_256x48``
     - kit SRAM wrappers: BIST pins inactive, ``A_DLY`` high
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``; test enable from ``scan_en``
   * - ``sync_2ff``, ``reset_sync``
     - two-flop synchronizer, reset synchronizer with test bypass

Configuration and status
------------------------

``grake_regs`` drives the configuration fields as plain outputs:
``code_mask[14:0]``, ``update_per_window``, ``k_cfg[3:0]`` (as written; the RLS
engine clamps it to 4..8), ``m_cfg[2:0]``, ``out_shift[3:0]``,
``p_init[22:0]`` and ``restart`` (one-cycle pulse on a write of 1 to
``COMMAND.RESTART``).

The units report to it with these signals, all one-cycle pulses unless stated:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``beat_drop``
     - input
     - one finger beat dropped
   * - ``window_start``
     - input
     - a window started
   * - ``update_skip``
     - estimator
     - a waiting vector was replaced
   * - ``update_done``, ``update_cycles[9:0]``
     - RLS
     - an update wrote its last word; cycles from its start
   * - ``rls_busy``, ``init_busy``
     - RLS
     - levels
   * - ``weight_done``, ``weight_latency[13:0]``
     - weight
     - a weight set became pending; cycles since its final slot close,
       saturating
   * - ``sym_drop_valid``, ``sym_drop_count[8:0]``
     - combiner
     - soft symbols dropped
   * - ``overrun``
     - combiner
     - a row was dropped

Register access
---------------

``grake_cfg_port`` presents an access to ``grake_regs`` in the core domain as
``acc_valid`` (one cycle), with ``acc_we``, ``acc_addr[7:0]`` and
``acc_wdata[31:0]`` stable from before ``acc_valid`` until the acknowledge
has returned. ``grake_regs`` gives ``acc_rdata[31:0]`` for ``acc_addr`` without
a register stage, and performs a write in the cycle of ``acc_valid``. The port
captures ``acc_rdata`` in that cycle, in a core read data register that has
no reset and loads only then.

The port's request flops are reset by ``rst_cfg_n`` and by ``rst_core_cfg_n``,
and ``cfg_ack`` by ``rst_cfg_n`` alone. A core reset therefore clears a
request in flight, and the port takes the host's held request again after
the release. ``cfg_rdata`` loads once, at the edge that raises ``cfg_ack``, so
it keeps a read's value until ``cfg_ack`` falls, also through a core reset.

Input to history
----------------

``wr_en``, ``wr_bank[2:0]``, ``wr_addr[7:0]``, ``wr_half`` (1 for an odd code)
and ``wr_data[31:0]`` (``fin_data[31:0]``). The history registers the request
and writes the macro in the next cycle; a write is never refused.

Combiner to history
-------------------

``rd_req`` with ``rd_addr[7:0]``. ``rd_grant`` is ``rd_req`` and not
``wr_en`` in the same cycle; an ungranted request is repeated. A granted read
returns ``rd_valid`` with ``rd_data[D*64-1:0]`` (bank 0 lowest) a fixed number
of cycles later, from the capture registers at the macros' outputs.

Input to estimator
------------------

``pilot_valid``, ``pilot_delay[2:0]`` and ``pilot_data[31:0]`` for each
accepted CPICH piece. ``slot_close`` for each slot close, with ``slot_final``
for a window's final close and the window descriptor ``win_desc[29:0]``:
``{count[15:0], parity, shift[3:0], total[8:0]}``, where ``total`` is the number
of symbols (row and code) that the window record holds for the window. The
close comes after the slot's last piece.

Input to combiner
-----------------

The window record is read without a register stage: ``rec_parity`` and
``rec_row[3:0]`` give ``rec_codes[14:0]``, ``rec_delays[D-1:0]`` and
``rec_count[15:0]``, the window count of the window that wrote the row. The
input replaces a row's entry no later than the cycle in which it issues the
history write of that row's first beat, so a read that the combiner issues
after checking ``rec_count`` can never return the newer window's data.

The combiner compares counts modulo 2^16. A row belongs to its window when
``rec_count`` equals the window's count, is newer when it is 1 to 32,767
ahead, and is older otherwise. Each row's valid flag is set when a window
claims the row. When the window count enters a new quarter of its range (a
multiple of 16,384), the rows whose count lies in the quarter two back are
cleared, in the cycle after the window starts. A valid row is therefore less
than 32,768 windows old. For a row that is not valid, expired or not written
since the core reset, ``rec_count`` gives the open window's count with bit 15
inverted. That is 32,768 windows older than the open window, which the
combiner takes as older than any window it may still combine.

``win_lost`` with ``win_lost_total[8:0]`` reports a window that ended without
a final close.

Estimator to RLS
----------------

``vec_valid`` (level) with ``vec_u[N*36-1:0]``, ``vec_final`` and
``vec_desc[29:0]``. The RLS engine raises ``vec_take`` for one cycle when it
copies them, which frees the waiting register.

Each final close writes the channel estimate into ``h_waiting``, and
``h_snap[N*36-1:0]`` takes ``h_waiting`` when the engine takes a final vector
(``vec_take`` with ``vec_final``). The weight unit reads ``h_snap`` until the
last word of a final update, and the next window's final close can come
before that, so the snapshot must not move with the close.

A final close that replaces a waiting final vector raises ``vector_lost`` for
one cycle with ``vector_lost_total[8:0]``, the replaced vector's total.

RLS to weight
-------------

``upd_start`` (pulse, with ``upd_final`` and ``upd_desc[29:0]`` held for the
update), then one ``pw_valid`` pulse for each matrix word written, with
``pw_i[3:0]``, ``pw_j[3:0]`` and ``pw_data[47:0]`` (new value, I in [47:24]),
and ``upd_end`` after the last word. ``pw_data`` is the matrix SRAM's
write-data register, so it holds the word only until the next write, two
cycles later. The weight unit works only in updates
with ``upd_final`` set, and uses ``h_snap``.

The weight unit also takes ``final_close`` (a slot close with ``slot_final``)
and ``final_take`` (``vec_take`` with ``vec_final``). It counts the latency of
each final update in three stages, each with its own count: from the final
close to the take, from the take to the start of the weight lane, which may
still be draining the previous set, and from there to the set. A count moves
on with its update, so a later final close restarts only the first stage, and
``weight_latency`` is always counted from the close of the set's own window.

Weight to combiner
------------------

``set_valid`` (level) with ``set_w[N*36-1:0]`` and ``set_desc[29:0]``. The
combiner raises ``set_take`` for one cycle when it copies the set into its
active set. A set that completes while one is still pending replaces it, and
the weight unit raises ``set_lost`` with ``set_lost_total[8:0]``, the replaced
set's total.

``grake`` drives the combiner's ``set_lost`` with the OR of the weight unit's
``set_lost`` and the estimator's ``vector_lost``, and its ``set_lost_total``
with the sum of the totals whose flags are set. Both can come in one cycle,
and the sum, at most 2 x 240, fits the nine bits.

Drop accounting
---------------

The combiner counts, for each window it combines, the record's total minus
the symbols it sent, and adds ``set_lost_total`` and ``win_lost_total`` as
they come. It reports each addition on ``sym_drop_valid`` and keeps the sum
since the last marker for the next marker beat.
