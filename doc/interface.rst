Burin-GRAKE interface
=====================

This is what the modem top sees of ``grake``: its ports, the beats on its two
streams, its registers, and what happens where requests meet. The datapath
arithmetic behind the soft symbols is in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 138.24 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fin_valid``
     - in
     - 1
     - ``clk``
     - finger beat valid
   * - ``fin_ready``
     - out
     - 1
     - ``clk``
     - finger beat accepted; high whenever the core is out of reset
   * - ``fin_data``
     - in
     - 48
     - ``clk``
     - finger beat
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - soft-symbol beat valid
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - soft-symbol beat taken
   * - ``sym_data``
     - out
     - 32
     - ``clk``
     - soft-symbol or marker beat
   * - ``clk_cfg``
     - in
     - 1
     -
     - register-port clock, 30.72 MHz, asynchronous to ``clk``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - request level
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs; tied low in the RTL, driven after scan stitching

Both streams transfer a beat in each cycle where valid and ready are high at
the rising edge of ``clk``.

Finger beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - antenna 0, Q
   * - [15:8]
     - antenna 0, I
   * - [23:16]
     - antenna 1, Q
   * - [31:24]
     - antenna 1, I
   * - [35:32]
     - code: 0 to 14 data, 15 CPICH piece
   * - [38:36]
     - delay, 0 to D - 1
   * - [42:39]
     - symbol within the window, 0 to 15
   * - [43]
     - window parity
   * - [47:44]
     - reserved, ignored

Samples are 8-bit two's complement. ``fin_ready`` is high in every cycle
outside a core reset, so the finger bank never waits. The rules for slots,
windows and dropped beats are in the specification, section "Slots and
windows".

Soft-symbol beat
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Soft symbol
     - Marker (code field 15)
   * - [11:0]
     - I, 12-bit two's complement
     - symbols added to ``DROPPED_SYMBOLS`` since the last marker,
       saturating at 4,095
   * - [23:12]
     - Q, 12-bit two's complement
     - window count, low 12 bits, of the window that follows
   * - [27:24]
     - code, 0 to 14
     - 15
   * - [31:28]
     - symbol (row), 0 to 15
     - 0

``sym_valid`` stays high and ``sym_data`` stable until the beat is taken.
The demapper may hold ``sym_ready`` low for any time; rows that are overtaken
by the input are then dropped and counted (specification, section "Overrun").

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``clk_cfg``:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, with ``cfg_ack`` low.
2. The port raises ``cfg_ack`` once the core has done the access. After a
   read, ``cfg_rdata`` holds the register's value from then on until
   ``cfg_ack`` falls, also through a core reset.
3. The host drops ``cfg_req``, and the port drops ``cfg_ack``.

The host holds its inputs from ``cfg_req`` rising until ``cfg_ack`` rises.
An access takes about ten ``clk_cfg`` cycles. The port captures address,
write flag and data at the request into registers that ``rst_cfg_n`` does not
clear, and passes the request to the core as a level through a two-flop
synchronizer. The core's acknowledge comes back the same way.

Registers
---------

