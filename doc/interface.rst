Witney-DAN interface
====================

This is what the chip sees of one Witney-DAN engine at its ports and through
its registers. The function behind them is given in the specification
(Witney-DAN specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - west
     - ``adc_data``
     - in
     - 14
     - ``clk_core``
     - ADC word, two's complement
   * - west
     - ``adc_valid``
     - in
     - 1
     - ``clk_core``
     - high for the one cycle in four that carries a new word
   * - east
     - ``dac_nuller``
     - out
     - 16
     - ``clk_core``
     - nuller comb word, two's complement
   * - east
     - ``dac_carrier``
     - out
     - 16
     - ``clk_core``
     - carrier comb word, two's complement
   * - east
     - ``dac_strobe``
     - out
     - 1
     - ``clk_core``
     - high in the first cycle of each new word pair
   * - south
     - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - four-phase request
   * - south
     - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - south
     - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - word address
   * - south
     - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - south
     - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - four-phase acknowledge
   * - south
     - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high
   * - south
     - ``frame_data``
     - out
     - 32
     - ``clk_core``
     - decimated amplitude word
   * - south
     - ``frame_valid``
     - out
     - 1
     - ``clk_core``
     - stream valid
   * - south
     - ``frame_last``
     - out
     - 1
     - ``clk_core``
     - last word of a frame
   * - south
     - ``frame_ready``
     - in
     - 1
     - ``clk_core``
     - stream ready
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     - static in each mode, 0 in functional mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk_core`` (chains 0 to 6), ``clk_cfg`` (chain 7)
     - scan chains, stitched in the layout
   * - south
     - ``clk_core``, ``clk_cfg``
     - in
     - 1, 1
     -
     - 80 MHz and 25 MHz, asynchronous to each other
   * - south
     - ``rst_core_n``, ``rst_cfg_n``
     - in
     - 1, 1
     -
     - active-low resets of each domain, at least 200 ns

The north edge has no pins, because it abuts the next engine. Every output
comes straight from a register, and no input reaches an output through logic
alone.

ADC and DAC
-----------

The ADC interface presents a word on ``adc_data`` with ``adc_valid`` high for
one ``clk_core`` cycle in every four. The alignment and error rules are in the
specification (Sample timing). The DAC words change only in a cycle where
``dac_strobe`` is high and hold for the next three cycles. An ADC word on the
pins in cycle ``n`` first reaches the DAC pins in cycle ``n + 11``.

Frame stream
------------

A word is transferred at a rising edge of ``clk_core`` where ``frame_valid``
and ``frame_ready`` are both high. Once ``frame_valid`` is high, it stays high
and ``frame_data`` and ``frame_last`` stay unchanged until the word is
transferred. Only ``rst_core_n`` can end it early, and then the frame in
progress is abandoned without ``frame_last``. The receiver must discard its
partial frame when the engine's core reset is asserted and take the next word
as word 0 of a new frame.

A frame has ``8 * LANES`` words. Word ``2c`` is channel ``c``'s decimated
``I`` and word ``2c + 1`` its ``Q``, each a 32-bit two's complement value with
8 fractional bits.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``:

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block performs the access once and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high. After a write its value
   has no meaning.
3. The requester drops ``cfg_req``, and may change the other inputs.
4. The block drops ``cfg_ack``. A new request may then be raised.

The inputs must stay stable from the request until ``cfg_ack`` rises. An
access takes about eight ``clk_cfg`` cycles from ``cfg_req`` to ``cfg_ack``,
because the request and the acknowledge each cross a two-flop synchronizer.
``cfg_ack`` rises at most 8 ``clk_cfg`` cycles after ``cfg_req`` rises, and
falls at the first ``clk_cfg`` edge after ``cfg_req`` falls. Every access
lands in the core at one ``clk_core`` edge between the rise of ``cfg_req`` and
the rise of ``cfg_ack``, and a read returns the register's value at that
edge.
A requester that keeps ``cfg_req`` high after ``cfg_ack`` never causes a
second access. ``cfg_ack`` then stays high until ``cfg_req`` falls.

Requests across a reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_core_n`` asserted while ``cfg_ack`` of a request rises
     - A request whose ``cfg_ack`` rises while ``rst_core_n`` is low
       completes with the value read before the reset and is not performed
       again.
   * - Any other request caught by ``rst_core_n``
     - Every other request caught by ``rst_core_n`` is held unacknowledged
       and performed after the reset. It is performed on the core's state
       after the reset and acknowledged once, and a read returns the value
       after the reset. If the core had already performed it before the
       reset, it is performed a second time, which leaves the same result
       because the reset cleared the first one's effect on every register,
       and a table write stores the same word again. A table access that was
       refused because the engine ran is performed after the reset as with
       the engine stopped.
   * - ``rst_cfg_n`` asserted during a request
     - The request is performed once with its own address and data, or not at
       all. If it is performed, it lands in the core within 4 ``clk_core``
       cycles after ``rst_cfg_n`` falls. It is never acknowledged. The
       address, data and direction held for the core are never changed by a
       reset.
   * - ``cfg_req`` held high through ``rst_cfg_n``
     - The requester must drop ``cfg_req`` while ``rst_cfg_n`` is low and
       keep it low until the reset ends. A request that is still high when
       the reset ends is ignored until ``cfg_req`` has been low for a cycle,
       so it is never performed a second time.
   * - A request after either reset ends
     - A request raised in the ``clk_cfg`` cycle in which the reset pin
       rises, or later, is served normally.

Address map
-----------

Addresses are word addresses. An unmapped address is acknowledged, reads as
zero and ignores writes. Unused bits of a mapped register read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - 0x000 to 0x0FF
     - global registers
   * - 0x100 to 0x1FF
     - per-channel registers, 16 words for channel ``c`` at ``0x100 + 16c``
   * - 0x800 to 0xFFF
     - tables, 512 words for lane ``l`` at ``0x800 + 512l``

With the four lanes built, every channel address and every table address is
mapped. The three-lane derivative has no channels 12 to 15 and no fourth
table, so 0x1C0 to 0x1FF and 0xE00 to 0xFFF are unmapped there. Requests to
them are served like any unmapped address, and nothing wraps onto the lanes
that exist:

.. list-table::
   :header-rows: 1

   * - Request, three lanes
     - Outcome
   * - Write to 0x1C0 to 0x1FF (channels 12 to 15)
     - Acknowledged and ignored. No register of channels 0 to 11 changes.
   * - Read of 0x1C0 to 0x1FF
     - Acknowledged, returns zero.
   * - Write to 0xE00 to 0xFFF (the fourth table's range)
     - Acknowledged and ignored. No word of tables 0 to 2 changes.
   * - Read of 0xE00 to 0xFFF
     - Acknowledged, returns zero.
   * - Write or read of 0xE00 to 0xFFF while ``CTRL.RUN`` is 1
     - As while stopped. ``STATUS.TABLE_BUSY`` keeps its value (it is not
       set), because no table is addressed.

``INFO`` tells the two apart: it reads 0x2044 with four lanes and 0x2043 with
three.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``RUN``
     - read/write
     - 0
     - 1 runs the engine, 0 stops it
   * - 0x001
     - ``DECIM``
     - 4:0 ``K``
     - read/write
     - 10
     - window of ``2^K`` samples. A write below 4 stores 4 and a write above
       16 stores 16
   * - 0x002
     - ``STATUS``
     - 0 ``ADC_EXTRA``, 1 ``ADC_MISSING``, 2 ``NULLER_CLIP``,
       3 ``CARRIER_CLIP``, 4 ``TABLE_BUSY``, 5 ``FRAME_DROP``
     - read, write 1 to clear
     - 0
     - sticky event bits
   * - 0x003
     - ``FRAME_DROPS``
     - 15:0
     - read, any write clears
     - 0
     - frames dropped because the frame buffers were full, saturating at
       65535
   * - 0x004
     - ``INFO``
     - 3:0 lanes, 7:4 channels per lane, 15:8 frames per buffer
     - read only
     - 4 (3 in the three-lane derivative), 4, 32
     - the engine's size
   * - 0x005
     - ``FRAMES_WAITING``
     - 5:0
     - read only
     - 0
     - frames finished and not yet fully sent, 0 to 32

``STATUS`` bits are set by these events:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - ``ADC_EXTRA``
     - ``adc_valid`` is high while running after alignment, off the expected
       cycle
   * - ``ADC_MISSING``
     - ``adc_valid`` is low in an expected cycle
   * - ``NULLER_CLIP``
     - a nuller DAC word was saturated
   * - ``CARRIER_CLIP``
     - a carrier DAC word was saturated
   * - ``TABLE_BUSY``
     - a table address was read or written while ``CTRL.RUN`` is 1
   * - ``FRAME_DROP``
     - a frame was dropped

Each bit is set at most 3 ``clk_core`` cycles after its event's cycle at the
pins (the ``adc_valid`` cycle, or the ``dac_strobe`` cycle of a clipped word).
``TABLE_BUSY`` is set before its access is acknowledged, and ``FRAME_DROP`` 2
cycles after the drop decision. A clipped word that a stop abandons never
reaches the pins and sets nothing.

Per-channel registers
~~~~~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to ``4 * LANES - 1``) has its registers at ``0x100 + 16c``
plus the offset below. Offsets 6 to 15 are unmapped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - ``FREQ``
     - 31:0
     - read/write
     - 0
     - phase step per sample, in units of 2^-32 of a cycle
   * - 1
     - ``CAL``
     - 15:0
     - read/write
     - 0
     - loop-phase calibration added to the nuller phase, in units of 2^-16
       of a cycle
   * - 2
     - ``CARRIER``
     - 15:0
     - read/write
     - 0
     - carrier amplitude, two's complement
   * - 3
     - ``CHCTRL``
     - 0 ``ENABLE``, 7:4 ``GAIN``
     - read/write
     - 0
     - a disabled channel holds its integrators and adds nothing to either
       comb. The error is shifted right by ``8 + GAIN``
   * - 4
     - ``AMP_I``
     - 31:0
     - read only
     - 0
     - the ``I`` integrator, sign-extended from 24 bits
   * - 5
     - ``AMP_Q``
     - 31:0
     - read only
     - 0
     - the ``Q`` integrator, sign-extended from 24 bits

Tables
~~~~~~

Table word ``k`` of lane ``l`` is at ``0x800 + 512l + k``. Bits 15:0 hold the
cosine and bits 31:16 the sine of the entry, as the specification gives them
(Sine and cosine tables). The tables are read and written only while
``CTRL.RUN`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table read or write while ``CTRL.RUN`` is 1
     - Acknowledged. A write is ignored, a read returns zero, and
       ``STATUS.TABLE_BUSY`` is set. The engine's own reads are never
       disturbed.
   * - Frame buffer write against the stream's read
     - The stream reads only waiting frames, and the decimator writes only
       slots that are not waiting, so they never meet on one address.
   * - Decimator finishing a window while 32 frames wait
     - The new frame is dropped whole and counted.
   * - Write to ``STATUS`` in the cycle an event sets a bit
     - The event wins: the bit is 1 afterwards.
   * - Write to ``FRAME_DROPS`` in the cycle a frame is dropped
     - The drop is counted after the clear: the counter reads 1.
   * - Write to a per-channel register while the engine runs
     - Each register is read whole, so every stage of every sample uses
       either the old or the new value, never a mix of bits, and every
       sample after the first that uses the new value uses it too. The
       sample at which it first acts depends on the crossing and is not
       fixed relative to the request. No sample whose pin cycle is more than
       8 ``clk_core`` cycles before ``cfg_req`` rises uses the new value, and
       every stage of every sample whose pin cycle is more than 16 cycles
       after ``cfg_ack`` rises uses it. Writes that must act together are
       made while stopped.
   * - Write to ``DECIM`` while running
     - Acts from the next window.
   * - Read of ``AMP_I`` or ``AMP_Q`` while running
     - Returns the integrator's value at one clock edge, all 24 bits from
       the same update.
   * - Write of 0 to ``CTRL.RUN`` while a frame is being sent
     - The frame and every other waiting frame are still sent.
