Burin-GRAKE design review
=========================

The plan was reviewed before design work by working concrete cases through it:
normal operation, limits and mode changes, and the budgets. A second round of
cases came later from a reading of the plan alone. Each fault below changed the
plan or the specification, and each names the bench run, model test or flow
run that covers it. The bench runs are those of ``tb/grake_tb.sv`` with the
cases in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full load the next slot's first CPICH piece arrives about 96
       cycles after an update starts, while the g pass alone takes 144 lane
       cycles. An engine that reads ``u`` from the estimator sees the next
       slot's values and every update is wrong.
     - high
     - The RLS engine copies ``u`` into its own operand registers when the
       update starts. The g pass is budgeted at 144 cycles.
     - bench ``early_pieces``, bit-exact over many slots
   * - R2
     - Five codes at the full update rate keep all 255 fixed 24 x 18
       products a slot against 60 code-dependent 8-bit ones, about 84% of
       full-load power against 70%.
     - high
     - Three-product multipliers, lanes no wider than the model needs,
       operand registers that load only when a lane works, every lane gated.
       The ratio is estimated from the placed netlist and the RLS structure
       revisited there (see S3).
     - ``make power`` on the routed netlist with the ``workload``,
       ``five_codes`` and ``idle`` runs: 73.5% on the fourth pass, open
       (``runs/power_fourth_pass.rst``)
   * - R3
     - With 85% of flops gated about 900 free flops draw about 3.7 mW in
       every load, so idle is 30 to 43% of full load against 15%.
     - high
     - At least 97% of flops behind gates. Only synchronizers, reset
       synchronizers, the beat-valid stage and the slot timer run free.
       The gates and the free flops stand at the root of the clock tree,
       so the part of the tree that runs in every cycle stays short.
     - ``make gated-share``: 99.68% of flops gated on the third pass;
       ``make power``: idle at 15.7% on the routed fourth pass, whose
       always-running tree drew 0.754 mW against 0.619 in the layout before
       it (14.7%), open (``runs/power_fourth_pass.rst``)
   * - R4
     - SRAM clock pins 0.5 ns ahead of their neighbours leave 0.1 ns for all
       other skew, and gated and free branches take about 0.3 ns, so the
       0.6 ns skew limit fails.
     - high
     - SRAM clock pins balanced within 0.1 ns of the registers around them.
       Read data goes straight to a register at the macro. Input hold met by
       delay cells at the macro pins.
     - skew and insertion script after the clock tree; sign-off hold at slow
       and fast on every SRAM pin
   * - R5
     - A demapper that takes exactly 15 symbols every 576 cycles spreads a
       window over 9,216 cycles, so a whole-window deadline with a small FIFO
       drops 2 or 3 symbols every window.
     - high
     - Overrun is decided per row: row ``s`` of window ``n`` is dropped only
       once window ``n + 2`` writes row ``s``. 16-entry output FIFO.
     - bench ``paced`` (no drop allowed) and ``stall`` (must drop and count)
   * - R6
     - A combiner that runs one window behind but reads the live code mask
       and output shift sends stale symbols or loses them when the mask
       changes at a window boundary, and a core reset in mid-window sends
       rows never received.
     - high
     - A window record per parity and row (codes, delay mask, writer's window
       count) and the output shift captured at the window's first beat. The
       combiner works from the record.
     - bench ``config_change`` and ``core_reset``
   * - R7
     - Two fingers with equal samples leave a direction of ``u`` with no
       energy. At ``k = 4`` its eigenvalue grows by 16/15 an update, clips
       after about 86 updates, and drives ``alpha`` below ``lambda``.
     - high
     - ``alpha`` held at or above ``lambda``. Windup guard on diagonal
       entries at 15 x 2^19 (see S1 for its final form).
     - bench ``windup`` at ``k = 4`` and ``k = 8``, bit-exact
   * - R8
     - After a long stall the stream carries only code and symbol indices,
       so a window lost in full puts the demapper one window off.
     - medium
     - A marker beat (code 15) with the window count and the number of
       symbols dropped goes ahead of the next window after a loss (see S4).
     - bench ``stall``, lossy compare with marker checks
   * - R9
     - A missing CPICH piece in the last slot leaves the slot open and the
       window without weights. A delay field of 6 or 7 reads past the
       estimator's state.
     - medium
     - A slot closes at a later slot's first beat or after 576 cycles
       without a beat. Missing fingers give zero impairment. Beats with a
       delay of D or more, a repeated code or piece, or a closed slot are
       dropped and counted.
     - bench ``bad_beats``
   * - R10
     - ``rst_cfg_n`` asserted just before the core samples a request changes
       address and data under the core's capture edge, and the core writes a
       mixture to a register never addressed.
     - medium
     - Address, write flag and data held in ``clk_cfg`` registers that
       ``rst_cfg_n`` does not clear. A request the core has seen completes;
       no new request is accepted until the core's acknowledge has fallen.
     - bench ``cfg_reset``, reset at each phase of a request
   * - S1
     - One silent delay (``u`` = 0) at ``k = 4`` takes its diagonal entries
       to the guard level after 75 updates. A guard that then skips the
       division by ``lambda`` for the whole matrix stops all forgetting, and
       after 1,500 updates the live fingers' entries are about 1/100 of their
       right value and still falling. The model did the same, so bit-exact
       tests could not show it.
     - high
     - The guard skips the division only for entries in the row or column of
       a diagonal entry at or above 15 x 2^19.
     - model test ``test_model.py`` over several thousand updates against a
       floating-point RLS; bench ``windup`` with a silent delay
   * - S2
     - A core reset released in mid-slot leaves some delays of a row
       unwritten, and a delay that stops sending leaves its bank repeating
       old windows. The record marked the row written, so the combiner added
       stale or uninitialised samples.
     - high
     - At each slot close the record keeps, per row, the delays that
       delivered every code written in the row. Samples of other delays count
       as zero.
     - bench ``core_reset`` and ``bad_beats``
   * - S3
     - By the plan's own shares five-code power is about 83% of full load,
       against a limit of 70%, and isolation of idle lanes saves little
       because the RLS lanes work alike at both loads.
     - high
     - Clock gates of their own for the RLS register groups, also for the
       values held for an update, the delayed slot counters and the SRAM
       write-data register; a g pass that reads the matrix row by row into
       one accumulator; no output registers in the RLS multipliers and the
       update product as a two-cycle path; the clock gates gathered at the
       root of the tree. The update arithmetic is unchanged, so the RLS
       engine still does the same work at both loads.
     - ``make power`` on the routed fourth pass: 73.5%, from 76.4% on the
       third (``runs/power_fourth_pass.rst``); open
   * - S4
     - A marker in every window makes 241 beats of a 240-symbol window. At
       exactly 15 symbols every 576 cycles the combiner falls 38.4 cycles
       behind a window and starts losing rows after about 230 windows.
     - medium
     - A marker is sent only after symbols were dropped. Window boundaries
       show as the symbol field wrapping.
     - bench ``paced``, and ``make long-rate``: 320 windows at full load with
       the demapper at exactly 15 symbols every 576 cycles, no marker and no
       drop (``runs/long_rate.rst``)
   * - S5
     - A demapper stall of 3,000 cycles makes rows 12 to 15 of window ``n``
       be read after window ``n + 2`` has started, which replaced the
       per-parity output shift and code record, so those rows used window
       ``n + 2``'s settings.
     - medium
     - The record is kept per row and replaced only when the new window
       first writes that row. The output shift captured at window ``n``'s
       first beat travels with window ``n``'s weight set.
     - bench ``config_change`` and ``stall``
   * - S6
     - After a demapper stall the combiner can start row ``s`` of window
       ``n`` a few cycles before the input unit starts writing row ``s`` for
       window ``n + 2``. A test made once at the row's start passes, and the
       later reads of the row return samples of window ``n + 2`` or a mix of
       both windows, sent as valid symbols.
     - medium
     - The overrun test is repeated at every bank read of the row, and once
       it fails the rest of the row is dropped and counted.
     - bench ``stall``: window 2's first write of row 1 lands after the
       combiner has read pair 0 of row 1 of window 0, so codes 0 and 1 go
       out and codes 2 to 14 (13 symbols) are dropped, with the marker,
       ``DROPPED_SYMBOLS`` and ``STATUS.OVERRUN`` compared to the model. A
       design that tests only at the row's start fails this run, and so does
       one that tests before every symbol instead of every read. The
       free-running case of the finding (no stall, the write a few cycles
       behind the row start) has no directed run, because the model predicts
       only a stall that ends after the FIFO has filled. The bench's
       row-claim monitor checks it in every run (Test cases, section
       "Row-claim monitor"). It fails a soft symbol that leaves more than 64
       free output cycles after window ``n + 2`` first wrote its row, so a
       read made within about 40 cycles of the claim is not seen. The
       ``stall`` run's lossy part reaches this case at row 1 of window 4.
   * - S7
     - A slot of the same parity that opens after its window's final close
       and writes a row that the window had not written. By the
       specification the row's record then holds that slot's codes. In a
       directed run made outside the bench while probing a surviving
       mutant, the combiner sent all 15 codes of such a row, with the code
       set that window ``n - 2`` had left in the record.
     - medium
     - A window takes no beats after its final close. Every beat of its
       parity after that close, or naming another symbol while its slot 15 is
       open, is dropped and counted, so such a slot never opens and the
       window sends what its record held at the final close (specification,
       section "Slots and windows"). The input unit and the model both drop
       these late beats.
     - bench ``bad_beats``: window 4 skips row 1, and slots for row 1 and
       row 3 of its parity follow slot 15. Before the fix the combiner sent
       row 1 with window 2's six codes and two codes of row 3 with late
       samples, and ``DROPPED_BEATS`` read 44 instead of 236
       (``runs/late_slot.rst``). Model test
       ``test_late_slot_is_dropped_without_effect``.