Addresses are byte addresses of 32-bit words. Unused bits read 0 and ignore
writes. An address not listed, which includes every address whose bits [1:0]
are not 00, reads 0, ignores writes and is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - 0x47524B06
     - block identity; the low byte is D, so ``grake4`` reads 0x47524B04
   * - 0x04
     - ``CODE_MASK``
     - RW
     - [14:0]
     - 0x7FFF
     - data codes accepted; a beat of a disabled code is dropped
   * - 0x08
     - ``CONFIG``
     - RW
     - [0] ``UPDATE_PER_WINDOW``, [7:4] ``K``, [10:8] ``M``, [15:12]
       ``OUT_SHIFT``
     - 0x00008340
     - update rate (0 every slot, 1 once a window), forgetting exponent
       ``k`` (used as 4 to 8), filter shift ``m``, output shift
   * - 0x0C
     - ``P_INIT``
     - RW
     - [22:0]
     - 0x010000
     - diagonal of ``P`` after a reset or restart
   * - 0x10
     - ``COMMAND``
     - WO
     - [0] ``RESTART``
     - 0
     - writing 1 reinitializes ``P``; reads 0
   * - 0x14
     - ``STATUS``
     - RO, W1C
     - [0] ``OVERRUN``, [1] ``RLS_BUSY``, [2] ``INIT_BUSY``, [3]
       ``SATURATED``
     - 0
     - ``OVERRUN`` and ``SATURATED`` are sticky, each cleared by writing 1
       to its bit; ``SATURATED`` is set by a soft symbol sent on the stream
       with a clamped I or Q part (below). ``RLS_BUSY`` is 1 from the take of
       a vector to the end of its update. ``INIT_BUSY`` is 1 from the request
       for an initialisation, at the release of the core reset or on
       ``RESTART``, to its last write, and also while the request waits for
       an update
   * - 0x18
     - ``DROPPED_SYMBOLS``
     - RO
     - [15:0]
     - 0
     - soft symbols dropped, saturating
   * - 0x1C
     - ``DROPPED_BEATS``
     - RO
     - [15:0]
     - 0
     - finger beats dropped, saturating
   * - 0x20
     - ``WINDOW_COUNT``
     - RO
     - [15:0]
     - 0
     - windows started since the core reset, wrapping
   * - 0x24
     - ``UPDATE_COUNT``
     - RO
     - [15:0]
     - 0
     - RLS updates finished, wrapping
   * - 0x28
     - ``UPDATE_CYCLES``
     - RO
     - [9:0]
     - 0
     - cycles of the last update, from its start to its last matrix write
   * - 0x2C
     - ``WEIGHT_LATENCY``
     - RO
     - [13:0]
     - 0
     - cycles of the last weight set, from the final slot close of its own
       window to the set being ready for the combiner, also when a later
       final close comes while its update waits or runs; saturating
   * - 0x30
     - ``UPDATE_SKIPS``
     - RO
     - [15:0]
     - 0
     - updates skipped because a waiting vector was replaced, saturating

``SATURATED`` tells the host that ``sat_12`` clamped the I or Q part of a
soft symbol after ``rnd(z, OUT_SHIFT)`` (specification, section
"Combining"), so that it can raise ``OUT_SHIFT``.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on ``SATURATED``
   * - a soft symbol whose I or Q part lies above 2047 or below -2048 after
       the rounding shift is sent: it enters the output FIFO, from which
       only the stream takes it
     - set
   * - a part that rounds to 2047 or -2048 exactly
     - none, as it is not clamped
   * - a marker beat
     - none
   * - a soft symbol that is dropped (section "Overrun" of the
       specification), and so never sent
     - none
   * - register write to ``STATUS`` with bit 3 at 1
     - cleared, unless a saturated symbol is sent in the same cycle, which
       wins (section "Where requests meet")
   * - register write to ``STATUS`` with bit 3 at 0
     - none
   * - core reset (``rst_n``)
     - cleared

A host that reads the bit set and clears it learns of any symbol clamped
after the clear, but not how many were clamped: the bit counts nothing.

When registers take effect
--------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Sampled
   * - ``CODE_MASK``
     - at each beat
   * - ``UPDATE_PER_WINDOW``
     - at each slot close
   * - ``K``
     - when the RLS engine takes an impairment vector, which starts its update
   * - ``M``
     - at each CPICH piece
   * - ``OUT_SHIFT``
     - at a window's first accepted beat, kept in the window record
   * - ``P_INIT``
     - at the start of an initialisation

A write completes in the core before the port raises ``cfg_ack``, so a host
that waits for the acknowledge before sending the next beat knows which beats
see the new value.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core domain returns to its reset state: registers, counters,
       estimates, window record and output FIFO. ``fin_ready`` and
       ``sym_valid`` are low and no register request is acknowledged while it
       is asserted. An acknowledge given before the assertion stays high
       while the host holds ``cfg_req``. An access that the reset cuts before
       ``cfg_ack`` rises is taken again after the release, from the inputs
       that the host still holds, and acknowledged once, so the core does it
       after the release whether or not it did it before. After the release
       ``P`` is initialized from the reset value of ``P_INIT``. A window cut
       by the reset delivers only the rows that the window record holds,
       which are those written after the release and that receive weights.
   * - ``rst_cfg_n`` alone
     - ``cfg_ack`` falls and the request level to the core drops. The held
       address, write flag and data are not cleared. A request that the core
       has already seen completes in the core. The port accepts no new
       request until the core's acknowledge has fallen. The core domain and
       its registers are untouched.
   * - both
     - as both rows above

