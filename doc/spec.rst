Burin-GRAKE specification
=========================

Burin-GRAKE is the two-antenna MMSE path combiner of the WCDMA/HSDPA modem.
It takes despread finger samples from the finger bank, estimates the channel
and the inverse impairment covariance from the CPICH, and sends weighted soft
symbols to the soft demapper. The block is hardened flat in IHP SG13G2 as the
level ``grake`` (top module ``grake``) and runs at 138.24 MHz, 36 times the chip
rate, at the slow corner.

This document fixes every bit of the datapath. The reference model
(``model/grake_model.py``) implements exactly these rules, and the RTL must
match it bit for bit. The ports, beat formats, register map and resets are in
the interface specification (``doc/interface.rst``).

Sizes and time units
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - D (``NUM_DELAYS``)
     - 6
     - delays per antenna; four to six are accepted
   * - n
     - 2D = 12
     - fingers, two antennas at each delay
   * - slot
     - 576 cycles
     - one SF16 symbol, 16 chips at 36 cycles a chip
   * - window
     - 9,216 cycles
     - one CPICH pilot symbol, 256 chips or 16 slots
   * - codes
     - 15
     - SF16 data codes 0 to 14; code field 15 marks a CPICH piece

Finger ``f`` is delay ``d`` on antenna ``a`` with ``f = 2d + a``. In each slot
the finger bank sends, for each delay, one beat for each enabled data code and
one CPICH piece. A beat carries both antennas of one delay. At full load this
is 6 x 16 = 96 beats a slot, one every six cycles on average.

The first estimate of 31,000 cells at six delays was far too low. It left
out most of what does not follow the delay count: the three 24 x 18 complex
multipliers of the RLS and weight lanes with their accumulators, the RLS
operand and result vectors with the selection logic in front of the lanes,
the estimator's five vectors of 2D complex 18-bit values, and the window
record's codes, delay masks, window counts and valid flags for 32 rows. At
the RTL freeze (commit bec265e) synthesis gave 62,537 cells, from which the
planned size of about 62,500 was taken. The codes owed by each delay, kept
for the window record, add D x 15 x 16 flops (1,440 at six delays). Four
delays save two of the seven SRAMs but only a small part of the cells, since
most of the logic does not follow the delay count, so ``grake`` keeps six.
The four-delay derivative ``grake4`` (section `Four-delay derivative
grake4`_) serves modems that need less area. The cell count after each later
RTL change is entered in the run table.

Number formats
--------------

All values are two's complement integers. ``sat_N(v)`` clamps ``v`` to
``[-2^(N-1), 2^(N-1)-1]``. ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for
``s >= 1`` and ``v`` for ``s = 0``, which rounds half up. ``>>>`` is an
arithmetic shift (floor). A complex value has an I (real) and a Q (imaginary)
part, each of the stated width, and every rounding or saturation acts on each
part alone. Every sum below is formed exactly, at full width, and rounded once
at its end, so the order in which the hardware adds the terms does not change
the result.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (each part)
     - Scale
   * - sample ``y``, pilot ``p``
     - 8
     - finger bank units
   * - derotated pilot ``x``
     - 9
     - finger bank units
   * - channel estimate ``h``
     - 18
     - ``x`` times 2^8
   * - impairment ``u``
     - 18
     - ``x`` times 2^8
   * - matrix entry ``P``
     - 24
     - ``P_q = P * 2^46``, with ``P`` the inverse covariance of ``u``
   * - gain ``g``
     - 24
     - ``g_q = P_q u / 2^16``
   * - column operand ``b``, scaled gain ``g'``
     - 18
     - ``g_q / 2^c`` and ``g_q / alpha`` times ``2^(c-3)``
   * - ``alpha``
     - 18, unsigned
     - 14 fraction bits, times ``2^-x``
   * - reciprocal ``q``
     - 18, unsigned
     - ``q = 2^30 / alpha_q``, 16 fraction bits
   * - weight ``w``
     - 18
     - ``P_q h / 2^20``
   * - soft symbol
     - 12
     - ``conj(w) y`` shifted by ``OUT_SHIFT``

Channel and impairment estimation
---------------------------------

The CPICH carries the known symbol ``1 + j``. Each piece ``p`` of finger ``f``
is derotated by its conjugate::

    xI = pI + pQ
    xQ = pQ - pI

The estimator then forms the impairment from the estimate held before this
piece, and updates the estimate with a first-order filter of shift ``m``
(``CONFIG.M``, sampled at each piece)::

    e    = (x << 8) - h          (exact, 19 bits)
    u_f  = sat_18(e)
    h    = sat_18(h + rnd(e, m))

A slot closes at the first beat of a later slot, or 576 cycles after the last
beat accepted in it, whichever comes first (section `Slots and windows`_). At
the close the impairment vector ``u`` (n complex values) is handed to the RLS
engine. A finger whose piece did not arrive in that slot gives ``u_f = 0`` and
keeps its estimate. The vector of the next slot starts from zeros.

After a core reset every ``h`` is 0.

RLS update
----------

The RLS engine keeps ``P``, the inverse of the exponentially weighted
impairment covariance, with forgetting factor ``lambda = 1 - 2^-k``. ``k``
is ``CONFIG.K`` sampled at the start of each update, used as 4 below 4 and as
8 above 8. ``P`` is Hermitian, so only its upper triangle ``P_ij``, ``i <= j``,
is stored (78 words at n = 12). For ``j < i`` the update reads ``P_ij`` as
``conj(P_ji)``. Diagonal entries are real; their Q part is stored as 0.

The engine copies ``u`` into its own operand registers when the update starts,
because the next slot's pieces arrive while the update runs. One update first
forms the gain and the normalizer::

    g_i     = sat_24(rnd(sum_j P_ij * u_j, 16))                 i = 0..n-1
    t       = sum_i (uI_i * gI_i + uQ_i * gQ_i)                 Re(u^H g)
    lam_q   = 2^14 - 2^(14-k)
    a       = lam_q + max(0, rnd(t, 16))                        exact
    x       = 0 if a < 2^18, else the least x with a < 2^(17+x)
    alpha_q = a if x = 0, else (a >> x) + 1
    q       = floor(2^30 / alpha_q)                             18-bit restoring division
    s_i     = (P_ii >= 15 x 2^19)                               windup flag, from the P read in the g pass