RLS energy change
-----------------

The RLS structure of the fourth power pass (gated held values and write
data, multipliers without output registers, the update product as a two-cycle
path) was reviewed from the requirements and the changed specification alone,
in the same way. The cases worked without a fault were the update schedule at
four to six delays (346, 254 and 178 cycles), the worst weight latency (about
780 cycles), the two-cycle product at the start and end of a pass, at a
restart, a core reset and in scan shift, the weight lane's use of the
write-data register, the divider's start value and the windup count.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The energy budget holds only the five-code ratio. Idle runs one
       update a window, so a cut of the RLS load lowers full load sixteen
       times as much as idle. If the 1.97 mW of fixed load outside the RLS
       engine all ran at idle, idle would be at least 17.4% after the change,
       and no RLS load could meet both limits.
     - high
     - The budget in the specification (section "RLS energy per update")
       now states the idle bound and why the measured idle is below it, and
       names the always-running clock tree as the other half of the budget.
       Both ratios are measured on every routed layout.
     - ``make power`` on the routed layout (``runs/power_fourth_pass.rst``,
       ``doc/power.rst``)
   * - E2
     - The change does not reach 70% at five codes (73.5%), and the budget's
       figures do not all follow from its inputs (5.76 for 5.75 mW, 4.53 for
       4.52 mW).
     - high
     - Figures corrected. Five codes stay open in ``signoff/pending`` with
       the best figure and the cause (the g lane's 24 x 18 product in every
       g-pass cycle, fixed by the number formats).
     - ``make power`` on the routed layout
   * - E3
     - A conjugated operand at its negative limit. The column operand ``b``
       saturates to 18 bits, so ``bQ_j = -2^17`` is reachable, and
       ``-bQ_j = 2^17`` does not fit an 18-bit register, which would flip the
       sign of a term of the update product.
     - medium
     - None needed. The multiplier folds the conjugate into its ``b`` operand
       one bit wider than ``x`` (``grake_cmul``), so ``2^17`` is held exactly.
       The specification's table names the lanes by their inputs' widths.
     - None. No case of the bench reaches the corner: in the model's runs of
       all cases at six delays the lowest part of ``b`` is -130,745
       (``rls_long``). ``make cmul-corners`` drives the update lane's 18-bit
       operand with 0 and +-1 as corners and with random values.
   * - E4
     - The plan puts "the cycle count" behind the gate of the held values,
       which opens only at the start and end of an update, so a running
       counter there would count wrongly.
     - low
     - Wording. The running count stays on the control clock and only its
       captured result is behind the gate, as in the RTL.
     - bench ``workload`` (``UPDATE_CYCLES`` read as 346, the count that the
       schedule gives)
   * - E5
     - The claim that the three shifted terms approximate ``1/lambda`` within
       2^-16 is short by 1/15 at ``k = 4``.
     - low
     - Wording: the error is ``2^-4k / (1 - 2^-k)``, 1.07 x 2^-16 at ``k =
       4``. The model and the RTL use the same formula, so results are
       unchanged.
     - model tests

