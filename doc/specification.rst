Witney-DAN specification
========================

Witney-DAN is the digital active nulling engine for one SQUID of a
frequency-multiplexed bolometer readout chip. Every sample period it
demodulates the SQUID's ADC signal at each channel's carrier frequency,
integrates the demodulated error into a nuller amplitude per channel, and
synthesizes two combs for the DACs: the carrier comb that biases the
bolometers and the nuller comb that cancels the carriers at the SQUID input.
The chip places four copies of the block, stacked north to south between the
ADC and DAC columns.

The block runs from one 80 MHz clock (``clk_core``) and takes one 14-bit ADC
word every fourth cycle (20 MSPS). It has ``LANES`` lanes of four channels.
Each lane serves its channels one per cycle, so all ``4 * LANES`` channels are
processed once per sample. The configuration registers are reached through a
four-phase register port on a separate 25 MHz clock (``clk_cfg``). Decimated
amplitudes leave through a 32-bit valid/ready frame stream.

``LANES`` is 4, chosen from the cell count of the first synthesis (see
`Size`_), so the engine has 16 channels, four tables and four frame buffers.
The three-lane derivative (`Three-lane derivative`_) has 12 channels. Channel ``c`` belongs to lane ``c / 4`` and slot ``c % 4``.

The ports and registers, and the outcome wherever two requests meet, are
given in the interface specification (Witney-DAN interface). This document
gives the function, the timing and the physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk_core``
     - 80 MHz (12.5 ns), four times the sample rate
     - datapath, tables, frame buffers, frame stream, register file
   * - ``clk_cfg``
     - 25 MHz (40 ns), asynchronous to ``clk_core``
     - register port front only

There are two modes. In the functional mode (``func``) ``scan_en`` and
``test_mode`` are 0. In scan shift (``shift``) both are 1 and both clocks run
at 20 MHz. Every flop is a scan flop, and clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``.

The SRAMs' views state the same energy for every clock edge, whether the port
is selected or not. Each SRAM port therefore has a clock gate of its own,
enabled by the flop that drives its chip select, so that the port is clocked
only in the cycles that end with it selected: a table's port 0 while running
or on a register access to the table, its port 1 while running, and a frame
buffer's ports only when a frame word is written or read. Register banks that
load a few times per window or only on register writes sit behind gates of
their own too: the frame buffer's read register, the table's write data and
the four entries of the frame stream's queue.

Speed grades
------------

The engine comes in two speed grades from one RTL and one testbench. The
80 MHz grade is the one described above. The 100 MHz grade runs ``clk_core``
at 10 ns for an ADC at 25 MSPS, still one sample every fourth cycle, so every
figure counted in cycles stays the same (latency at most 13 cycles, four
cycles per sample). Each grade is its own implementation, with its own
constraints, layout, anti-windup revision and hand-off views, and either one
drops into the same place on the chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 100 MHz grade
   * - ``clk_core`` period
     - 12.5 ns
     - 10.0 ns
   * - Uncertainty, setup and hold
     - 375 ps and 50 ps
     - 375 ps and 50 ps
   * - ADC, DAC and frame stream budgets outside the block
     - 4.4 ns, 5.0 ns and 6.8 ns
     - 4.4 ns, 5.0 ns and 6.8 ns
   * - Time left inside the block on the frame stream
     - about 5.3 ns
     - about 2.8 ns
   * - Crossings and reset release
     - 12.5 ns
     - 10.0 ns
   * - Table and frame buffer power for the drop analysis
     - 5 mW and 1 mW
     - 6.25 mW and 1.25 mW
   * - Power with the engine running (workload from 100 / 85 us to 210 / 170 us), slow corner
     - at most 89.0 mW
     - at most 111.0 mW
   * - Latency, ADC pin to DAC pin
     - at most 13 cycles (162.5 ns)
     - at most 13 cycles (130 ns)

The external budgets stay in ns because they are set by the neighbours'
clock-to-output times and by the wires across the chip, and neither gets
faster with our clock. The frame stream therefore loses the whole 2.5 ns of
the shorter period inside the block. The SRAMs spend a fixed energy per
clocked edge, so their power and the drop that it causes scale with the
clock, as does the power goal. ``clk_cfg`` and scan shift keep 40 ns and
20 MHz in both grades.

Both grades keep the outline, the ports, the pin order and the met5 strap
pitch and offset, so the chip sees the same block. Macros may move inside the
outline in one grade only where a timing report gives the reason. A change
that the 100 MHz grade needs in the RTL goes into both grades, and both are
built and signed off again from the same commit. The build selects the grade
with ``GRADE=80`` (the default) or ``GRADE=100``.

Three-lane derivative
---------------------

The chip reads 12 bolometers per SQUID, so it also takes a derivative with
three lanes: 12 channels, three tables and three frame buffers, with
``clk_core`` at 80 MHz, in an outline of its own. It is built from the same
RTL, testbench, model and flow. Each level's design description sets the lane
count as the define ``WITNEY_DAN_LANES``, which the top's ``LANES``
parameter, the testbench and the model read (4 when it is not set), so no
source is kept twice. The build selects the derivative with
``LEVEL=witney_dan_lanes3``. Its anti-windup revision is built from its own
spares like the others.

.. list-table::
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - Three-lane derivative
   * - Channels, tables and frame buffers
     - 16, 4 and 4
     - 12, 3 and 3
   * - Frame length
     - 32 words
     - 24 words
   * - ``INFO``
     - 0x2044
     - 0x2043
   * - Unmapped channel and table ranges
     - none
     - 0x1C0 to 0x1FF and 0xE00 to 0xFFF
   * - Latency, ADC pin to DAC pin
     - 11 cycles
     - 11 cycles (137.5 ns)
   * - Outline
     - 2,733.6 um by 1,822.4 um (67 units)
     - 2,407.2 um by 1,604.8 um (59 units)
   * - Power with the engine running (workload from 100 / 90 us to 210 / 200 us), slow corner
     - at most 89.0 mW
     - at most 67.0 mW
   * - Cell name of the hand-off views
     - ``witney_dan``
     - ``witney_dan_lanes3``