``g`` and ``g'`` meet on the update lane as 18-bit operands. ``g`` is taken
down by ``c``, the least shift at which every part of ``g`` fits 18 bits
(0 to 6), and ``g'`` carries the rest of the scale, with 3 bits kept in hand::

    c       = least c >= 0 with every gI_i, gQ_i in [-2^(17+c), 2^(17+c))
    b_j     = sat_18(rnd(g_j, c))                               each part
    g'_i    = sat_18(rnd(g_i * q, 16 + x + 3 - c))              each part

and for every stored entry, ``i <= j``::

    d    = (P_ij << 14) - ((g'_i * conj(b_j)) << 3)              exact complex
    e    = d                                 if s_i or s_j
    e    = d + (d >>> k) + (d >>> 2k) + (d >>> 3k)               otherwise, each part
    P_ij = sat_24(rnd(e, 14))
    P_ii Q part = 0

If any part of ``g`` lies outside 24 bits before its saturation, the update
halves the matrix instead: every stored entry becomes ``rnd(P_ij, 1)``, each
part, and ``g'`` is not used. The division and its cycles are the same.

The update keeps ``P`` positive definite. With exact ``g = P u`` and ``alpha
= lambda + u^H P u``, the rank-one term ``g g^H / alpha`` removes less than
all of ``P`` along ``u``, and the forgetting step and the windup guard scale
the result by positive factors. What can break this is a term larger than the
exact one. Rounding ``alpha`` up on its way into the divider and ``q`` down
in the division both make the term smaller. ``g`` keeps 24 bits because
``P u / 2^16`` already reaches 18 bits at moderate noise, and a saturation of
``g`` or a clamp of ``alpha`` would make the term larger than the exact one.
A gain beyond 24 bits
needs a large ``P`` and a strong ``u`` together, as after a large
``P_INIT``. Halving then brings ``P`` back towards the range in a few
updates without losing its definiteness.

``alpha_q`` stays at or above ``lambda``, which bounds ``q`` below 2^17 (at
``k = 4``, ``alpha_q >= 15360``), so ``q`` fits an 18-bit signed operand.
Since ``|g_i|^2 <= P_ii u^H P u`` in the units above, ``|g_i| |g_j| /
alpha`` stays below ``2^14 sqrt(P_ii P_jj)``, and with ``2^c`` at most the
largest part of ``g`` over 2^16, ``g'`` stays below ``2^-5 sqrt(P_ii
P_mm)``, where ``m`` is the row of that part. ``g'`` therefore fits 18 bits
while the diagonal stays below 2^22. Between 2^22 and the windup level the
bound leaves room for a part of ``g'`` to saturate where ``u`` lies along both
rows, and no run of the model tests reached it. The three
shifted terms fall short of ``1/lambda`` by ``2^-4k / (1 - 2^-k)``, which is
1.07 x 2^-16 at ``k = 4``, a relative error of ``2^-4k``.

Windup guard. A direction of ``u`` that carries no energy (a silent finger, or
two fingers with equal samples) grows by ``1/lambda`` at every update. At
``k = 4`` that takes a diagonal entry from 2^16 to the guard level of 15 x
2^19 in 75 updates. The guard stops the growth only in the rows and columns of
a diagonal entry at or above that level, and every other entry keeps
forgetting at ``lambda``. The level is the highest from which one more step of
growth at ``k = 4`` still fits 24 bits (15 x 2^19 x 1.0667 is just below
2^23), so that the guard holds rows only where the floating-point ``P`` itself
reaches the top of the range. At ``k = 4`` that happens with pilot noise of
about 3 finger-bank units or less, whose inverse covariance is near 2^23 in
``P_q`` units.

Restoring division. ``q`` is formed one bit a cycle. The partial remainder
starts at ``2^12``, which is below every ``alpha_q``, and each of the 18
steps doubles it, and subtracts ``alpha_q`` and sets the quotient bit where
the remainder is at least ``alpha_q``.

Initialisation. After a core reset, and on ``COMMAND.RESTART``, the engine
writes ``P = diag(P_INIT)`` (Q part 0, off-diagonal entries 0) in 78 cycles.
A restart that arrives during an update waits until the update has written its
last word. A slot close that arrives during initialisation waits for it.

Upper-triangle addressing. Entry ``(i, j)``, ``i <= j``, is at matrix SRAM
address ``i*n - i*(i-1)/2 + (j - i)``, 0 to 77. A word holds the I part in
bits [47:24] and the Q part in bits [23:0].

Update rate
^^^^^^^^^^^

With ``CONFIG.UPDATE_PER_WINDOW`` = 0 every slot close starts an update.
With 1, only the final slot close of each window does (section `Slots and
windows`_), with that slot's ``u``. ``UPDATE_PER_WINDOW`` is sampled at the
slot close and ``K`` when the engine takes the vector, which starts the
update. An update takes 346 cycles at D = 6 (254 at D = 5 and 178 at D = 4 by
the same schedule), well inside a slot. When the engine is idle at a final
close, ``WEIGHT_LATENCY`` is 8 cycles more than the update at each size (354,
262 and 186).

An idle engine takes a close's vector three cycles after the close. Should a
slot close find the engine busy (``STATUS.RLS_BUSY`` or ``INIT_BUSY`` set),
its vector waits in the estimator and is taken as soon as that work ends, in
the second cycle after the last cycle in which either bit is set. For an
update, that is the second cycle after its last matrix write, the last cycle
that ``UPDATE_CYCLES`` counts, and for an initialisation the cycle after its
last matrix write. Until a vector is taken, a later close replaces it and counts
one skipped update in ``UPDATE_SKIPS``. A close that is not final and replaces
a final vector takes over that vector's final-slot mark and window
descriptor. A final close that replaces a waiting final vector keeps its own
window's descriptor and snapshot, so the replaced vector's window loses its
weight set and its symbols are counted as dropped. An update uses the ``h``
snapshot of the final close whose mark it carries.

Initialisation goes ahead of a waiting vector. A restart that arrives during
an initialisation is ignored, and the running initialisation keeps the
``P_INIT`` that it sampled at its start.

Weights
-------

The weight unit computes ``w = P h`` during the final update of each window,
from the words as they are written. ``h`` is the estimator's snapshot taken at
the final slot close whose mark the update carries, after that slot's
pieces::

    w_i = sat_18(rnd(sum_j P_ij * h_j, 20))        with P after the update

Each written off-diagonal word gives two products, ``P_ij h_j`` into ``w_i``
and ``conj(P_ij) h_i`` into ``w_j``; a diagonal word gives one. The weights of
window ``n`` are complete when that update has written its last word. The unit
then stores them, with window ``n``'s ``OUT_SHIFT`` (captured at the window's
first beat), as the pending weight set. The combiner takes the pending set
into its active set when it starts window ``n``.