Fifth power pass
----------------

Three changes of the fifth power pass (the record-row gates below the input
unit's gate, the g lane's whole products and the read-data AND of the
difference stage) were reviewed from the requirements, the interface and the
changed specification alone, in the same way. The cases worked without a
fault were every operand range of the g, t and g' passes for the 42- and
43-bit product registers (the register counts 127 and 201 included), the
record-row gates under back-to-back beats, resets and scan shift, and the AND
at initialisation, a restart and an update that follows another at once.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The specification said a 24 x 18 product does not fit one cycle, and
       then that the g lane's whole products meet it with 0.74 ns to spare,
       without saying why, or why the weight lane still splits its product.
     - medium
     - The specification now gives the cause (synthesis was about 1.7 ns
       more pessimistic than the routed layout for these products), the
       layout that measured the slack, and why the update and weight lanes
       keep the half products.
     - sign-off's slack check on every layout (``runs/g_lane_products.rst``
       and the closing run in ``runs/README.rst``)
   * - F2
     - "Open while the update lane runs" was not defined. Read as the update
       pass's own flag, which drops after the last word's read, the AND would
       be closed when the last word (P_11,11) reaches the difference stage,
       and that diagonal would be written from 0.
     - medium
     - The AND is opened by the update lane's gate enable, a flop set at the
       end of the division and cleared at the last write, and the
       specification now says so. The RTL stops a simulation on any
       difference load while the AND is closed. A copy gated by the update
       pass's flag instead fired that check and failed the ``workload`` run
       at its first symbol.
     - every bench run (the check in ``grake_rls``)
   * - F3
     - The Gauss product reaches 2^42 for x = -2^23 - j2^23 and y = -2^17 -
       j2^17, which does not fit 43 signed bits. Sign-extended from 43 bits
       into a 46-bit accumulator before the subtraction, it would make the
       imaginary part wrong by 2^43. The bench's cases never reach that pair.
     - low
     - None in the RTL, which forms the imaginary part at 43 bits before it
       is sign-extended. The specification now states it, and a directed run
       covers the pair.
     - ``make cmul-corners`` (in CI), which fails on a copy that keeps the
       Gauss product in 42 bits
   * - F4
     - The specification's section "RLS energy per update" quotes the
       fourth pass's figures (6.26 mW, 73.5%) as if they were the changed
       structure's, and by its own numbers idle would be 15.9%.
     - medium
     - The section now gives the fifth pass's measured figures, and every
       routed layout is measured at all three loads.
     - ``make power`` on the routed layout (``runs/power_fifth_pass.rst``)

