Interface
=========

Samarinda-ASRC receives six TDM16 streams, resamples every channel to the core's
48 kHz frame and sends six TDM16 streams that it clocks itself. This note gives
everything that can be seen at the pins and through the configuration channel,
down to the bit, so that a testbench and a reference model can be written from
it alone. The reference model in ``model/`` follows it line by line.

Pins
----

The core partition ``asrc_core`` has exactly the pins of the chip, and each chip
pad carries the signal of the same name.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 122.88 MHz (scan shift at 25 MHz)
   * - ``rst_n``
     - in
     - reset, active low, asynchronous assertion
   * - ``rx0_bclk`` .. ``rx5_bclk``
     - in
     - receive bit clocks, 24.576 MHz, each from its own source
   * - ``rx0_fsync`` .. ``rx5_fsync``
     - in
     - receive frame syncs
   * - ``rx0_sdin`` .. ``rx5_sdin``
     - in
     - receive serial data
   * - ``tx0_bclk`` .. ``tx5_bclk``
     - out
     - transmit bit clocks, core clock divided by 5
   * - ``tx0_fsync`` .. ``tx5_fsync``
     - out
     - transmit frame syncs
   * - ``tx0_sdout`` .. ``tx5_sdout``
     - out
     - transmit serial data
   * - ``irq``
     - out
     - interrupt, active high
   * - ``lock``
     - out
     - high while every enabled receive port is locked
   * - ``test_mode``
     - in
     - 0 in functional operation
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs, held at 0 while ``test_mode`` is 0

While ``rst_n`` is low every output is low. ``test_mode`` and ``scan_en`` must
be held low in functional operation. ``test_mode`` may change only while
``rst_n`` is low, because the reset synchronizers' bypass can pass a short
reset pulse as it switches. With
``test_mode`` high the receive ports run on ``clk``, the soft resets are held
off and ``rst_n`` reaches every register directly.

With ``test_mode`` high and ``scan_en`` low, the receive ports sample FSYNC and
SDIN on the rising edge of ``clk`` and the configuration channel works as in
functional operation, except that a packet's data words and check word may
arrive only after the tick at which the packet before it takes effect. Port 0's
frames are then 512 cycles long, so the host sends idle words between packets. Every clock gate is open, so the trackers stay at their
reset values, and ``lock`` and the audio slots are not specified. The core's
cycle count starts three cycles earlier, because ``rst_n`` bypasses its
synchronizer and the register after it.

``irq`` and ``lock`` are levels for a host that reads them through its own
synchronizers. A change is valid at the pin, into 10 pF, no later than two
periods of ``clk`` (16.276 ns) after the rising edge of ``clk`` at its pin that
launches it, and never before that edge. A bench that samples them must allow
those two periods.

TDM16 format
------------

Both directions use the same frame. A frame has 16 slots of 32 bits, 512 bit
clocks, sent most significant bit first, slot 0 first. Data and frame sync
change after the falling edge of BCLK and are sampled on the rising edge.
FSYNC is high for exactly the bit clock that carries bit 31 of slot 0. A
receive port takes a rising edge of BCLK at which FSYNC is sampled high, after
one at which it was sampled low, as the start of a frame, so a longer FSYNC
pulse is also accepted. FSYNC counts as sampled low before the first rising edge
after the port leaves reset, so a frame can start on that edge.