A pending set that is replaced before the combiner has taken it loses its
window: every symbol that the window record holds for it is counted as
dropped.

Combining
---------

The combiner works one window behind the input. For window ``n`` it visits
rows (symbols) ``s = 0..15`` in order, and in each row the code pairs
``c = 0..7`` that hold a code written in that row. For each such pair it reads
all D history banks at address ``{parity(n), s, c}`` and then, for the even and
then the odd code of the pair, if written, computes::

    z    = sum_f conj(w_f) * y_f                   f = 0..n-1, exact
    soft = sat_12(rnd(z, OUT_SHIFT))                each part

``conj(w) y`` is ``(wI yI + wQ yQ) + j (wI yQ - wQ yI)``. A finger's sample is
taken as 0 when its delay is not in the row's delay mask (section `Window
record`_). The result goes into a 16-entry output FIFO with its code and row
and leaves on the soft-symbol stream. One complex MAC does one product a
cycle, so the two codes of a pair leave 2D cycles apart. Each pair first waits
for its bank read, which puts successive pairs 17 to 20 cycles apart at
D = 6. With ``sym_ready`` high and no finger beats arriving, a full window of
240 symbols takes 3,533 cycles from its first to its last symbol at D = 6
(3,055 at D = 5 and 2,577 at D = 4).

Output order is therefore rows ascending and, within a row, codes ascending.

A soft symbol is saturated when ``sat_12`` changes one of its parts, that is
when ``rnd(z, OUT_SHIFT)`` of its I or Q part lies above 2047 or below -2048.
A part that rounds to 2047 or -2048 exactly is not. A saturated symbol sets
``STATUS.SATURATED`` when it is sent, in the cycle in which it enters the
output FIFO, which only the stream empties. The bit is sticky: a register
write to ``STATUS`` with bit 3 at 1 clears it, and so does the core reset, but
a saturated symbol sent in the cycle of the clearing write wins and the bit
stays set. Markers never set it, and neither does a symbol that the combiner
drops (section `Overrun`_), since it is never sent. The register and its
rules are in the interface specification (section "Registers").

Slots and windows
-----------------

A slot is named by ``{parity, symbol}`` from its beats. The input unit holds
one open slot. A beat whose slot name differs from the open slot's and from
the last closed slot's closes the open slot and opens a new one; a beat of the
last closed slot is dropped and counted. The slot timer restarts at every
accepted beat, and closes the open slot after 576 cycles without one. The
timer therefore never fires on a stream with a beat every six cycles, and
closes a window's last slot even when its CPICH piece or a later slot is
missing.

A window starts at a slot whose parity differs from that of the slot before
it, or at the first slot after a core reset. A slot close is the window's
final close when the slot's symbol is 15, or when the close was made by a beat
of the other parity. A window that ends without a final close (its last slot
was closed by the timer, and it was not symbol 15) gets no weights, and its
recorded symbols are counted as dropped.

Windows are counted from 0 after a core reset: the first window has count 0,
and ``WINDOW_COUNT`` reads the number of windows started.

Within a slot the order of beats is free. Any order of codes and delays, with
the CPICH pieces anywhere among them, gives the same result.

A window takes no beats after its final close, because its weights are
already being computed from that close and later data cannot be combined with
them. A beat of the window's parity is late when it comes after the final
close, or when it names another symbol while the window's slot 15 is open,
since it would then make the final close. Late beats are dropped, so a slot of
the same parity that would open after the final close never opens. Its data
beats reach neither the banks nor the window record, and its CPICH pieces
reach neither the estimator nor the RLS engine. This holds alike for a row
that the window had written, which keeps the codes, delay mask and samples of
its final close, and for a row that it had not written, which keeps its older
entry and is not combined. The window therefore sends exactly the rows and
codes that its record held at the final close. Each late beat adds one to
``DROPPED_BEATS``, and no other counter changes. A slot 15 that a late beat
finds open is closed by the timer, or by the next window's first beat if that
comes sooner. The next window starts at the first kept beat of the other
parity.

For example, window 2 (parity 0) writes rows 0 and 2 to 15 with five codes,
and a slot of parity 0 for row 1, with 15 codes and six pieces, follows slot
15. Its 96 beats are dropped and counted, slot 15 closes 576 cycles after its
own last beat, and window 2 sends 75 soft symbols with no row 1.

Beats that are dropped and counted in ``DROPPED_BEATS``:

- a delay field of D or more;
- a data code that ``CODE_MASK`` disables;
- a code, data or CPICH, that the same delay has already sent in the open slot;
- any beat of the last closed slot;
- a late beat.

A dropped beat has no other effect. It neither opens nor closes a slot, and it
does not restart the slot timer. The timer closes the slot in the 576th cycle
after the last kept beat, but only when no beat is kept in that cycle. A beat
kept in that cycle still finds the slot open.

Window record
-------------

The combiner works from the window record, never from live registers, since
it runs a window behind the input. The record holds, for each parity and each
row ``s``:

- the set of codes written in row ``s``;
- the delay mask: the delays that delivered every code of that set;
- the window count of the window that wrote it, and whether the row has
  expired.

A row's entry is replaced when a new window first writes that row, not when
the window starts. Each parity also holds ``OUT_SHIFT`` as it was at the
window's first accepted beat. A row that the record does not hold for window
``n`` (a window cut by a core reset, say) is not combined and not counted.

A later slot of the same window may write a row again. The row then holds
the union of the codes of all its slots, and its delay mask holds exactly the
delays that delivered every code of that union in some slot of the window. To
form it, the input unit keeps for each row of the open window the codes that
each delay still owes. A code new to the row is owed by every delay, and a
delay pays it by sending that code in the same slot or a later one. For
example, slot A of row 3 brings codes 0 and 1, and delay 2 sends only code
0. A later slot of row 3 brings code 1 from delay 2 alone. Row 3 then holds
codes 0 and 1, and its mask holds delay 2 and every delay that sent both
codes in slot A. Each delay's samples in the banks are those of its last
slot that sent the code.

Window counts are 16 bits and wrap, so rows expire to keep an old row from
matching a later window at any distance. When the window count enters a new
quarter of its range (a multiple of 16,384), every row whose window lies two
quarters back expires. A row thus expires between 16,385 and 32,768 windows
(1.09 to 2.18 s) after its window, and the combiner then treats it as a row
that the record does not hold.

Overrun
-------

Row ``s`` of window ``n`` is dropped when the input unit has started writing
row ``s`` for window ``n + 2`` or a later window of its parity, which is
checked at each bank read of the row, and ``STATUS.OVERRUN`` is set.
``OVERRUN`` is also set when the combiner reaches a row that such a window has
already claimed and that held no symbols in window ``n``, since the combiner
has then fallen two windows behind even though nothing is dropped. The
remaining rows of the window are still visited. At the end of the window the
combiner adds the window's total (the symbols its record held at the final
close) less the symbols it sent to ``DROPPED_SYMBOLS``. A window that loses
its weight set, or ends without a final close, adds its whole total. With a
demapper that takes 15 symbols every 576 cycles nothing is dropped: row ``s``
of window ``n`` is read about ``400 + 576 s`` cycles after window ``n`` ends
and overwritten about ``9,216 + 576 s`` cycles after, a margin of about 8,800
cycles.

Marker beat
^^^^^^^^^^^

When soft symbols have been dropped since the last marker, a marker beat (code
field 15) is sent ahead of the next window's first soft symbol. It carries the
window count and the number of symbols added to ``DROPPED_SYMBOLS`` since the
last marker, up to the start of that first soft symbol. No
marker is sent otherwise, because a marker in every window would make 241
beats of a 240-beat window and the combiner would fall behind the output rate
by 38.4 cycles a window. The demapper finds window boundaries from the symbol
field wrapping to a lower value.

Schedule and budgets
--------------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Design at D = 6
   * - RLS update, start to last matrix write
     - 576 cycles
     - 144 g-pass lane cycles, 12 for ``t``, 18 for ``q``, 156 update-pass
       SRAM cycles (the g' pass runs beside them) and pipeline fill, 346
   * - matrix SRAM accesses per slot
     - 576
     - 144 reads in the g pass, 156 in the update pass
   * - weight latency, final slot close to weights in the combiner
     - 9,216 cycles
     - one update and the weight lane's tail, 354
   * - soft symbols
     - 15 per 576 cycles
     - 12 MAC cycles each and a bank read a pair, so a full window takes
       3,598 of its 9,216 cycles at full load, where bank writes hold some
       reads (workload run)

The g pass reads the whole matrix row by row, one word a cycle, so that the
products of each ``g_i`` arrive together and one accumulator serves all rows.
An off-diagonal word is read twice, as ``P_ij`` for ``g_i`` and as
``conj(P_ij)`` for ``g_j``, which gives 12 x 12 = 144 lane cycles and 144
reads. The sums are exact, so the order of the products does not change
``g``. The update pass alternates a read and a write on the single-port
SRAM, so each word takes two cycles, which also gives the weight lane its two
products a word.

The bench reports ``FIGURE update_cycles``, ``FIGURE weight_latency_cycles``
and ``FIGURE symbols_per_slot`` from the full-load workload, read from the
``UPDATE_CYCLES`` and ``WEIGHT_LATENCY`` registers and counted at the
soft-symbol port.

Datapath structure
------------------

The three large lanes (g, update and weight) each use a complex multiplier
built from three real products, ``(a + jb)(c + jd)`` as ``ac - bd`` and
``(a + b)(c + d) - ac - bd``. The operands and the pre-adds ``a + b`` and
``c + d`` are registered first. In the update and weight lanes each real
product is then split on its short operand into a low and a high half, and the
halves are summed into the real and imaginary parts. The g lane registers the
three whole products instead, 127 register bits against 201 for the six
halves: ``ac`` and ``bd`` in 42 bits, and the Gauss product in its low 43
bits. The Gauss product reaches 2^42 for one operand pair (x = -2^23 - j2^23,
y = -2^17 - j2^17), which does not fit 43 signed bits, so the imaginary part
is formed at 43 bits, where it wraps and is exact because it always fits, and
only then sign-extended into the accumulator.

An earlier estimate at synthesis put a half product alone within 0.15 ns of
the 7.234 ns cycle at the slow corner, and the lanes were built with half
products for that reason. Synthesis's timing proved about 1.7 ns more
pessimistic than the routed layout for these products, and on the layout of
``runs/g_lane_products.rst`` the g lane's whole products meet the clock at the
slow corner with 0.74 ns to spare and its accumulate step with 0.77 ns. The
update and weight lanes keep the half products because they are not where the
power goes: the update lane's two-cycle product has no stage register at all,
and the weight lane works only in the final update of a window. The lanes
differ in where their registers stand:

.. list-table::
   :header-rows: 1

   * - Lane
     - Products
     - Registers of the multiplier
     - Operand isolation
   * - g (``P u``, ``t``, ``g q``), 24 x 18
     - one a cycle in the g, t and g' passes
     - operands, whole products; ``ac - bd`` and the imaginary part are
       summed in the accumulate step of the next cycle
     - the operand registers load only in the three passes; the row sum,
       ``t`` and each row of ``g`` and ``g'`` see their input through an AND
       with their own load enable
   * - update (``g'_i conj(b_j)``), 18 x 18
     - one a word, every other cycle
     - operands only; the product is a two-cycle path into the difference
       stage
     - the operand registers load only in the second cycle of each update
       word; the ``g'`` row operand changes only at a new row; the difference
       stage sees the read data through an AND that is open from the end of
       the division to the last write of the update (the update lane's gate
       enable, a flop), since the capture register changes in every cycle of
       the g pass
   * - weight (``P h``), 24 x 18
     - two a word of a final update
     - operands, half products, output
     - the operand registers load only for the words of a final update; the
       word holding register and each accumulator row see their input
       through an AND with their own load enable

The update lane's two-cycle product is a timing exception of the functional
constraints, setup 2 and hold 1 from the operand registers of that
multiplier. It holds because the operands load only in the second cycle of a
word and every word of the update pass takes two cycles, so the operand
registers never load in two cycles running. The difference stage is enabled
by a valid bit that follows the load by two cycles, so it never takes a
product earlier. The RTL stops a simulation on any load of these operands in
two cycles running, and every bench run executes that check. ``make formal``
proves both facts for the RLS engine from reset, with every input free and
``scan_en`` at 0. The operand registers never load at two rising edges of
``clk`` in a row, and the difference registers, the only ones that the
product feeds, take it only two edges after a load with no load in between.

The g lane also forms ``t`` and ``g'``, the update lane ``d``, ``e`` and the
new ``P``, the weight lane ``w``. The combiner has its own 18 x 8 complex MAC.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - history bank
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - D
     - address ``{parity, symbol, code / 2}``; word ``{odd: ant1, ant0,
       even: ant1, ant0}``, each sample ``{I, Q}`` of 8 bits
   * - matrix
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - upper triangle of ``P``

A data beat of code ``c`` is written to bank ``delay`` into the 32-bit half
given by ``c mod 2``, with the bit mask. A bank write blocks a combiner read
of all banks in that cycle; the write goes ahead and the read waits a cycle,
because the finger bank cannot be stalled.

Both macros are single-port with a one-cycle read. Their clock-to-output at
the slow corner is 5.2 to 5.4 ns of the 7.234 ns period (5.6 ns with the 5%
derate), so every read data bit goes straight into a register next to the
macro. Address, data, mask and enables come from registers in the channel next
to the macro, because the macros' input hold time is about 1.0 ns at the slow
corner and 0.4 ns at the fast one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``clk_cfg``
     - Held
   * - ``func``
     - 7.234 ns
     - 32.552 ns, asynchronous
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns, same source as ``clk``
     - ``test_mode`` = 1, ``scan_en`` = 1

``rst_n`` resets the core domain and ``rst_cfg_n`` the register-port domain.
``rst_n`` also reaches the register port's request side on ``clk_cfg``
through a reset synchronizer of its own, so a core reset clears a request in
flight and no request is acknowledged while the core is in reset. Each reset
is asserted asynchronously and released through a two-flop reset
synchronizer, three in all. In test mode the synchronized resets are
replaced by the pins, so that shifting never resets a flop.

Every register behind a clock gate loads only when its unit or lane has work.
The clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) sit at unit
and lane level, and their enables come from flops through little or no logic,
because a gate placed early in the tree sees its clock before the registers
that launch its enable. The input unit's 32 record-row gates and its 16
owed-codes gates, one for each row of the open window, are clocked from the
unit's own gate, so their clock pins stop with the unit between beats. The
unit gate's enable flop is set in the cycle before a beat's decode cycle, or
from the slot timer one cycle before a timer close, and stays set through the
two cycles behind it. A record-row gate opens on the row's claim or close
select flop, or on the expiry flop where the row's count lies in the quarter
that expires. These flops are set in the cycle after a decode, so the unit
gate is open whenever one of them is set, and the edge that loads the row
also clears them. An owed-codes gate opens in the decode cycle of a slot
close that holds data codes, decoded from the beat register and the slot
state, because the codes that each delay sent in the slot are held only
until then. The
register file's gates likewise hang below one gate of their own, whose enable
is the OR of theirs, so it opens in exactly the cycles in which one of them
does. Inside the RLS engine and the weight unit a second level of gates,
clocked from the lane gate, serves each register group that loads less often
than its lane runs: each row of ``g`` and ``g'``, each stage of the complex
multipliers, the divider, the update lane's difference and result stages, and
the weight accumulator rows. The estimator's snapshot ``h_snap`` has a gate
below the estimator's control gate, opened when the RLS engine takes a final
vector. The RLS control gate, which runs through the
whole update, has further gates behind it for the values held for an update
(the ``P_INIT`` copy, ``k``, the window descriptor and the captured cycle
count, while the running count stays on the control clock), the g pass's row
and column counters with their three delayed valid flags, the counters that
follow the g pass three cycles behind, the word iterator of the
initialisation and the update pass, the matrix SRAM's write-data and capture
registers and the indexes of a written word. The t and g' pass indexes, the
windup flags, the gain overflow and spread registers and the shift of the
g' rounding have gates of their own below the g lane gate. The control clock
is left with the state, the running cycle count, the lane enables, the start
and end flags and the SRAM's request registers. The enables of all these gates
decode flops of the lane. The
second gate adds its delay to the RLS branches, which the tree can afford
because the first-level gates stand at its root (section `Clock tree`_). A flop
whose gate is closed holds its clock low, so its master latch is transparent
and every change at its input still switches it. Register groups that load far
less often than their input bus changes therefore take the bus through an AND
with their own gate's enable (each row of ``g``, ``g'`` and the weight
accumulators, the g lane's row sum and ``t``, the weight unit's word holding
register, and the input unit's owed-codes rows). The captured cycle count
loads only in the last state of an update, and the matrix SRAM's write data
stays on the new word between writes instead of returning to the initial
word. At least 97% of flops are behind gates. The flops that run free are
the synchronizers, the reset synchronizers, the beat-valid stage with the
input's ready flag, the low four bits of the slot timer, the register port's
handshake flops, and the flops that drive gate enables or hold a pending
start for a stopped unit, because each of them must see the clock while its
unit's gate is closed. The ``STATUS.SATURATED`` flag also runs on ``clk``
itself.

The upper six bits of the slot timer move only on the carry of the low four,
behind a gate whose enable flop is set one cycle ahead by a beat at the port
or by the coming carry. A kept beat clears both parts, so the timer still
closes a slot exactly 576 cycles after the last kept beat. The low four bits
are held in Gray code, because their wires cross from the root to the input
unit, and one of them toggles per cycle instead of nearly two. They stop at
the limit with the upper bits.

Scan inserts eight chains, stitched by location after the first global
placement. The ``clk_cfg`` flops join one chain behind a lockup latch, and
chain lengths differ by at most one flop.

Floorplan
---------

The block is a rectangle of 2261.28 x 1409.94 um, fixed at the RTL freeze,
when it was sized for 53% utilization (cells and macros over the core) at an
aspect ratio of 1.6. The floorplan stage states the utilization that the
netlist gives inside this outline.

- The clock pin is on the south edge, within 50 um of the south-west corner.
  The finger stream is on the north edge, west half, east of the bank stack;
  the soft symbols on the east edge; the register port at the
  east end of the north edge.
- The history banks stand in the west, stacked upward from the south edge as
  three facing pairs: one bank R0 over one MX, pins facing a shared channel of
  capture registers and write drivers, 100 um high. Macros stay R0 or MX, because their
  supply pins run upright on Metal4. No cells stand in a 52 um band of each
  channel in front of the banks' address, enable and clock pins (376 to 408 um
  from a bank's west edge), where both pin rows and their hold buffers meet.
- The matrix SRAM sits on the south edge east of the banks, MX, pins up.
- The RLS engine's cells on its control clock (state, cycle counter, lane
  enables and second-level gates, 26 cells) are held in a 120 x 120 um
  region 200 um east and 300 um north of the matrix SRAM, where its lanes
  begin. Placed freely, the cycle counter and the vector handshake went next
  to the register file, and the control clock's subtree, which also reaches
  the SRAM's clock pin, spanned the block's height. The placer keeps other
  cells out of a region, so the region is sized for its members.
- The rest of the logic is not fenced. On run 14 the placer put the input unit in the
  north-west above the bank stack, under the finger pins (register centroid
  near x = 440 um, y = 1,200 um), the combiner in the centre (1,030, 960), the
  weight unit north-east of the matrix SRAM (1,120, 540), the RLS engine's
  registers further east (1,890, 650), the estimator in the east (1,630,
  1,040), and the register file and register port in the north-east corner.

Routing uses Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
grid.

Spare cells
-----------

The base layers carry spare cells, so that a change of function after the
base masks are made needs new metal masks only. They stand in groups of 13
cells on a grid of 12 columns and 7 rows over the core (186.8 x 198.2 um), so
that every cell of the design has a spare of each kind within 150 um. A group
is two rows high and 27.8 um wide.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Why it is there
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a new register bit, of the kind the chains use, with the core reset
   * - ``clkgate``
     - ``sg13g2_lgcp_1``
     - an enable for new or changed registers
   * - ``nand2``, ``nor2``, ``inv``
     - ``_1``
     - any logic; NOR2, NAND2 and the inverter are among the netlist's most
       used cells
   * - ``and2``, ``or2``
     - ``_1``
     - a set or clear term and a read-data term, the commonest register changes
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - compares and parity; the netlist's most used two-input cell after NAND2
       and NOR2
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - a select or a hold path
   * - ``buf``
     - ``sg13g2_buf_4``
     - a repeater for a new net that runs far, or a higher load
   * - ``tiehi``, ``tielo_0``, ``tielo_1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the group's ties; Liberty's fanout limit of 8 needs three for the 22
       inputs

Every input is tied through the group's own tie cells (nets
``spare_gNN_hi``, ``spare_gNN_lo_0`` and ``spare_gNN_lo_1``) and every
output is left open, so a spare draws only leakage. The flop's clock is tied
low and its reset held inactive. Cells are named ``spare_gNN_KIND``, with
groups numbered row by row from the south-west (``spare_g07_nand2``).

A grid point in the open gets its group in the nearest pair of rows. A point
on a macro moves to the nearest free place, at least 25 um from a macro's pin
edge, and is dropped where a group already stands within half a pitch of that
place, since that group serves the same cells. In a channel between two banks
a group sits halfway between the pin edges. Of the 84 grid points, 8 on the
banks are dropped this way, which leaves 76 groups (988 cells, about 1.2% of
the routed block's cells). The first layout with all 84 points placed, two
groups to a channel, left 17 to 34 gcell edges over capacity at the first
global route, beside bank 5 and in its channel.

The spares are placed fixed and marked don't-touch before global placement.
No repair resizes or removes them, scan leaves their flops out of the chains,
and the clock tree does not reach them. ``make check`` measures the distance
from each cell of the design to the nearest spare of each kind on the placed
design, and ``make spares`` on the routed one, where it also holds each spare
to its place after global placement.

Clock tree
----------

``clk`` enters under bank 0, 40 um from the south-west corner. A 16x driver in
the first row above the pin and another at the root of the tree carry it
between them in one stage, on Metal5 and TopMetal1 at double width and
spacing, which costs about 0.24 ns over the 1.9 mm. Insertion delay is at most 2.7 ns and skew at most 0.6 ns over all sinks, SRAM
clock pins included. The SRAM clock pins are balanced with the registers
around them within 0.1 ns, since the gated and free branches alone can take
0.3 ns of the skew budget.

Every clock gate on ``clk`` and every free-running flop is placed on a 12 um
grid around the centroid of the clock sinks before the tree is built. The part of the tree
that runs in every cycle then ends a short way from the trunk, and the long
branches out to the units lie behind the gates, where they toggle only while
their unit works. This is what keeps idle power low: with the gates beside
their registers, the always-running tree spanned the block and drew about
half of idle power. The enables of these gates cross the block from their
units, which their budget of most of a cycle allows. Each gate and free flop
also keeps three free sites on either side, because packed on one point their
wires overflowed the global router at the root.

The part between the root driver and the gates runs in every cycle. It is
built a second time, from 1x to 4x buffers, against the gated branches as they
stand, because the first build drives it with the 8x and 16x buffers of the
long branches. The smaller buffers spend some of the insertion delay that the
trunk saves.

Power grid
----------

Metal1 rails, Metal5 straps across the SRAMs to reach their Metal4 supply
pins, and TopMetal1 straps as the block's supply pins. The static IR drop is
at most 3% on each rail, with the grid fed where the chip grid's TopMetal2
straps cross the block's TopMetal1 straps.

Power
-----

Idle (no data codes, one update a window) must draw at most 15% of the
full-load standard-cell power, and five codes at most 70%, on the routed
netlist at typical with the bench's activity. The five-code run keeps the full
update rate.

The RLS work is the same at five codes as at fifteen, so the units whose work
follows the code count must carry at least 45% of full-load power for the
five-code ratio to hold. Counted in partial-product bits the datapath gives
them only about a quarter: 255 complex 24 x 18 products a slot are fixed,
against 180 products of 8-bit samples at 15 codes. A quarter gives a ratio of
about 1 - 0.25 x 2/3 = 83%. The five-code ratio is the block's largest risk,
and its estimate from the placed netlist decides whether the RLS structure
must change.

RLS energy per update
^^^^^^^^^^^^^^^^^^^^^

A slot lasts 576 x 7.234 ns = 4.167 us, so 1 mW of load that runs in every
slot is 4.17 nJ per update. Let ``F`` be the load that does not follow the
code count and ``C`` the load of one code. The five-code ratio is
``(F + 5C) / (F + 15C)``, and it meets a ratio ``r`` while::

    F <= C (15 r - 5) / (1 - r)

The last routed layout of the third pass (run 7, split in
``runs/power_fourth_pass.rst``) gives ``C`` = 0.354 mW and ``F`` = 9.67 mW,
of which the RLS engine with its clock trees draws 7.70 mW (32.1 nJ per
update). With ``C`` unchanged, ``F`` must fall to 6.49 mW for 70% and to 5.75
mW for 68%, the design's aim with 2 points of margin. Outside the RLS engine
1.97 mW of ``F`` is left (the always-running clock tree, the weight unit, the
estimator and the input unit's fixed part), so the RLS engine may draw at
most 3.78 mW, 15.8 nJ per update, for 68% and 4.52 mW for 70%. On run 14,
after the fourth and fifth passes, ``C`` = 0.380 mW and ``F`` = 6.89 mW,
0.07 mW under the 6.96 mW that 70% allows with that ``C``.

The idle ratio moves the other way. Idle runs one update a window, so a cut
of the RLS load lowers full load sixteen times as much as idle, and the idle
ratio rises. If all of the 1.97 mW above ran at idle too, idle would be at
least ``(1.97 + R/16) / (1.97 + R + 15C)`` for an RLS load ``R``, 17% at the
measured ``R`` and more at the aim, so both limits could not hold together.
The measured idle load is lower than that bound, because most of the
estimator's and the input unit's fixed part stops between allocations. The
always-running clock tree is therefore the other half of the budget (section
`Clock tree`_). It drew 0.55 mW at every load on run 12 and 0.42 mW on run 14,
once the input unit's 32 record-row gates, the register file's gates and most
of the slot timer had moved off the free clock, and idle is 1.583 mW (12.6%)
on run 14.

One update at D = 6 is 168 complex products on the g lane (144 for ``g``, 12
for ``t``, 12 for ``g'``), 78 on the update lane, 222 matrix reads and 78
writes, and 346 cycles of the control clock. The structure spends this
energy as follows:

- Register groups that load a few times an update (the held values, the
  delayed slot counters, the SRAM write-data register, the rows of ``g`` and
  ``g'``, the ``u`` copy) sit behind gates of their own, so the control and
  lane clocks drive mostly registers that change in most of their cycles.
- The g lane keeps its operand and product registers, because it takes a
  product in every cycle. Its product registers hold the three whole
  products rather than six halves, and it sums them in its accumulate step
  instead of in an output register.
- The update lane has a product only every other cycle, so its multiplier
  keeps only the operand registers and is a two-cycle path (section
  `Datapath structure`_).
- The written word goes to the weight unit from the SRAM's write-data
  register rather than from a copy of its own.
- The wide operand selections stay multiplexers. Rotating the ``u``, ``g``
  and ``g'`` registers instead would clock 432 or 576 bits in every lane cycle,
  several times the multiplexers' power.

- The difference stage sees the read data only from the end of the division
  to the last write, since the capture register changes in every cycle of
  the g pass.
- Registers that load far less often than their input bus changes take the
  bus through an AND with their own enable (section `Clocks, resets and
  modes`_).

The arithmetic is the one fixed above, and the model and the bench cases are
unchanged by this structure. On run 14 (``runs/power_fifth_pass.rst``) the
RLS engine draws about 5.5 mW at five codes (23 nJ per update, against 6.2 mW
on run 12), and five codes come to 69.8% of full load. With the control
region and the wider bank channels of run 15 (``runs/power_sixth_pass.rst``)
they come to 69.6%, 0.04 mW under the limit, still inside the spread that a
new clock tree brings to any layout.
Most of what is left serves the g lane's 24 x 18 product in every cycle of
the g pass: the engine's multiplier logic, operand and product registers,
repair buffers and clock branches draw about 3.3 mW, most of it for that
lane. Sharing the g
pass between both multipliers so that neither needs a product register, and
holding ``u`` on the multiplier for several products with an accumulator per
row, were both tried and drew more, and so were four real products with
registered real and imaginary parts, reading each stored word once with a
mirror product into partial sums, and a two-cycle product without a stage
register (``runs/power_sixth_pass.rst``). A margin beyond the layout spread needs
fewer or narrower products in that lane, which the number formats above
fix.

Four-delay derivative grake4
----------------------------

``grake4`` (top module ``grake4``) is ``grake`` with ``NUM_DELAYS`` set to 4
by its own top, for modems that need less area. Every unit is ``grake``'s and
every rule of this document holds with D = 4, so the model and the bench run
it with the same code as ``grake``. The sizes that change are these:

.. list-table::
   :header-rows: 1

   * - Item
     - ``grake``
     - ``grake4``
   * - delays per antenna, D
     - 6
     - 4
   * - fingers, n = 2D
     - 12
     - 8
   * - history banks of 256 x 64
     - 6
     - 4
   * - ``P``, stored entries of the upper triangle
     - 12 x 12, 78
     - 8 x 8, 36 (matrix SRAM addresses 0 to 35)
   * - ``ID``
     - 0x47524B06
     - 0x47524B04
   * - MAC cycles of a soft symbol
     - 12
     - 8
   * - full-load beats a slot
     - 96
     - 64

Beats naming delays 4 and 5
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The delay field of a finger beat has three bits, so it can still name delays
4 to 7. ``grake4`` has no bank and no fingers for them, and by the rule of
section `Slots and windows`_ a beat whose delay field is D or more is dropped
and counted in ``DROPPED_BEATS``. It has no other effect. It opens and closes
no slot, does not restart the slot timer, and reaches none of the banks, the
window record or the estimator. A finger bank that is still set up for six
delays therefore loses delays 4 and 5 at the input. At full load that is 32
dropped beats a slot, and ``DROPPED_BEATS`` stops at 65,535 after about 2,048
slots (128 windows).

Schedule at four delays
^^^^^^^^^^^^^^^^^^^^^^^

The matrix SRAM has a single port, and an update must read every stored word
for ``g``, read it again for the new ``P`` and write it back. No schedule can
therefore take fewer than 3 x 36 = 108 SRAM cycles at four delays. The
schedule reads each off-diagonal word twice in the g pass (8 x 8 = 64 reads)
and alternates reads and writes in the update pass (72 cycles), which with 8
cycles for ``t``, 18 for ``q`` and the pipeline fill of 16 comes to 178
cycles. The bench's workload run (``+test=workload``) measures the figures
below from ``UPDATE_CYCLES``, ``WEIGHT_LATENCY`` and the soft-symbol port.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - ``grake4``, workload run
   * - RLS update, start to last matrix write
     - 576 cycles
     - 178 cycles (at least 108)
   * - matrix SRAM accesses per slot
     - 576
     - 64 reads in the g pass, 36 reads and 36 writes in the update pass
   * - weight latency, final slot close to weights in the combiner
     - 9,216 cycles
     - 186 cycles
   * - soft symbols
     - 15 per 576 cycles
     - 15.000 per 576 cycles, with a full window in 2,577 of its 9,216
       cycles with no beats arriving; bank writes at full load hold some
       reads

Memories
^^^^^^^^

The four history banks are ``grake``'s 256 x 64 macro, one a delay. The
matrix memory holds 36 words of 48 bits, and two macros of the kit can hold
it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Words used
   * - RM_IHPSG13_1P_256x48 (``grake``'s)
     - 596.48 x 118.78
     - 70,850
     - 36 of 256
   * - RM_IHPSG13_1P_64x64
     - 784.48 x 64.36
     - 50,489
     - 36 of 64, 48 of 64 bits

- Area: the 64 x 64 saves 20,361 um2 of macro, about 38,400 um2 of die at
  53% utilization, or 1.5% of ``grake4``'s die.
- Shape: the 256 x 48 stands on the south edge east of the bank stack, as in
  ``grake``, with its pins facing the RLS engine. The 64 x 64 is as wide as a
  bank and half as high, and would take the same place with a wider, lower
  outline.
- Update cycles: both are single-port macros with one access a cycle, and the
  wrapper registers their requests and read data alike. The update takes 178
  cycles with either.
- RTL: the 64 x 64 needs a second matrix wrapper (6 address bits, 16 unused
  data bits) and a choice between the two wrappers inside the RLS engine.
  That edits a unit of ``grake``'s release, and the choice puts the macro's
  instance under a generate block, which renames it in ``grake``'s netlists.

``grake4`` uses the 256 x 48. The 64 x 64 would save about 1.5% of the die
and no cycles, but at the cost of a memory wrapper and an RLS variant of
``grake4``'s own. Addresses 36 to 255 are never accessed.

Outline and floorplan
^^^^^^^^^^^^^^^^^^^^^

The outline is 2019.36 x 1262.52 um (2,549,546 um2), an aspect ratio of
1.599. The first full pass sized it for 53% utilization of cells and macros
over the core, from the first synthesis's 57,937 cells (869,453 um2) and the
five SRAMs (443,572 um2), and it is fixed since. The core is 1999.20 x
1239.84 um. The floorplan follows ``grake``'s, with two facing pairs of banks
in the west, the matrix SRAM on the south edge east of them, and the same pin
plan. Spare groups stand on a grid of 13 x 6 points, since on 11 x 6 the
cells just east of the matrix SRAM were 152.6 um from a spare of a kind.

Clock tree
^^^^^^^^^^

The tree has ``grake``'s structure: the gates of ``clk`` and its free flops
gathered at the sink centroid, fed from the south-west pin by one stage on
Metal5 and TopMetal1. At four delays the full load is smaller, so the part
that runs in every cycle weighs more. The branches behind the root gates
differ in depth by up to 1.1 ns, and in ``grake4`` that difference is made up
by buffer chains behind the shallow gates, where they switch only while the
gate is open, rather than by buffers ahead of the gates. The always-running
part then has 33 buffers instead of 75, and idle draws 13.7% of full load
instead of 15.1% (``runs/grake4/idle_power.rst``). ``grake``'s released tree
keeps the delay ahead of its gates.