Everything else is the 80 MHz grade's: the clocks and their uncertainties,
the modes, the port budgets, the ports, the pin order and pin spacing, the
met5 strap pitch and offset, the abutment rule, the drop limit with each table
at 5 mW and each frame buffer at 1 mW, and four cycles per sample. The power
goal is the four-lane goal scaled by the lane count.

A frame has 24 words, in the same order: word ``2c`` is channel ``c``'s ``I``
and word ``2c + 1`` its ``Q`` for ``c`` from 0 to 11, so lane ``l`` fills
words ``8l`` to ``8l + 7`` and ``frame_last`` marks word 23. The output sums
add 12 channels with the same scale, rounding and saturation (`Output
sums`_). Each lane still serves its four channels in four cycles and the
cross-lane sum adds three lane sums in one cycle instead of four, so the
latency stays 11 cycles. Register requests to the missing channels and table
are acknowledged and have no effect, as the interface specification gives
them (Witney-DAN interface, Address map).

The derivative's hand-off views (GDS, LEF, Liberty and netlist) name the
block ``witney_dan_lanes3``, so that one chip library can hold both outlines.
Inside the flow the top module stays ``witney_dan``.

Sample timing
-------------

Alignment and the slot counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine is started by writing 1 to ``CTRL.RUN``. The first cycle after the
start in which ``adc_valid`` is high on the pins is the aligning cycle, called
``a`` below. The aligning word is discarded. It only fixes the slot counter,
because the table reads for its first slots would have had to start before it
arrived.

From then on the counter runs free. Sample ``m`` (``m >= 1``) is expected on
the pins in cycle ``a + 4m``. Its word is taken when ``adc_valid`` is high in
that cycle, and otherwise the sample is missing and its word is taken as zero.
A zero word gives a zero error, so every integrator holds for that sample
while the combs continue. An ``adc_valid`` in any other cycle is ignored and
sets ``STATUS.ADC_EXTRA``. A missing sample sets ``STATUS.ADC_MISSING``.

While ``CTRL.RUN`` is 0, ``adc_valid`` is ignored and sets no status.

Schedule of one sample
~~~~~~~~~~~~~~~~~~~~~~

Let ``n = a + 4m`` be the pin cycle of sample ``m``. The channel in slot ``s``
of every lane goes through the stages below. Each row is one register stage,
and the cycle is the one in which the stage's result is first held in its
register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result held in cycle
     - Work
   * - ADC input register
     - ``n + 1``
     - one copy per lane, loaded straight from the pins
   * - Slot wait
     - up to ``n + 4``
     - the word waits for its slot
   * - Demodulation, first stage
     - ``n + 2 + s``
     - products of the word with cosine and sine
   * - Demodulation, second stage
     - ``n + 3 + s``
     - final add
   * - Integration
     - ``n + 4 + s``
     - gain shift, accumulate and clamp, in one cycle
   * - Synthesis, first stage
     - ``n + 5 + s``
     - products of the nuller and carrier terms
   * - Synthesis, second stage
     - ``n + 6 + s``
     - final add into the lane accumulator
   * - Lane sum carry
     - ``n + 10``
     - the lane sum of all four slots, carried to the east edge
   * - DAC registers
     - ``n + 11``
     - cross-lane sums, rounding, saturation
   
The lane accumulator holds the sum over the four slots from cycle ``n + 9``,
the carry register from ``n + 10``, and the DAC registers drive the pins from
``n + 11`` (DAC word ``m``), with ``dac_strobe`` high in that cycle. The
DAC words then hold until the next strobe four cycles later.

The table reads are issued ahead of their slot, because the phases do not
depend on the ADC. The tables are therefore not on the latency path.

Latency
~~~~~~~

Latency ``L`` is counted in register stages between the pins. An ADC word on
the pins in cycle ``n`` first changes the DAC words on the pins in cycle
``n + L``. The schedule above gives ``L = 11`` for every channel, because the
DAC word of a sample carries all channels of that sample, and the slot-3
channel is the last to finish:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - ADC input register
     - 1
   * - Slot wait, worst slot
     - 3
   * - Demodulation
     - 2
   * - Integration
     - 1
   * - Synthesis
     - 2
   * - Lane sum carried to the east edge (wire and buffers only)
     - 1
   * - Cross-lane sums, rounding and saturation into the DAC registers
     - 1
   * - Total
     - 11

The specification's bound is ``L <= 13``, so two cycles are held in reserve.
They are not to be spent without a written reason, because extra delay in the
SQUID loop destabilizes it. The two long wires of the loop each get a full
cycle with no logic beside buffers: the ADC bus between the pins and each
lane's input register, and each lane sum between the lane and the east edge.

Arithmetic
----------

All values are two's complement unless stated. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity.

Phase generators
~~~~~~~~~~~~~~~~

Each channel has a 32-bit phase ``P``. For the first sample after alignment
(``m = 1``) every phase is zero, and after each sample
``P(m + 1) = P(m) + FREQ`` modulo 2^32, with ``FREQ`` the channel's frequency
word. Sample ``m`` uses ``P(m)`` for its carrier and its demodulation.

The nuller phase is ``N(m) = P(m)[31:16] + CAL`` modulo 2^16, with ``CAL`` the
channel's 16-bit loop-phase calibration.