An audio sample is the upper 24 bits of its slot (two's complement), and the
lower 8 bits are ignored on receive and sent as zero. Input channel ``c`` is
slot ``s`` of receive port ``P`` with ``c = 16 * P + s``. Output slot ``o`` is
slot ``s`` of transmit port ``Q`` with ``o = 16 * Q + s``. Slot 15 of port 0
carries the configuration channel in both directions, so 95 channels carry
audio.

A receive port hands over slots 0 to 15 of each frame. Bits that arrive after
slot 15 and before the next frame start are ignored, and so is everything
before the first frame start after a reset.

Core time base
--------------

All core timing counts clock cycles of ``clk`` from the release of reset.
``rst_n`` passes a two-stage synchronizer and one more register. The cycle that
begins at the m-th rising edge of ``clk`` after ``rst_n`` rises has the cycle
number ``g = m - 3``. Cycle numbers are kept modulo 2^16 where they are stored.

The core frame is 2,560 cycles. Core frame ``k`` holds the cycles
``2560 * k`` to ``2560 * k + 2559``, and ``cyc = g mod 2560`` is the position in
the frame. Three positions matter:

.. list-table::
   :header-rows: 1

   * - name
     - ``cyc``
     - event
   * - tick
     - 896
     - the trackers update, and the read phases and mutes for the frame's window are taken
   * - window start
     - 960
     - the lanes start on the first group of channels
   * - transmit frame start
     - 0
     - ``tx*_bclk`` rises with ``tx*_fsync`` high for bit 31 of slot 0

Initialization
--------------

For the first 512 cycles after reset (``g`` = 0 to 511) the chip writes zeros
into the six history banks and the transmit buffer and the default kernel into
the coefficient table. Every receive event (frame start or slot word) presented
to the core before ``g = 512`` is dropped. The default kernel is a linear
interpolator on taps 0 and 1:

.. code-block:: text

   coef[p][0] = 256 * p
   coef[p][1] = 16384 - 256 * p
   coef[p][t] = 0                 for t = 2 .. 31

Receive events and time stamps
------------------------------

Each receive port passes two kinds of event into the core: a frame start, and a
slot word (32 bits with its slot number). Both cross from BCLK to ``clk`` and
are presented to the core in one cycle each.

A frame start is presented in cycle ``ts = g(e) + 1``, where ``e`` is the first
rising edge of ``clk`` after the rising edge of BCLK that sampled the frame
start, and ``g(e)`` is the number of the cycle that begins at ``e``. ``ts`` is
the frame start's time stamp. The bench keeps the BCLK edges off the ``clk``
edges, so ``e`` is always defined.

Slot words of a frame are presented in order, each some cycles after the BCLK
edge that sampled its bit 0. Their exact cycle is not specified. Slot 15's word
is presented before the next frame start is.

Per port ``P`` the core keeps a frame count ``n[P]`` (modulo 64), set to 0 by
reset. Every frame start presented at ``g >= 512`` increments it. A slot word
presented at ``g >= 512``, after the port's first counted frame start, is the
sample of index ``n[P]`` of its channel. Slot words presented before that are
dropped.

History banks
-------------

Channel ``c = 16 * P + s`` is kept in bank ``b = (P + s) mod 6`` at index
``i`` from the table below. Sample ``j`` of the channel (``j = n mod 64``) is in
word ``i * 32 + j / 2`` (integer division), in bits 23:0 when ``j`` is even and
in bits 55:32 when ``j`` is odd. Bits 31:24 and 63:56 are written as zero.

.. list-table:: bank and index of each channel, written ``b.i``
   :header-rows: 1

   * - port
     - slot 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 0
     - 0.0
     - 1.0
     - 2.0
     - 3.0
     - 4.0
     - 5.0
     - 0.1
     - 1.1
     - 2.1
     - 3.1
     - 4.1
     - 5.1
     - 0.2
     - 1.2
     - 2.2
     - 3.2
   * - 1
     - 1.3
     - 2.3
     - 3.3
     - 4.2
     - 5.2
     - 0.3
     - 1.4
     - 2.4
     - 3.4
     - 4.3
     - 5.3
     - 0.4
     - 1.5
     - 2.5
     - 3.5
     - 4.4
   * - 2
     - 2.6
     - 3.6
     - 4.5
     - 5.4
     - 0.5
     - 1.6
     - 2.7
     - 3.7
     - 4.6
     - 5.5
     - 0.6
     - 1.7
     - 2.8
     - 3.8
     - 4.7
     - 5.6
   * - 3
     - 3.9
     - 4.8
     - 5.7
     - 0.7
     - 1.8
     - 2.9
     - 3.10
     - 4.9
     - 5.8
     - 0.8
     - 1.9
     - 2.10
     - 3.11
     - 4.10
     - 5.9
     - 0.9
   * - 4
     - 4.11
     - 5.10
     - 0.10
     - 1.10
     - 2.11
     - 3.12
     - 4.12
     - 5.11
     - 0.11
     - 1.11
     - 2.12
     - 3.13
     - 4.13
     - 5.12
     - 0.12
     - 1.12
   * - 5
     - 5.13
     - 0.13
     - 1.13
     - 2.13
     - 3.14
     - 4.14
     - 5.14
     - 0.14
     - 1.14
     - 2.14
     - 3.15
     - 4.15
     - 5.15
     - 0.15
     - 1.15
     - 2.15

The index is the channel's rank among the channels of its bank, ordered by port
and then slot.

Ratio tracker
-------------

One tracker per receive port follows the port's rate and keeps its read phase
``R`` a fixed distance behind the write position. Quantities are integers in
units of 2^-28 of an input frame unless stated.

.. list-table:: tracker state per port
   :header-rows: 1

   * - name
     - width
     - meaning
     - reset value
   * - ``ref``
     - 1
     - a frame start has been seen since the last reset or loss
     - 0
   * - ``ts_last``
     - 16
     - time stamp of the latest frame start
     - 0
   * - ``period``
     - 20
     - filtered frame period in 1/256 cycle
     - 655360
   * - ``seeded``
     - 1
     - the read phase has been set
     - 0
   * - ``R``
     - 34
     - read phase, 6 integer bits (sample index modulo 64), 28 fraction bits
     - 0
   * - ``S``
     - 30
     - step per core frame, 2 integer and 28 fraction bits
     - 2^28
   * - ``I``
     - 24
     - integral term, signed
     - 0
   * - ``good``
     - 3
     - consecutive ticks with a small phase error, up to 4
     - 0
   * - ``locked``
     - 1
     - the port is locked
     - 0
   * - ``depth``
     - 7
     - signed count of valid samples at and below the read phase, up to 32
     - 0

Constants: the set point ``D = 1.125 * 2^28 = 301989888``, and
``F(x) = 104858 * x``, which turns cycles into frame fractions
(2^28 / 2560, rounded).

Configuration registers give the shifts ``kp``, ``ki``, ``kf``, ``lock_shift``
and ``unlock_shift`` (see Registers). ``x >>> k`` is an arithmetic shift right
(floor division by 2^k) of a signed value.

**At a frame start** with time stamp ``ts`` (``g >= 512``, port not in reset):

.. code-block:: text

   if ref:
       p = (ts - ts_last) mod 2^16
       if 2557 <= p <= 2563:
           period = period + (((p << 8) - period) >>> kf)
   ref = 1
   ts_last = ts

A period is measured only between two frame starts that both came after the
last reset or loss of the source. A measured period outside 2,560 +/- 3 cycles
is discarded, and the time stamp is still taken.

**At each tick** (cycle ``T`` with ``T mod 2560 = 896``), every port is updated
from its state at the start of cycle ``T``, so a frame start with ``ts = T`` is
counted after the tick. For each port:

.. code-block:: text

   if ref and ((T - ts_last) mod 2^16) >= 2600:       # source lost
       ref = 0; seeded = 0; locked = 0; good = 0
   elif ref and not seeded:                            # seed
       W = (n << 28) + F((T - ts_last) mod 2^16)
       R = (W - D) mod 2^34
       S = 2^28; I = 0; period = 655360
       seeded = 1; locked = 0; good = 0
       depth = signed_diff(R >> 28, n) + 1
       e = 0
   elif seeded:                                        # track
       W = (n << 28) + F((T - ts_last) mod 2^16)
       R_old = R
       e = signed34(W - D - (R + S))
       I = sat24(I + (e >>> ki))
       R = (R + S + (e >>> kp) + I) mod 2^34
       if signed_diff(R >> 28, n) >= 0:            # sample n is still arriving
           R = ((n << 28) - 1) mod 2^34
       depth = min(32, depth + signed_diff(R >> 28, R_old >> 28))
       S = ceil(2560 * 2^36 / period)                  # for the next tick
       if |e| >= 2^(28 - unlock_shift):
           seeded = 0; locked = 0; good = 0            # seed again at the next tick
       elif |e| < 2^(28 - lock_shift):
           good = min(4, good + 1)
           if good == 4: locked = 1
       else:
           good = 0

The error compares the write position with the phase that the step alone would
give at this tick (``R + S``), so a port whose step is exact sees ``e = 0``.
The integral term can hold ``R`` ahead of ``W - D``, so the newest tap is held
at sample ``n - 1`` when ``R`` would reach sample ``n``. A seed gives
``R = W - D``, which is always behind. A source may restart at any phase, and
every value of ``GAIN`` and ``LOCK_LEVEL`` is legal.
``signed34`` takes the value modulo 2^34 into [-2^33, 2^33). ``signed_diff(a,
b)`` is ``(a - b) mod 64`` taken into [-32, 32). ``sat24`` clamps to
[-2^23, 2^23 - 1]. For a shift above 28 a limit ``2^(28 - shift)`` lies below
one unit, so only ``e = 0`` is below it. ``kp``, ``ki``, ``lock_shift`` and
``unlock_shift`` hold their reset values until the first tick update, and a
soft reset leaves them alone. ``period`` in the line that computes ``S`` is the
value at the start of cycle ``T``. The rounding of the step follows "Design and
Implementation of a Real-Time Video and Graphics Scaler", section 4.3: with 28
fraction bits the error of one step is below 2^-28, so it stays below one
phase step (2^-18 of a sample) for 1,024 frames, and because the step is above
one half it is rounded up.

A port whose ``ref`` is 0 keeps its read phase and is muted. The tracker of a
port in soft reset is held at its reset values, and ``n`` and ``period`` are
kept.

**Mute and depth.** In the window of frame ``k`` a port is muted when it is not
locked after the tick of frame ``k``, or when a soft reset of the port takes
effect at that tick. Tap ``t`` of a channel of the port reads
zero in place of its sample when ``t >= depth``. Only the samples received
since the port was last seeded are therefore filtered.

**Lock pin.** ``lock`` is high while every enabled port is locked. It changes
only at the start of the cycle with ``cyc = 929``, once every tracker has finished
its tick update. A soft reset clears the port's ``locked`` after that tick's
update, so ``lock`` follows at ``cyc = 929`` of the next frame, and the
lock-change flag is not set for it.

Filter
------

In the window of core frame ``k`` the lanes compute one output ``y[c]`` for
every input channel ``c`` (all 96, including the configuration channel). With
``R`` the read phase of the channel's port after the tick of frame ``k``:

.. code-block:: text

   i     = R >> 28                        # newest sample index, modulo 64
   p     = (R >> 22) & 63                 # phase
   alpha = (R >> 10) & 4095               # interpolation weight
   for t in 0 .. 31:
       x[t]  = history[c][(i - t) mod 64]  if t < depth else 0
       c0    = coef[p][t]
       c1    = coef[p + 1][t]  if p < 63
             = coef[0][t + 1]  if p == 63 and t < 31
             = 0               if p == 63 and t == 31
       h[t]  = 4 * c0 + ((alpha * (c1 - c0)) >>> 10)      # 18-bit signed
   acc  = sum over t of x[t] * h[t]
   y[c] = clamp((acc + 2^15) >>> 16, -2^23, 2^23 - 1)
   y[c] = 0 if the channel's port is muted

Coefficients are 16-bit two's complement with 1.0 = 16384. The default kernel
therefore gives ``y = f * x[i] + (1 - f) * x[i - 1]`` with ``f`` the fraction of
``R``, which is the input interpolated at ``R - 1``.

Results of the window of frame ``k`` are sent in transmit frame ``k + 1``.

Transmit
--------

All six transmit ports share one frame. ``tx*_bclk`` is high in the cycles with
``cyc mod 5`` of 0 and 1 and low in the other three, so it rises at the start of
each bit period ``b = cyc / 5``. ``tx*_sdout`` and ``tx*_fsync`` change at the
falling edge of ``clk`` in the cycle with ``cyc mod 5 = 2`` and carry the bit
of the next bit period, so at the pins they change 4 to 5 ns after BCLK falls.
``tx*_fsync`` is high for bit period 0 of each frame. The first BCLK pulse after
reset is in cycles 0 and 1 outside test mode, and ``tx*_fsync`` stays low in
transmit frame 0.

Output slot ``o = 16 * Q + s`` of transmit frame ``k + 1`` carries

.. code-block:: text

   {y[route[o]], 8'h00}   if route[o] < 96
   32'h00000000           if route[o] >= 96
   the configuration response word, for o = 15

where ``y`` is from the window of frame ``k`` and ``route`` is the routing table
when the slot is fetched. Slot ``s`` of port ``Q`` is fetched in cycle
``160 * s - 24 + Q``, and slot 0 in cycle ``2536 + Q`` of the frame before. The routing table holds 96 entries of 7 bits, and
``route[o] = o`` after reset. Before the first window after reset, every slot
carries zero.

Configuration channel
---------------------

Slot 15 of receive port 0 carries one 32-bit word per input frame from the host.
Slot 15 of transmit port 0 answers with one word per output frame. A packet has
a header word, its data words and a check word:

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - marker, ``0xA5`` from the host, ``0x5A`` in answers
   * - 23:20
     - opcode
   * - 19:16
     - zero
   * - 15:0
     - argument

The check word is the CRC-32 of the header and data words, polynomial
0x04C11DB7, initial value 0xFFFFFFFF, most significant bit first, no reflection
and no final inversion. A word that the host sends between packets must not
hold the marker in bits 31:24; zero is the idle word.

.. list-table:: commands
   :header-rows: 1

   * - opcode
     - command
     - argument
     - data words
     - answer
   * - 0x1
     - write route
     - output slot (0 to 95)
     - 1: bits 6:0 input channel
     - none
   * - 0x2
     - write coefficients
     - word address (0 to 511)
     - 2: bits 63:32, then bits 31:0
     - none
   * - 0x3
     - write register
     - register address
     - 1: value
     - none
   * - 0x4
     - read register
     - register address
     - 0
     - header, value, check
   * - 0x5
     - read route
     - output slot
     - 0
     - header, entry, check
   * - 0x6
     - read coefficients
     - word address
     - 0
     - header, bits 63:32, bits 31:0, check

Coefficient word ``a = p * 8 + w`` holds taps ``4w`` to ``4w + 3`` of phase
``p``, tap ``4w + j`` in bits ``16j + 15`` to ``16j``.

**Parsing.** In idle, a word whose bits 31:24 are not ``0xA5`` is ignored. A
marker starts a packet, and its opcode gives the number of data words (0 for an
unknown opcode). The word after the data is the check word. When it matches, the
packet is accepted. When it does not, the packet is dropped, the CRC error flag
is set and the parser returns to idle, so the next word is again looked at as a
possible header. A packet in progress is also dropped, with the lost-word flag,
when port 0 is reset or loses its source, or at the third tick without a new
word. A tick in whose cycle a word is presented does not count. Two ticks
would be shorter than the longest gap between two words of a port 0 at
-500 ppm. Data words may hold any value, the marker too.

**When a command takes effect.** A packet is accepted within 64 cycles after
the time stamp of the port 0 frame start that follows its check word. Writes
take effect at the first tick after acceptance: a route, register or
coefficient written then is used from that tick's window or fetch on. If that
tick falls within the 64 cycles, the command may take effect at either tick; the
bench keeps port 0's frame starts away from the ticks. A read takes its value at
the same tick (tracker values after that tick's update), and its answer starts
in slot 15 of the transmit frame in which that tick falls (slot 15 is sent in
cycles 2400 to 2559 of the frame), one word per frame. Slot 15 carries zero
while no answer is being sent. An answer's header repeats the opcode and
argument of the read. A read that arrives while an answer is still being sent is
dropped with the command error flag. An answer has been sent once its last word
is taken for slot 15, in cycle 2,380 of its last frame. An unknown opcode with a good
check word also sets the command error flag.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
   * - 0x00
     - ``GAIN``
     - 3:0 ``kp``, 7:4 ``ki``, 11:8 ``kf``
     - 0x494
     - read, write
   * - 0x01
     - ``LOCK_LEVEL``
     - 4:0 ``lock_shift``, 12:8 ``unlock_shift``
     - 0x0206
     - read, write
   * - 0x02
     - ``PORT_ENABLE``
     - 5:0, one bit per receive port, for the lock pin
     - 0x3F
     - read, write
   * - 0x03
     - ``IRQ_MASK``
     - 3:0, one bit per flag of ``IRQ_STATUS``
     - 0xF
     - read, write
   * - 0x04
     - ``IRQ_STATUS``
     - 0 lock change, 1 CRC error, 2 lost word, 3 command error
     - 0
     - read, write 1 to clear
   * - 0x05
     - ``SOFT_RESET``
     - 5:0, one bit per receive port
     - 0
     - write (reads zero)
   * - 0x06
     - ``LOCK_STATUS``
     - 5:0 ``locked`` per port
     - 0
     - read
   * - 0x07
     - ``COMPUTE_CYCLES``
     - 15:0 cycles from the first tap to the last tap of the last window
     - 0
     - read
   * - 0x10 + P
     - ``PERIOD_P``
     - 19:0 ``period`` of port P
     - 655360
     - read
   * - 0x18 + P
     - ``STEP_P``
     - 29:0 ``S`` of port P
     - 2^28
     - read
   * - 0x20 + P
     - ``PHASE_ERROR_P``
     - 31:0 ``e >>> 2`` of port P at the last tick, kept at a source loss, 0
       after a soft reset
     - 0
     - read

Bits and addresses that the table does not name read as zero, and writes to
them and to read-only registers are ignored. ``irq`` is high while
``IRQ_STATUS & IRQ_MASK`` is not zero. The lock-change flag is set at a tick at
which any port's ``locked`` changes. A flag set at the tick of a write that
clears it stays set. A write of ``kf`` takes effect at its
tick like any other write. ``kp``, ``ki``, ``lock_shift`` and ``unlock_shift``
are copied into the trackers at the end of each tick update, so a write of
``GAIN`` or ``LOCK_LEVEL`` changes them from the next tick's update on.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves
   * - ``rst_n`` low
     - everything; initialization runs after release
     - nothing
   * - ``SOFT_RESET`` bit P
     - receive port P's BCLK domain, its core-side events and its tracker
     - all other ports, the banks, coefficients, routes and registers
   * - source loss of port P (no frame start for 2,600 cycles at a tick)
     - port P's ``ref``, ``seeded`` and ``locked``
     - everything else

A soft reset is a pulse of 16 core cycles that starts in the cycle after the
write takes effect. While it lasts, port P's BCLK domain is held in reset (it
leaves reset two BCLK rising edges after the pulse ends), its frame starts and
slot words are dropped, and its tracker is held at its reset values. Its
channels output zero until the port locks again. For port 0 a packet in
progress is dropped with the lost-word flag, and the parser looks for a new
header. In ``test_mode`` soft resets have no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a history bank
     - lane reads and writes from up to six ports
     - reads have the cycle; each port's sample waits in its own register, and
       writes to one bank go in port order. Samples are always written before
       any window reads them, so the order is not visible.
   * - the coefficient table
     - window reads, initialization, written coefficients, coefficient reads
     - writes and configuration reads happen between the tick and the window
       start, and are never visible to a window that started before their tick
   * - the transmit buffer
     - result writes and transmit fetches
     - fetches have fixed cycles; result writes wait. Results of frame ``k``
       and fetches in frame ``k + 1`` use different halves.
   * - the routing table
     - a route write and a fetch of the same slot
     - the write takes effect at its tick; fetches before it use the old entry,
       so a route written at a tick is used from slot 6 of that transmit frame
   * - a tracker
     - a frame start and a tick in the same cycle
     - the tick sees the state before the frame start
   * - the parser
     - a header and a soft reset of port 0
     - the packet is dropped; the next marker starts a new one