No port accepts a transfer while the logic behind it is in reset. Each reset
is asserted asynchronously and released through a two-flop synchronizer.

The core takes its first finger beat after ``rst_n`` at exactly the fourth
rising edge of ``clk``, counting as edge 1 the first rising edge at which the
reset synchronizer sees ``rst_n`` high. The core leaves reset at edge 2 and
``fin_ready`` rises at edge 3, so a beat offered from the release on is taken
at edge 4.

The register port takes its first request after ``rst_cfg_n`` at exactly the
fifth rising edge of ``clk_cfg``, counting as edge 1 the first rising edge at
which the reset synchronizer sees ``rst_cfg_n`` high. This holds at every
release while the core is out of reset, also after a reset that cut an access,
because the core ends such an access within five cycles of ``clk`` and its
acknowledge is low before edge 3.
A ``cfg_req`` that is high before edge 5 is taken at edge 5, and one raised
later is taken at the first rising edge that sees it high. For a read or
write whose ``cfg_req`` is high at edge 5, ``cfg_ack`` rises at edge 9,
because the core's part of the access takes three or four cycles of ``clk``
at 138.24 MHz and ends before edge 7.

.. list-table::
   :header-rows: 1

   * - ``clk_cfg`` edge
     - Register port
   * - 1
     - first flop of the reset synchronizer loads 1
   * - 2
     - port leaves reset
   * - 3, 4
     - acknowledge synchronizer, which resets to 1, loads the core's low
       acknowledge, and ``cfg_req`` is not taken
   * - 5
     - first edge that takes ``cfg_req``
   * - 6
     - write flag, address and data are held and the request level to the
       core rises
   * - 9
     - ``cfg_ack`` rises for a request taken at edge 5

A release of ``rst_n`` or ``rst_cfg_n`` that falls within the setup time of a
rising edge of its clock can be seen at that edge or at the next one, so in
silicon edge 1 is one of the two.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - bank write and combiner read in one cycle
     - The write goes ahead, the read waits one cycle.
   * - data beat of row ``s``, window ``n + 2`` or a later window of its
       parity, while the combiner reads row ``s`` of window ``n``
     - The row's record passes to the new window; the combiner drops what
       remains of the row and counts it.
   * - beat of window ``n``'s parity after its final close, or naming another
       symbol while its slot 15 is open
     - The beat is late. It is dropped and counted in ``DROPPED_BEATS`` and
       opens no slot, and window ``n`` sends exactly what its record held at
       the final close (specification, section "Slots and windows").
   * - ``CODE_MASK`` written during a window
     - Beats after the write see the new mask. Rows already written keep the
       codes their record holds.
   * - ``OUT_SHIFT`` written during a window
     - The window in progress keeps the value captured at its first beat; the
       next window takes the new one.
   * - ``K`` or ``UPDATE_PER_WINDOW`` written during an update
     - The running update keeps its ``k``. The next update uses the new
       ``K``, also for a vector that waited through the write, and the next
       slot close uses the new ``UPDATE_PER_WINDOW``.
   * - ``M`` written between pieces
     - Pieces after the write use the new shift.
   * - ``RESTART`` during an update
     - The update finishes and writes its weights; then ``P`` is
       reinitialized. Slot closes during the initialisation wait for it.
   * - ``RESTART`` written twice before the initialisation ends
     - One initialisation runs.
   * - slot close while the RLS engine is busy
     - The vector waits; a later close replaces it and counts one skip. When
       both closes are final, the replaced vector's window is dropped and
       counted, and ``OVERRUN`` is not set.
   * - two weight sets before the combiner takes the first
     - The first set's window is dropped and counted. ``OVERRUN`` is not set.
   * - ``STATUS`` write of 1 to ``OVERRUN`` in the cycle an overrun is found
     - The bit stays set.
   * - ``STATUS`` write of 1 to ``SATURATED`` in the cycle a soft symbol
       with a clamped part is sent
     - The bit stays set: the set wins over the clear.
   * - register read while a counter changes
     - The value before or after the change; both are correct.