Sine and cosine tables
~~~~~~~~~~~~~~~~~~~~~~

Each lane has one 512-word table. Entry ``k`` holds a quarter-wave pair for
``theta_k = (k + 1/2) * (pi/2) / 512``:

* bits 15:0, ``C_k = min(32767, round(32768 * cos(theta_k)))``
* bits 31:16, ``S_k = min(32767, round(32768 * sin(theta_k)))``

The limit matters at the ends of the quarter. Without it, ``C_0``, ``C_1``,
``S_510`` and ``S_511`` would round to 32768, which reads as -1.0, and the
combs would flip sign near every peak. With it no half is ever +1.0 or -1.0,
so negation never overflows. The host loads the tables through the register
port while the engine is stopped. The engine uses whatever is loaded. A half
must not be 0x8000, because the folding negates in 16 bits and -(-1.0) reads
as -1.0.

A table index is 11 bits: a quadrant ``q`` (bits 10:9) and an entry ``k``
(bits 8:0). The carrier index is ``P[31:21]`` and the nuller index is
``N[15:5]``. Folding gives a cosine ``c`` and a sine ``s``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``c``
     - ``s``
   * - 0
     - ``C_k``
     - ``S_k``
   * - 1
     - ``-S_k``
     - ``C_k``
   * - 2
     - ``-C_k``
     - ``-S_k``
   * - 3
     - ``S_k``
     - ``-C_k``

Port 0 of a lane's table serves the carrier and demodulator phase of its four
channels, one read per cycle. Port 1 serves the calibrated nuller phase.

Demodulation
~~~~~~~~~~~~

With ``x`` the 14-bit ADC word of the sample (zero when missing) and ``c``,
``s`` the folded carrier-phase values, the products are
``pI = x * c`` and ``pQ = x * s``, each 30 bits.

Integration
~~~~~~~~~~~

Each channel has two 24-bit integrators ``I`` and ``Q``. With ``g`` the
channel's gain code (0 to 15), the scaled error is ``eI = pI >>> (8 + g)``.
The update is

``I' = clamp(I + eI)``, where ``clamp`` limits to ``-(2^23 - 1)`` and
``2^23 - 1``,

and likewise for ``Q``. A channel whose ``ENABLE`` bit is 0 holds both
integrators. While the engine is stopped every integrator is zero.

For example, with ``x = 1000``, ``c = 16384`` (cos 60 degrees) and ``g = 2``,
``pI = 16,384,000`` and ``eI = 16,384,000 >>> 10 = 16000``.

Synthesis
~~~~~~~~~

For DAC word ``m`` each channel contributes

* a nuller term ``TN = I'[23:8] * cn + Q'[23:8] * sn``, where ``I'`` and
  ``Q'`` are the integrators after the update with sample ``m``, their top
  16 bits are taken as signed numbers, and ``cn``, ``sn`` are the folded
  nuller-phase values of ``N(m)``;
* a carrier term ``TC = A * c``, where ``A`` is the channel's 16-bit carrier
  amplitude and ``c`` the folded carrier-phase cosine of ``P(m)``.

A channel whose ``ENABLE`` bit is 0 contributes zero to both combs.

Output sums
~~~~~~~~~~~

``SN`` and ``SC`` are the sums of ``TN`` and ``TC`` over all channels (37 bits
are enough for 16 channels, and so for 12). The DAC words are

``dac_nuller = sat16((SN + 2^14) >>> 15)`` and
``dac_carrier = sat16((SC + 2^14) >>> 15)``,

where ``sat16`` limits to -32768 and 32767. The nuller clip flag of word
``m`` is 1 when ``sat16`` changed the nuller value. It sets
``STATUS.NULLER_CLIP``. A clipped carrier word sets ``STATUS.CARRIER_CLIP``.

A scale of 2^15 maps one full-scale channel (amplitude 32767 times a
full-scale cosine) to the full DAC range. With many channels the host sets
the amplitudes so that the sum fits.

Decimation and frames
~~~~~~~~~~~~~~~~~~~~~

The decimators form boxcar averages of every channel's ``I'`` and ``Q'``
over windows of ``2^k`` samples, with ``k = DECIM.K`` (4 to 16). Window
``w`` (counted from 0 after alignment) covers samples ``w * 2^k + 1`` to
``(w + 1) * 2^k``. ``k`` is taken when the window starts, so a write to
``DECIM`` while running acts from the next window.

For each window and component, ``S`` is the 40-bit sum of the values after
each update, and the frame word is the rounded average with 8 fractional bits:

``W = (256 * S + 2^(k - 1)) >>> k``

which always fits 32 bits. For ``k <= 8`` it equals ``S * 2^(8 - k)`` exactly.
For example, a channel held at ``I = 1000`` over 16 samples gives
``W = 256,000`` (1000.0 in the 24.8 format).

Frame ``w`` holds window ``w``'s words for every channel, ordered as word
``2c`` for channel ``c``'s ``I`` and word ``2c + 1`` for its ``Q``. A frame
has ``8 * LANES`` words (32 with four lanes, 24 with three), sent in word
order with ``frame_last`` on the final word.

Each lane's frame buffer holds 32 frames of its 8 words. A frame is waiting
from the moment its last word is written until its last word is accepted on
the stream. When a window ends while 32 frames are waiting, that window's
frame is dropped whole: none of its words is sent, ``FRAME_DROPS`` counts it
and ``STATUS.FRAME_DROP`` is set. With ``n`` the pin cycle of a window's last
sample, its frame is dropped if 32 frames are waiting in cycle ``n + 4``, and
otherwise it is waiting from cycle ``n + 15``. The stream reads only finished
frames, so
the two ports of a frame buffer never meet on one address in a cycle.