Four-delay derivative grake4
----------------------------

The risks of ``grake``'s plan were worked again at four delays for ``grake4``
(``doc/spec.rst``, Four-delay derivative grake4). Each row names the run or
test that answers it. The bench runs are those of ``tb/grake_tb.sv`` with
``GRAKE4`` defined and the cases in ``tests/grake4/cases/``, and the layout
runs are those of ``runs/grake4/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Risk at four delays
     - Severity
     - Finding and fix
     - Covered by
   * - G1
     - The clock still enters at the south-west corner, about 1.2 mm from
       the root of the tree at the sinks' centroid, on a die with fewer
       sinks. A tree of other cells, or a longer trunk, can take the
       insertion delay past 2.7 ns or the SRAMs past 0.1 ns from their
       registers.
     - high
     - The tree builder, left to choose, kept the tree to buffers and the
       routed insertion delay reached 2.82 ns. ``grake4`` gives it
       ``grake``'s buffer and inverter list. Run 2: 1.815 to 2.000 ns,
       skew 0.184 ns, every SRAM within 0.072 ns; run 1 had bank 3 at
       0.108 ns. Run 3, with the gates' balancing delay behind them: 2.035
       to 2.234 ns, skew 0.199 ns, every SRAM within 0.061 ns.
     - ``make clock-report DESIGN=grake4`` and the sign-off clocks check on
       runs 1 to 3 (``runs/grake4/first_full_pass.rst``,
       ``runs/grake4/idle_power.rst``)
   * - G2
     - The update loop through the matrix SRAM's port (address register,
       macro read, read-data register, lanes, write back) is the same
       length in cycles, but the SRAM now serves 36 words, and the
       matrix sits at the same place beside a shorter bank stack.
     - medium
     - No finding. The update takes 178 cycles against at least 108, and
       the loop's paths meet setup with the block's worst slack of
       +0.481 ns on run 2 and +0.449 ns on run 3.
     - bench ``workload`` (``UPDATE_CYCLES``), sign-off slack on runs 2 and 3;
       ``make grake4-formal`` proves the update lane's two-cycle product at
       four delays
   * - G3
     - The weight latency holds a whole update and the weight pass, with
       fewer fingers but the same lanes.
     - low
     - No finding: 186 cycles against 9,216.
     - bench ``workload`` (``WEIGHT_LATENCY``)
   * - G4
     - The three 24 x 18 complex multipliers do not shrink with the delay
       count, and their paths are the block's longest in synthesis.
     - medium
     - No finding. Synthesis estimates 0.07 ns to spare on the combiner's
       product, placement +0.42 ns and sign-off +0.481 ns (run 2) and
       +0.449 ns (run 3).
     - ``runs/grake4/first_synthesis.rst``, sign-off slack on runs 2 and 3;
       ``make cmul-corners`` for the multiplier forms, which do not depend on
       the delay count
   * - G5
     - The fixed power of the clock entry, the always-running tree, the
       estimator and the RLS engine weighs more against a full load of
       four delays, so idle can pass 15%.
     - high
     - Idle was 14.6% on run 1 and 15.1% on run 2, where the always-running
       tree drew 0.416 mW, most of it in buffers that delayed the shallow
       branches' gates. Run 3 puts that delay behind the gates: 13.7% idle
       and 65.3% at five codes (``runs/grake4/idle_power.rst``).
     - ``make power DESIGN=grake4`` on the routed layout