The stream sends one word per cycle while ``frame_ready`` is high, back to
back within and across frames, except that a frame's first word is never valid
before cycle ``n + 19``. A waiting frame's first word is valid on the
pins within 8 cycles of the frame becoming waiting, when nothing else is being
sent.

Start and stop
--------------

Writing 1 to ``CTRL.RUN`` while it is 0 starts the engine, which waits for
the aligning ``adc_valid``. Writing 1 while it is already 1 changes nothing.
Writing 0 stops the engine at once: the pipeline is abandoned, every phase,
integrator, decimator sum and sample count is cleared, ``dac_strobe`` stays
low and both DAC words are zero until the first DAC word after the next
start. A stop does not touch the frame buffers or the stream: waiting frames
are still sent, and the window in progress is discarded. A window's frame is
discarded by a stop that lands in the core at the edge that ends cycle
``n + 12`` or at an earlier edge, where ``n`` is the pin cycle of its last
sample, and is waiting if the stop lands later.

Between the start and the first DAC word (cycle ``a + 15``), and while
stopped, both DAC words are zero and ``dac_strobe`` is low.

Resets
------

Each reset clears only its own domain and is asserted asynchronously and
released through a two-flop synchronizer on its own clock. In ``test_mode``
the synchronizers are bypassed, so the reset pins control the flops directly.

``rst_core_n`` returns the core to its state after power-up: every register
to its reset value (``CTRL.RUN`` = 0, so the engine is stopped), the frame
pointers cleared, so waiting frames are lost, ``frame_valid`` and
``dac_strobe`` low, and both DAC words zero. The table and frame buffer
contents survive. A frame that was being sent is abandoned without
``frame_last``. The serializer must discard its partial frame when this
engine's core reset is asserted and treat the next word as word 0 of a new
frame. No port accepts a transfer while the logic behind it is in reset: the
stream is idle, ``adc_valid`` is ignored, and a register request is held
unacknowledged and performed after the core leaves reset.

``rst_cfg_n`` resets only the register port's front. The core keeps running.
The outcomes for requests caught by either reset are given in the interface
specification.

Every macro input is driven from a flop without reset, so its value changes
only at a clock edge. Those flops are cleared by a copy of the core reset
that is synchronized to ``clk_core`` on assertion as well as release, so an
asynchronous reset never changes a macro input between clock edges. A
register request still reaches a table write through the core's request
flop, which the reset clears at once, and the flops that the request reaches
can see its fall at different times. While the engine is stopped, the table's
address and write data registers therefore take the held address and word in
every cycle, and only the enable and the write enable depend on the request.
A table write that ``rst_core_n`` catches at its edge stores its own word at
its own address or nothing, and no other entry changes. A frame buffer's
write address and data load together behind one clock gate, so a frame write
that the reset catches can at most store the previous word again at its
address, and the reset discards the waiting frames in any case.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 200 ns, with both clocks running.
The figure covers the slower handshake:

* ``rst_core_n``: when the core's acknowledge falls at the reset, the front can
  still see it high for two ``clk_cfg`` edges and drop its request at the
  third (120 ns). The core's request synchronizer then needs two ``clk_core``
  edges (25 ns) to see the request low. The synchronously asserted reset copy
  needs three ``clk_core`` edges (37.5 ns). 200 ns covers all three with
  margin.
* ``rst_cfg_n``: the front's request falls at the reset, the core sees it and
  drops its acknowledge within three ``clk_core`` edges (37.5 ns), and the
  front's acknowledge synchronizer, which has no reset, needs two ``clk_cfg``
  edges (80 ns) to show it. The reset synchronizer needs two more. 200 ns
  (five ``clk_cfg`` cycles) covers this.

After either reset ends, a register request can start in the next
``clk_cfg`` cycle.

Anti-windup revision
--------------------

The anti-windup change is delivered as a second revision on top of the
frozen base design. When the nuller DAC word clipped, an integrator component
holds instead of taking a step that would grow its magnitude.

The flag is taken by number. Sample ``m`` uses the nuller clip flag of DAC
word ``m - 3`` (0 for ``m <= 3``), copied into every lane at the edge that
starts cycle ``a + 4m + 3``. All four slots of a sample therefore act on the
same word. Word ``m - 2`` is not usable, because its flag is first held in
cycle ``a + 4m + 3``, the cycle in which the slot-0 update of sample ``m`` is
computed.

When the flag is set, component ``I`` of a channel holds exactly when its
step would grow its magnitude, ``|I + eI| > |I|`` with the sum taken before the
clamp, and takes every other step. That is the case exactly when ``eI`` and
``2I + eI`` are both nonzero and have the same sign. A step with the sign of
``I``, and every nonzero step from zero, is held. A step against the sign of
``I`` is taken when it ends on the same side of zero, at zero, or on the far
side with a magnitude no larger than ``|I|``: for ``I > 0`` when
``2I + eI >= 0``, and for ``I < 0`` when ``2I + eI <= 0``. ``Q`` follows the
same rule with ``eQ``. A zero error leaves the component unchanged whether it
holds or steps. Examples for a set flag, with ``eI`` in the same units as
``I``:

.. list-table::
   :header-rows: 1

   * - ``I``
     - ``eI``
     - Next ``I``
   * - 1,000
     - 40
     - 1,000 (held)
   * - 1,000
     - -40
     - 960
   * - 40
     - -40
     - 0
   * - -1,000
     - -40
     - -1,000 (held)
   * - -1,000
     - 40
     - -960
   * - -40
     - 40
     - 0
   * - 0
     - -40
     - 0 (held)
   * - 30
     - -100
     - 30 (held, -70 would grow the magnitude)
   * - 30
     - -60
     - -30 (the same magnitude)
   * - 255
     - -1,048,544
     - 255 (held, -1,048,289 would grow the magnitude)
   * - 524,527
     - -1,048,544
     - -524,017
   * - 8,388,607
     - 5
     - 8,388,607 (held)
   * - 8,388,607
     - -1,048,544
     - 7,340,063

The flag is cleared while the engine is stopped, so the first three samples
after a start are never held by it. A channel that is disabled holds as in
the base revision.

The latency, the schedule and every other rule are unchanged.

Spare cells
-----------

The anti-windup revision is a metal-only change of the base: the chip's
layers below the contact to met1 are made once, and the revision goes in or
out by the masks from that contact up to met3. Every gate, flop and buffer of
the change, with its buffering and hold repair, is therefore a spare cell of
the base, and the base carries a general set for a later fix of a few tens of
gates.

The plan follows the change's mapping onto the base's netlist, which the
layout flow counts on the placed netlist:

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells in each
     - Basis
   * - Growth test, 2 a lane
     - the least crowded place within 120 um of the centre of the drivers of
       the component's error bits
     - the growth test's 177 gates (40 xnor2, 31 nand2, 28 buffers, 21 nor2b,
       20 nand2b, 12 a21oi, 6 o21ai, 5 nor2, 4 nand4, nand4b, 3 a21o, 2 and3,
       nor3, or4, or2, and2), wired among themselves, and a buffer on each of
       the group's tie cells, which the change never takes, so that each tie
       net keeps a load
     - the test of ``2I + eI`` against ``eI`` for one component, which the
       change joins to its signals
   * - Gate, 12 a lane
     - centre of each cluster of four of a component's current registers, by
       place
     - 4 and2 of drive 4 and a buffer, wired among themselves
     - the cluster's current bits gated by the flag, for the growth test and
       the step gates' held values
   * - Tap, 44 a lane
     - beside the driver of each error bit 0 to 21 of a component
     - and2 of drive 4
     - the error bit gated by the flag, which carries it to the growth test
   * - Tap flag, 2 a lane
     - centre of the drivers of a component's error bits
     - buffer of drive 8
     - the flag for the component's 22 taps
   * - Hold, 4 a lane
     - centre of the gates that compute the step values of one half of a
       component's bits, by place
     - 2 a22o of drive 4, 3 inv, 2 buffers
     - the gates that hold and pass the half's twelve bits, the inverters of
       the test's carry and holds, a buffer, and a buffer that the change
       never takes on the group's tie cell
   * - Step gate, 24 a lane
     - beside each cluster of two gates of one component's step values
     - 3 a22o of drive 2, buffer
     - an a22o for each bit and one more, and a buffer that the change never
       takes on the group's tie cell, so that the tie net keeps a load
   * - State gate, where a component has state values with gates of their
       own
     - centre of those gates
     - two a22o for each such value and one more, inv, 2 buffers
     - the a22o after each such gate, and the held value and run
   * - Lane, 1 a lane
     - centre of the lane's current registers
     - nand3, nor2, xor2, xnor2, o21ai, a22o, 2 nand2, 2 inv, a21oi, or2,
       mux2, 7 buffers, 2 delay cells, a scan flop with and one without reset
     - the lane's clip flag and the buffer of drive 8 that carries it to the
       gate groups and growth tests; one more of each gate of the change
   * - Clip flag, 1
     - centre of the output's clip flag, the DAC load and the run bit
     - 5 scan flops with reset, 5 mux2, 5 nand2, 5 inv, 6 buffers, 2 delay
       cells
     - planned for each lane's flag copy, a flop with a mux, a nand and an
       inverter in front. The change now takes each lane's flag from the
       lane's own group (below), and this group's buffers start the long nets
       from those registers to the lanes
   * - General, 13
     - beside the register port's and configuration front's registers, the
       frame stream, each lane's decimator and phase generator, and the cells
       on the ADC and DAC ports
     - 2 nand2, 2 nor2, and2, or2, xnor2, a21oi, o21ai, 2 inv, mux2, 2
       buffers, delay cell, a scan flop with and one without reset
     - a fix that nobody foresaw
   * - Repeater sites, 121
     - centre of the cells of each 120 um square of the core that holds 60
       cells or more
     - 2 buffers, delay cell, inverter
     - a long new net, such as a lane's clip flag from the output sums, finds a
       buffer every pitch on its way, and a hold repair a delay cell nearby

In all, at 80 MHz, 3,426 spares in 491 groups, with a tie cell for every 12
tied pins of a group: 798 buffers, 208 inverters, 144 delay cells, 39 flops,
173 diodes and 2,064 other gates (389 of them and2, 337 xnor2 and 324 a22o),
29,502 um2 of cells, 5.7% of the standard cell area (run 109). The ECO of run
109 took 2,185 of the 3,226 that it may take (all but the buffers that hold tie
nets), the growth tests' 1,416 gates and the 176 taps among them.

Each spare's inputs are tied by a tie cell of its group and its outputs are
open, but for the gates of the growth tests and of the gate groups, which are
wired among themselves in the base, with the signals that the change joins
tied and the outputs that it takes open. Spare flops take clk_core from the port and the clock tree gives each a
leaf beside its group; they stay off the scan chains while unused, and the
change links a flop that it uses into the chain of its nearest scan flop on the
same leaf. Spare gates are held from sizing and buffering. While the base is
routed, each spare output has a keep-out on met1 and met2 over one of its
shapes, so that a later change can reach it: an open output has no wiring of
its own to keep its place, and the inputs are reached over their tie wiring,
which comes off with the change. The keep-outs are removed before the final
views, so the layout holds none.

The change keeps the spares' names, the clip flag flops among them, and adds,
removes, moves and resizes no cell. Each lane's clip flag is the scan flop of
the lane's group with that group's mux, nand and inverter, as the RTL has the
flag in the lane: the long nets from the output's registers then end on the
flag's input, which has the cycle to itself, and not on the hold terms, where
at 100 MHz they missed the integrator step by 1.02 ns.

Each component's growth test reads its current register's bits and the
error bits of the base, with ``h = eI >>> 1`` and ``X = I + h``, so that
``2I + eI = 2X + e0``. Above bit 19, ``h`` is its own sign ``s``, and ``c``
is the carry of ``X`` into bit 20. A step grows the magnitude when the error
has the component's sign, zero counted as positive (a zero error then holds,
which changes nothing), or when it crosses zero and ends larger: for
``I >= 0`` and ``s`` set when ``X < 0``, which is ``c`` clear with bits 20 to
22 of ``I`` clear; for ``I < 0`` and ``s`` clear when ``2X + e0 > 0``, which is
``c`` set with bits 20 to 22 of ``I`` set and the low 20 bits of ``X`` nonzero
or ``e0`` set. The hold is therefore ``c & H1 | ~c & H0``, where ``H0`` and
``H1`` are the flag and the sign terms above, and only ``c`` and the nonzero
test wait for the error.

The flag gates both operands, so that the test stands still while the nuller
does not clip. Each error bit comes from a tap beside the gate that drives it,
an and2 of drive 4 with the flag, and enters the test through a nand2 with the
flag, which the tap makes redundant but which the base wires into the test.
The current bits come from the gate groups beside the current registers, gated
by the flag in an and2 each. The long wires to the test therefore carry
nothing while the flag is clear, and the error nets, which are nets of the
base's adder, gain one input beside their drivers and no wire. A nor2b and a
nand2b of each bit give its carry generate and carry-pass, and ``c`` comes
from a prefix tree over them: balanced trees of a21oi and nand2 levels
alternating with o21ai and nor2 levels over bits 0 to 15 and 16 to 19, which
an a21o of drive 4 joins into ``c``. The low bits of ``X`` are tested for zero
without carries: two numbers add to zero exactly when their lowest bits are
equal and each higher pair's sum bit is set exactly when the pair below has a
bit set, which an xnor2 of the pair's sum bit with the lower pair's carry-pass
tests for each bit, and nand4, nor3, nor2 and nand2 levels of drive 4 gather
the tests. The spare plan lays the test out in rows that run left and right in
turn, each gate by the mean of the bits that reach it, so that each bit's
gates stand together and each node of the trees between the bits that it
joins. Each bit's second xnor2 stands beside its first, whose sum bit is the
later of its inputs. The base holds each growth test and gate group as groups
of spares already wired among themselves, and the change joins only their
signals and outputs: with each gate taken from the spares and wired by the
ECO, the router found no way into 22 to 40 of the groups' pins at each level.
For each half of the component's bits, an a22o takes ``c`` with ``H1`` and the
inverse of ``c`` with ``H0`` to hold, and another the inverses of ``H1`` and
``H0`` to pass, each driving the half's twelve step gates. The hold group
inverts ``c``, ``H1`` and ``H0`` itself, beside its a22o gates: an inverting
gate of drive 4 in the test, whose pull-up is weak, carried an inverse 150 to
320 um to over the slew limit. The test works beside the adder and does not
wait for the sum, so the hold is ready before the step value that it gates.

The hold does not go through the base's hold term, whose fan-out the base
built for a register's early output: through it, the hold missed the
integrator step by 2.35 ns on the derivative's base. The change instead puts an a22o after the
gate that computes each bit's step value. The gate's output moves to a new
net into the a22o, and the a22o drives the step value's net, which keeps its
loads (the amplitude register and the run gating of the four channel state
registers) and its wiring. The a22o passes the step value, or the bit's
current value where the component holds, and takes the late step value
through one stage, at its fastest input (B1, with the pass on B2 and the hold
on A1): a mux in its place cost the 80 MHz revision 0.67 ns. The
base's repairs keep 0.5 ns of setup slack in hand at the integrators'
registers for it. The flow finds each step value at the amplitude register's
D pin, back through buffers and delay cells. Where the amplitude register
takes the value through an inverter whose input also feeds the run gating,
that gating takes a second a22o, which passes the complement from the gate
that computes it, or the complement of the current bit where the component
holds.

Each channel's state register takes the step value gated by run. The flow
counts a state register as served by the step value's net only where that net
reaches its D pin through gates whose other inputs are all run or copies of
it. Synthesis may instead give the state registers a gate of their own, or
fold other terms into their run gating: on the 80 MHz base, twelve bits of
lane 2's I are such, two of them with a clamp term beside run, which is
redundant in the base but would clear the held state in a hold. Each such
state value takes an a22o of its own after its gate (which may be an
inverter), held by the half's hold and passed by its pass; the held value
that it takes is the current bit and run from a second spare a22o, so that a
stop, which clears the state at once where the flag is cleared one edge
later, clears both of its terms. The spare plan counts these gates on the
placed netlist and puts a group of spares beside them, and the ECO gives them
their spares after every step gate of every lane has its own.

The growth test needs each component's error after the gain shift, which the
base's netlist would otherwise carry only inside the adder. The base therefore
keeps the error bits as named nets (``error_i`` and ``error_q`` of each lane's
integrator), which the adder reads, so that the change can tap them. The
gates that drive each component's error bits 0 to 21 keep their size in the
base, and at 100 MHz are of drive 2 at least, so that each drives its tap's
input beside it with the base's own loads within the integrator step. The current registers keep their size,
since each loads only an and2 of a gate group beside it.

Its buffering, design-rule and hold repair take spares too:

- a net of the base that gains loads more than 60 um from its old pins, or
  beside more than one old pin, or whose routed slew exceeds 0.7 ns, has every
  load that it gains behind one spare buffer, the free one nearest to the
  net's driver, unless the net's slew alone asks for it and that buffer lies
  farther from the driver than the loads;
- a new net gets a spare buffer within 50 um of its driver where it is over the
  slew or capacitance limit less 30%, or where a gate of drive 1 or less
  carries it farther than 80 um, and repeaters every 120 um or so where a load
  lies more than 200 um from its driver, 300 um from a driver of drive 4 and
  400 um from one of drive 8.

The ECO's finish reads the slew at each spare input that a net of the base
drives, on the extracted wires. Where it exceeds the limit less 3%, the net is
listed and the ECO runs again, up to three times, with the loads that each
listed net gains behind one spare buffer at its driver: the router may take a
branch far round, and on the 100 MHz base a register's sign bit rose from 0.47
to 1.17 ns with a new input and a branch of 196 um.

The ECO routes the nets that it creates or whose pins it changes on met1 to
met4, each net whole, and holds every other net's wiring. Where the router
finds no way into a pin, the held nets beside it are routed again with the
change. Where that fails too, the pins are listed, and the ECO runs again with
other spares, up to eight times. The router's antenna repair lays metal bridges
only, and a net of the base that it routed again and that still breaks the
antenna rule takes a spare diode in the next run, as does a pin of a new net
that breaks it.

Each change group (lane, growth test, gate, hold, step gate, clip flag)
also holds a spare antenna diode for those guards. The three-lane derivative plans its spares by the same method on its
own placed netlist, so it has three of each lane group, four flag copies in
the clip flag group (one for each lane and one more), and repeater sites where
its own cells stand.

Floorplan
---------

The outline is 1.5 times as wide as it is tall, as the engine stack between
the ADC and DAC columns sets. The starting utilization of 45% counts standard
cells and macros over the core area. Each copy's south edge faces the chip's
digital spine and its north edge abuts the next engine, so neighbours meet
north edge to north edge with one copy mirrored. The die height is therefore
an odd multiple of 27.2 um, the one nearest the 45% outline, so the met5
pattern reflects onto itself across the shared edge.

The macros stand in two rows, one along the north and one along the south,
with the lanes in the band between them in order from west to east. Four
tables and four frame buffers do not fit in two rows of one kind each, so each
row holds two tables and two frame buffers in alternation. The north row holds
the tables of lanes 0 and 2 and the frame buffers of lanes 1 and 3, and the
south row the others, so each lane's table and frame buffer face each other
across the band at the lane's own position. A row is about 2,330 um long. The
north row's faces are 40 um from the die edge. The macros stay unrotated
(north-row macros N, south-row macros mirrored FS), because their met4 supply
rings run north to south and must cross the met5 straps. Every macro face
with pins keeps a routing channel. The ADC input sits at the west end of the
band, the output sums and DAC registers at the east end, and the register
port and frame stream in the south channel.

The 100 MHz grade keeps this floorplan, macro order included. Its paths were
read by class on the trial layouts before anything moved. The frame stream's
registers stand in the row strip below the south macros, along the read pins
of lane 2's frame buffer, up to about 600 um from the frame pins (run 92), and
their paths lose their time to the clock tree's derates rather than to wire
(runs/runs.rst, Release 1.4). Holding them
in a box over the frame pins made the stream ready path 0.08 ns worse after
the clock tree, so that box was left out. At 100 MHz the 50 registers that
``frame_ready`` reaches (the output register, its valid and last flags, the
queue's pointers and counts, and the credit and frame counters) take their
clock through a clkbuf_8 of their own on each leaf, which sets them 0.24 to
0.34 ns after their leaf's other sinks at ss_100C_1v60: their paths from
``frame_ready`` gain that much, and the paths from them to the frame pins keep
at least +0.51 ns (run 97, on the flow's extraction). The ADC input
registers and the DAC registers keep more than 0.6 ns at 100 MHz where they
stand, and the table read and the table values into the demodulator keep more
than 0.4 ns, so no timing report asks for a macro to move.

Three-lane floorplan
~~~~~~~~~~~~~~~~~~~~

With three lanes each row holds one kind of macro, as the plan first had it.
The three tables stand along the north, unrotated, with port 0 facing the band
and their north faces 40 um from the die edge. The three frame buffers stand
along the south, mirrored, each centred under its lane's table. The lanes run
from west to east in the band between the rows, which is 711 um high.

The north row holds 2,048.9 um of tables in a core 2,396.2 um wide, so its
four channels are 86.7 um each. The south row holds 1,439.3 um of frame
buffers. Centred under their tables, they leave 188 um at each end and 290 um
between neighbours, all above the 60 um that a macro face with pins needs.
The pin channel is the one between lanes 0 and 1, 290.3 um wide, against the
least pin channel of 130 um derived below for the same 151 crossing nets. The
136 south pins keep their spacing and are centred under it. The side pins are
centred on the band, as in the four-lane floorplan. The floorplan script
serves both lane counts and finds every macro by its master and lane, and the
four-lane floorplans come out unchanged.

Channels and south pins
~~~~~~~~~~~~~~~~~~~~~~~

Every channel between macros, and between a macro and the core edge, is at
least 60 um wide, because a macro's side faces carry its address and control
pins (up to nine per face on met3). In the four-lane south row all channels
have that width except one, the channel above the south pins, which takes the rest of
the row. With four lanes the row holds 2,325.8 um of macros in a core
2,722.6 um wide, so four channels of 60 um leave 156.8 um for the pin channel
(155.5 um after the macros are put on the site grid).

The width of the pin channel follows from the nets that must cross it from the
south edge into the band:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Register port (``cfg_*``)
     - 79
   * - Frame stream (``frame_*``)
     - 35
   * - Clocks and resets
     - 4
   * - Test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 18
   * - Side pins of the two macros beside the channel
     - 15
   * - Total
     - 151

North-south wires in the channel use met2 and met4, since met1 and met3 run
east to west. met2 has a track every 0.46 um, and the router keeps 30% of it
in reserve, which leaves 1.52 tracks per um. met4 has a track every 0.92 um.
Its supply straps take about 5 um of every 27.2 um and the router keeps 10% in
reserve, which leaves 0.80 tracks per um. Together that is 2.32 tracks per um.
The cells placed in the channel need about half of that for their own wires
and for detours, so the crossing nets may use the other half. The least pin
channel is therefore 2 x 151 / 2.32 = 130 um, and the row's 155.5 um meets it.

The 136 south pins stand two met2 tracks (0.92 um) apart and span 124 um,
centred under the pin channel, so every pin net rises straight into it. Wider
spacing would put pins under the neighbouring macros, whose nets then run east
or west along the 34 um south channel first. That channel has about 45 free
met3 tracks, because the cells in it use met1, and at 4.6 um spacing 59 pin
nets had to run along it on one side of a 79 um channel. Global routing
overflowed exactly there, at the south-east corner of the lane 1 table.

The four-lane south row is therefore no longer centred on the north row. Each
lane's table and frame buffer are still in the same order from west to east,
and the largest shift against the partner across the band is 140 um, small
against that band's height of about 900 um.

Signals use met1 to met4. The grid has met1 rails, met4 straps running north
to south in the standard-cell area, and met5 straps running east to west at
the chip's pitch: VPWR and VGND alternate 54.4 um apart, each 3.2 um wide,
with the first VPWR centred 27.2 um above the die's south edge. The strap line
on the north edge belongs to the chip and is drawn by neither block. The
static drop is at most 2% per rail with each table at 5 mW and each frame
buffer at 1 mW. The chip's grid above this block takes its own share of the
drop, which the chip's budget adds to ours.

The sizes that follow from the first synthesis are derived in the floorplan
notes of the flow and copied into `Size`_.

Size
----

The plan estimated about 37,600 cells with three lanes and 49,400 with four,
against a target of about 35,000. The first synthesis of the full RTL, with
registers kept as written, gave 28,267 cells with three lanes and 36,950 with
four (5,992 and 7,833 flops). Four lanes come nearer the target (1,950 over,
against 6,733 under), so ``LANES`` is 4.

The three-lane derivative's first synthesis (release 1.5, 80 MHz, with the
lane's synthesis unit kept) gave 26,705 cells (5,992 flops) and 284,354 um2 of
standard cells. With its six macros (1,425,753 um2) the core needs 3.80 mm2
at 45%. The odd multiples of 27.2 um nearest that are 59 units (44.8%), 57
units (48.0%) and 61 units (41.9%), so its outline is 2,407.2 um by
1,604.8 um, a die area of 3.863 mm2, and the floorplan keeps 59 units for it.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit a63ba9e. At that freeze, synthesis gave
36,681 cells (7,833 flops) and 383,176 um2 of standard cells. With the eight
macros (1,901,004 um2) the core needs 5.08 mm2 at 45%. The odd multiples of
27.2 um nearest that, with the width 1.5 times the height, are 67 units
(46.3%) and 69 units (43.7%), and 67 is the nearer. The outline is therefore
2,733.6 um by 1,822.4 um, a die area of 4.982 mm2, and the floorplan keeps it
from freeze on. Later RTL changes, the anti-windup revision among them, cite
the report, review or failing test that calls for them.

The freeze was reopened once, for power. Sign-off's power report of release
1.1 put 30.0 mW of its 99.0 mW on the SRAMs' clock pins, all sixteen ports
being clocked in every cycle (17.7 mW the tables, 12.3 mW the frame buffers),
and about 1 mW on the clock pins of register banks that load a few times per
window. The clock gates of the SRAM ports and of those banks (Clocks and
modes) were added at commit 89f5cf0, and commit cbfdd26 made the frame
stream's queue entries packed registers. The RTL is frozen again at commit
cbfdd26, where synthesis gave 36,475 cells (7,833 flops) and 380,919 um2 of
standard cells. Function, interface, latency, cycles per sample and the
outline are unchanged.

Synthesis, not the RTL, changed once more after that freeze, at commit
ba76253: the lane's synthesis unit (``witney_dan_synth``) is built once for all
four lanes, with its ports as written, and the anti-windup revision's synthesis
keeps the base's times at that unit's ports. Built flat, the choice between
product forms followed the timing of the whole design, and after the patch one
lane's carrier products came out in another form than the routed base's, which
sign-off's equivalence of the revision could not decide. The netlist is still
written flat, under the same names. From the same RTL, synthesis now gives
36,157 cells (7,833 flops) and 378,049 um2 of standard cells.

The freeze was reopened for the 100 MHz grade, in the frame stream alone. The
first trial of that grade (synthesis at 10 ns, placed, routed) missed by
1.13 ns from the ``frame_ready`` pin to the clock gate enables of the
stream's queue entries, through the output register's free flag and the
bypass, and frame_ready has only about 2.8 ns inside the block at that clock.
Commit 056da61 writes every arriving word into the tail entry, which the
credits keep free, so the entry gates no longer wait for ``frame_ready``, and
builds the next state of each register that ``frame_ready`` steers for both
of its levels, so that it selects last. Function, interface, latency, cycles
per sample and the outline are unchanged, and the 80 MHz grade takes the same
RTL. Synthesis also builds at high effort from then on, in both grades.
