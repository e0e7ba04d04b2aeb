Specification
=============

Samarinda-ASRC is a six-port TDM16 audio router and asynchronous sample-rate
converter, sold as a DSP companion chip for automotive amplifier boards and
built as a full IHP SG13G2 die. Each of the six receive ports runs on the bit
clock of its source, up to ±500 ppm away from the core. The chip converts all
96 input channels to the 48 kHz frame of its 122.88 MHz core clock and sends
them on six transmit ports that it clocks itself. A routing table places any
input channel in any output slot. Slot 15 of port 0 carries configuration
packets in both directions, which leaves 95 audio channels.

The chip replaces a four-port part on the same boards and keeps its pinout, so
the receive ports are on the west pad row and the transmit ports on the east.
At 122.88 MHz a 48 kHz frame is 2,560 core cycles and a 32-bit slot is 160.

The bit-exact behaviour at the pins is fixed in the interface note, and the RTL
units with the signals between them in the units note. This specification
gives the architecture and derives its sizes and margins.

Levels
------

We build the die in two levels. Each level has a sign-off configuration,
which includes the specification's limits for that level.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - configuration
     - limits
   * - ``asrc_chip``
     - 66 pads with corners, fillers and bond pads, seal ring, fill, one
       ``asrc_core``
     - ``signoff/asrc_chip.toml``
     - ``signoff/asrc_chip.limits.toml``
   * - ``asrc_core``
     - all RTL units, the eight SRAMs, scan chains and clock gates
     - ``signoff/asrc_core.toml``
     - ``signoff/asrc_core.limits.toml``

The chip level has no standard-cell logic. The pins of ``asrc_core`` have the
names of the chip's pads. ``asrc_core`` is hardened first and placed in the
chip as a block. It has no separate testbench and is tested where it stands,
through the chip's testbench ``asrc_chip_tb``.

Data flow
---------

.. code-block:: text

   rx pads (west)
     rx_port x6 -> rx_crossing x6 -> bank_writer -> banks 0..5
                        |                              |
                  ratio_tracker -> read_scheduler -> read_crossbar
                                                       |
                  coef table -> coef_interp xL ---> mac_lane xL
                                                       |
                                                 result_writer
                                                       |
                  route_table -> tx_port x6 <- transmit buffer
                                   tx pads (east)

- Each ``rx_port`` shifts SDIN in on the rising edge of its BCLK, counts slots
  from FSYNC and holds each slot word and its slot number in its registers,
  where the core reads them once a toggle handshake through ``rx_crossing``
  marks them. Frame starts cross the same way and are time-stamped in core
  cycles. Port 0 holds the whole 32-bit word, because its slot 15 carries
  configuration packets. Ports 1 to 5 hold only bits 31:8.
- ``bank_writer`` keeps the upper 24 bits of each slot as the sample and writes
  it into the history bank of its channel. A write carries the sample, the
  address and a two-bit mask of the word's halves, and ``bank_sram`` places the
  sample in both halves of the 64-bit word. Channel (port P, slot S) is kept in
  bank (P + S) mod 6, so aligned ports write their slot S into six different
  banks. Ports that are skewed against each other can still meet on one bank.
  ``bank_writer`` then holds one sample per port and serves the bank in port
  order, in cycles that the lanes leave free.
- ``ratio_tracker`` keeps the read phase of each port a fixed distance behind
  its write position.
- Once per core frame the lanes compute one filter output for each input
  channel at the read phase of its port, with coefficients interpolated between
  64 stored phases.
- ``result_writer`` stores the 96 results in one half of the transmit buffer.
  The six ``tx_port`` units send the half written in the previous frame, each
  output slot from the input channel that ``route_table`` gives for it.
- ``config_unit`` takes the whole word of slot 15 of receive port 0, parses
  packets and answers on slot 15 of transmit port 0. It drives ``irq`` and
  ``lock``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - work
   * - ``rx_port`` x6
     - ``rxP_bclk``
     - shift register, bit and slot count, frame start
   * - ``rx_crossing`` x6
     - ``clk``
     - handshakes, time stamps, frame count
   * - ``bank_writer``
     - ``clk``
     - one sample register per port, bank write requests
   * - ``ratio_tracker``
     - ``clk``
     - six trackers sharing one serial ``step_divider``
   * - ``config_unit``
     - ``clk``
     - packets, registers, ``irq``, ``lock``
   * - ``engine``
     - ``clk``
     - frame timer, initialization, read pipeline, lanes, transmit buffer,
       routes
   * - ``tx_port`` x6
     - ``clk``, both edges
     - BCLK, FSYNC and SDOUT pad registers

Core frame
----------

All core timing follows one frame of 2,560 cycles, counted from the release of
reset.

.. list-table::
   :header-rows: 1

   * - ``cyc``
     - event
   * - 0
     - a transmit frame starts on all six ports
   * - 896
     - tick, the trackers update
   * - 928
     - tracker update done
   * - 960
     - window start, first tap of the first group
   * - 2,495
     - last tap at L = 2
   * - about 2,510
     - last result of the window in the transmit buffer at L = 2

The lanes work in groups of L consecutive channels that run in lock step. A lane
takes one tap per cycle, so a group takes 32 cycles and the 96 channels take
96 x 32 / L cycles, 1,536 at L = 2 and 1,024 at L = 3. The read scheduler issues
the requests of a group ahead of its first tap, so the lanes do not wait. The
window ends close to the end of the frame, and its results are sent in the next
transmit frame.

- Consecutive channels always lie in different banks under the swizzle, so
  no two lanes of a group read the same bank.
- A 32-sample window covers 16 or 17 words, because a word holds two samples.
  A lane reads at most 17 words per group, and a bank sees at most 272 reads
  and 16 writes in a frame.
- A word of the coefficient table holds four taps of one phase. A group needs 8
  words of phase p and 8 of phase p + 1, 16 reads in its 32 cycles.
- At L = 2 both channels of a group belong to one port, because a port has an
  even number of channels, so they share one phase. At L = 3 four groups span
  two ports (channels 15 to 17, 30 to 32, 63 to 65 and 78 to 80). Each lane
  then uses the phase of its channel's port, and those groups read the table
  in each cycle in a fixed rotation with a two-word buffer per phase.

Each ``coef_interp`` forms c = c0 + α (c1 − c0) from tap t of phase p and of the
next phase. For p = 63 the next phase is phase 0 one tap later, and zero for tap
31. Each ``mac_lane`` multiplies the 24-bit sample by the 18-bit coefficient in
a two-stage multiplier, accumulates 32 products and rounds and saturates the
sum to 24 bits.

Lane count
~~~~~~~~~~

We use two lanes (``LANES = 2``, a parameter of ``engine`` set in
``asrc_core``). Elaboration stops with an error for any other value, because
the coefficient reader lacks the per-lane rotation that three lanes need. A third lane would shorten the window to 1,024 cycles at the
cost of a multiplier, an interpolator, a crossbar output and the coefficient
rotation above. The first synthesis already came out above the 30,000 cells
that the requirements name (57,066 cells in run place-1, 47,897 after the
tracker became serial in place-4), and a third lane only adds cells, so two
lanes stay. The same plain Yosys script gives 31,159 standard cells at two lanes
and 36,931 at three (run record lanes). The RTL does not implement the mixed-port
rotation that three lanes need, so the three-lane count stands only for the
added hardware.

Ratio tracker
-------------

One tracker per port follows the frame rate of its source and holds the read
phase R a set point of 1.125 input frames behind the write position W. W is the
port's frame count plus the fraction of the current frame, taken from the time
stamp of its last frame start. R is counted in input frames with 6 integer bits
(the sample index modulo 64) and 28 fraction bits. The filter uses the upper 18
fraction bits, a 6-bit phase and a 12-bit interpolation weight.

- At each frame start the tracker measures the period from the previous one.
  Periods outside 2,560 ± 3 cycles are discarded, and the others are smoothed
  by a first-order filter into a period in 1/256 cycle. The ±500 ppm offset
  moves the period by up to 1.28 cycles and the time stamps add less than one,
  which fits inside the accepted range.
- At the tick R advances by the step S, the number of input frames per core
  frame, and a proportional and an integral term on the phase error pull it
  back to its set point. The shared serial divider forms the step from the
  filtered period for the next tick.
- The first frame start after reset, a loss or a large phase error seeds the
  tracker at the next tick with S = 1.0 and R = W − 1.125. A port counts as
  locked after four ticks in a row with a small phase error. Gains and
  thresholds are configuration registers.
- A port whose last frame start is 2,600 cycles or more old at a tick loses its
  source. It is muted and its R stays where it is until the next frame start
  seeds it again.
- Taps older than the last seed read zero (the depth rule), so a port that was
  seeded again does not mix old audio into its outputs.

Step width and rounding
~~~~~~~~~~~~~~~~~~~~~~~

The width of S and its rounding follow "Design and Implementation of a Real-Time
Video and Graphics Scaler", section 4.3. There a scale factor kept with K
fraction bits is added once per step, so its rounding error, below 2^-K, grows
with the number M of additions. K is chosen so that M such errors stay below one
unit of the position that is used. The factor is rounded up when it is above one
half, which keeps the count of consumed inputs right at the end of the
interval, and this holds while (M − 1) x 2^-K is below one half.

In the tracker the step is added once per core frame, and the unit that matters
is the resolution of the filter's phase and weight, 2^-18 of a sample. We hold
the rounding error below that unit over 1,024 frames, which is far longer than
the loop needs to correct a drift (at its reset gain the proportional term alone
removes 1/16 of the phase error per frame). Each rounding error is below 2^-K,
so 1,024 of them stay below 2^-18 when K = 28. The step is close to 1.0, far
above one half, and (M − 1) x 2^-K is far below one half, so we round the step
up, S = ⌈2,560 x 2^36 / period⌉. The accumulated phase can then run ahead of
the exact one by less than 2^-18 sample in 1,024 frames, but not behind it.

Read margin
~~~~~~~~~~~

The newest tap must not be a sample that is still arriving. Sample n − 1 of a
port is complete when its frame start n arrives, and a tracked port has
T − ts_last < 2,600 cycles at each tick. So W < n + 2,600 / 2,560 = n + 1.016,
and a seed gives R = W − 1.125 < n − 0.109, with about 0.11 frame (280 cycles)
to spare.

Tracking does not keep R at W − D. The loop and the integral term can hold R
ahead of it by up to the unlock threshold plus the saturated integral term
(1/32 frame), so about a quarter frame at the reset ``LOCK_LEVEL`` and over a
whole frame with ``unlock_shift`` 0, for instance after a
source restarts at another phase while ``ki`` is 0. We therefore bound R at
every tick update: when its integer part would reach n, R is set to
(n << 28) − 1, the last phase of sample n − 1. The newest tap is then sample
n − 1 or older at every tick, for every register value and source phase. The
bound acts only on such a transient, and the loop pulls R back behind it. R
changes only at ticks, so the rule holds in every window.

Fixed latency
-------------

A bank read takes five stages from the request register to the sample at the
lane, and the count is the same for all six banks.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
     - placed
   * - 0
     - request (bank, address)
     - ``read_scheduler``
     - core centre
   * - 1
     - bank address, enable, sample and half mask
     - ``bank_port``
     - beside the bank's pin edge
   * - 2
     - SRAM clock
     - ``bank_sram``
     - the bank
   * - 3
     - DOUT capture
     - ``bank_port``
     - under the bank's DOUT pins
   * - 4
     - crossbar output
     - ``read_crossbar``
     - core centre
   * - 5
     - lane sample
     - ``mac_lane``
     - core centre

Edge 2 to 3 is the critical path, because the macro carries a 512-word access
in one 8.1 ns period.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock period
     - 8.138
   * - less setup uncertainty (0.25 ns)
     - 7.89
   * - DOUT after the SRAM clock, slow corner, by load and slew
     - 6.42 to 6.73
   * - worst DOUT with 5% derate
     - 7.07
   * - left for capture setup, DOUT wire and clock skew
     - 0.82

The setup time of the capture flip-flop is 0.2 to 0.35 ns at these slews, which
leaves about 0.5 to 0.6 ns for wire and skew. We therefore place the capture
registers under the DOUT pins (DOUT may carry at most 64 fF) and require the
SRAM's clock to arrive no later than the clock of its capture registers. An
early SRAM clock costs little on the request side. Address and data setup at the
SRAM are negative, and the enables need up to about 1 ns at slow input slews.

The path from edge 3 to edge 4 carries the longest wire. Where the crossbar's
registers settle decides which bank is farthest: in route-3 it was bank 4, whose
capture registers lie 1,481 um from them by Manhattan distance, inside one cycle
of flight, and the nearest was bank 3 at 527 um.
The read slack of each bank is given in the floorplan note.

Latency between frame boundaries
--------------------------------

Latency is counted between frame boundaries, as is usual for TDM, from the FSYNC
that opens an input frame to the FSYNC that opens the output frame carrying its
result. It follows from the tick, the set point and the one-frame hand-off to
the transmit ports.

- At the tick of core frame k (cycle T, ``cyc`` 896) R stands 1.125 input
  frames behind W, so the filter works at the input position that was current
  at T − 2,880 cycles.
- The window runs from 960 to about 2,510, and its results are sent in transmit
  frame k + 1, which opens at T + 1,664 cycles.
- The output frame therefore carries the input position from 2,880 + 1,664 =
  4,544 cycles earlier, which is 1.775 frames, plus the delay of the kernel.

The figure holds for any port phase and for either lane count, because R is
taken at the tick. The ±500 ppm offset changes the 1.125 input frames by under
1.5 cycles, and the time stamp adds one or two.

.. list-table::
   :header-rows: 1

   * - measure
     - derived
     - requirement
   * - FSYNC to FSYNC
     - 1.775 frames plus the kernel delay, 17.775 frames for a 16-sample kernel
     - 2 frames plus 16 samples, 18 frames
   * - end of input slot s to start of output slot s'
     - 1.775 + (s' − s − 1) / 16 frames plus the kernel delay, from 0.775 to
       2.65 frames
     - none

The FSYNC-to-FSYNC figure meets the requirement with 0.225 frame (576 cycles)
to spare. Counted from slot to slot, the worst pair (input slot 0 to output slot
15) exceeds two frames, because each frame is serialized in full at both ends.
These are delays of the resampled signal. The interpolation spreads a single
input sample over neighbouring outputs, so we give no figure for the first
output in which a sample appears.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - mode
   * - ``clk``
     - pad ``clk``
     - 8.138 ns (122.88 MHz)
     - func
   * - ``clk``
     - pad ``clk``
     - 40 ns (25 MHz)
     - shift
   * - ``rx0_bclk`` .. ``rx5_bclk``
     - pads, asynchronous to ``clk`` and to each other
     - 40.669 ns (24.576 MHz + 500 ppm)
     - func
   * - ``tx0_bclk`` .. ``tx5_bclk``
     - generated at each output, ``clk`` / 5, 2 cycles high and 3 low
     - 40.690 ns
     - func

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - receive domains
   * - func
     - 0
     - 0
     - ``rxP_bclk``
   * - shift
     - 1
     - free
     - ``clk`` through ``clock_mux``

- Crossings from a receive domain to ``clk`` go through two-flop
  synchronizers behind the ``sync_cell`` wrapper. Slot words and frame starts
  cross as toggle handshakes whose data is held until acknowledged. Each
  crossing is bounded by ``set_max_delay``, and no blanket false path is used.
- Receive SDIN and FSYNC change after BCLK falls, are valid within 12 ns and are
  held for 2 ns. They are sampled on the rising edge, which leaves 8.3 ns of
  setup at the pins for a source BCLK with a 50% duty cycle.
- Transmit SDOUT and FSYNC leave from registers on the falling edge of ``clk``,
  half a core cycle after the register that drives BCLK low. At the pins they
  change 4 to 5 ns after BCLK falls, inside the 0 to 8 ns window. They are
  timed against the forwarded BCLK's falling edge with
  ``set_multicycle_path -setup 0 -start`` and ``-hold -1 -start``, because the
  default end-based form pairs the wrong edges of a ``clk`` / 5 clock.
- In shift mode ``scan_en`` is left free, so sign-off times both the shift and
  the capture paths at 25 MHz. All registers run on ``clk`` in that mode, and
  the mode needs no crossing exceptions.

The constraints by mode and the written reason for each exception are in the
constraints note.

Resets
------

- ``rst_n`` asserts asynchronously and is released synchronously in each
  domain, by ``reset_sync`` for the core and by a two-stage synchronizer in
  each receive BCLK domain. The synchronized reset releases the transmit BCLK
  registers, and one register later the rest of the core, so the first BCLK
  pulse is as long as every later one. The core counts cycles from the third
  ``clk`` edge after release.
- For 512 cycles after release ``init_sequencer`` writes zeros into the six
  banks and the transmit buffer and a default kernel (a two-tap linear
  interpolator on taps 0 and 1) into the coefficient table, all in parallel.
  Receive events before the end of initialization are dropped, so nothing
  depends on power-up memory contents, in silicon or in simulation.
- A soft reset of receive port P is a self-timed pulse of 16 core cycles from
  a flip-flop of its own, because it clears the port's BCLK domain
  asynchronously and a pulse from decode logic could glitch. It
  holds the port's BCLK domain, its core-side events and its tracker in reset.
  The port accepts no data while in reset, its channels output zero until it
  locks again, and the other ports, tables and registers are not touched. For
  port 0 the packet in flight is dropped and the parser looks for the next
  header.
- While the soft reset of port P is asserted, ``rx_crossing`` passes no word
  of port P to ``bank_writer``, so no word that the port presents in the pulse
  is written to a bank. Such a word would be written at the frame index of the
  history from before the reset. A word taken before the pulse began may still
  be written during it. An assertion in ``asrc_core`` holds this rule in every
  RTL run.
- In ``test_mode`` the ``reset_sync`` wrapper passes ``rst_n`` straight through
  and soft resets are held off, so a 0 shifted through a synchronizer cannot
  clear a chain.

The exact effect of each reset on the state is given in the interface note,
section Resets.

Scan and clock gating
---------------------

- All flip-flops are on four scan chains, from ``scan_in[3:0]`` to
  ``scan_out[3:0]``. The scan ports stand in the ``asrc_core`` RTL. The flow
  replaces the flip-flops by scan flip-flops and stitches the chains by
  placement, balanced by length.
- Each chain opens with its share of the falling-edge transmit registers, so
  every change of clock edge along a chain goes from falling to rising. That
  keeps half a period of setup and hold at the change, so no lockup latch is
  needed, and ``scan_out`` always leaves from a rising-edge flop.
- Each ``scan_out`` leaves through an AND gate with ``test_mode``
  (``scan_out_gate``), so in functional operation the pins stay at 0. A chain's
  last flop then drives no 10 pF pad at core rate, and a chain that ends on a
  receive register needs no crossing at the pin.
- No chain ends on the first stage of a synchronizer, which would add the
  scan-out route to the net that needs the most resolution time.
- Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
  the test enable tied to ``test_mode``. The lanes and interpolators are gated
  off outside the window. The tracker's per-port register groups and its tick
  snapshot sit behind 31 further gates, which open only when the group loads.
  In the bank writer each port's held sample and each bank's offered write
  have a gate, and each bank port has one for its stage 1 address and one for
  its write registers. These 24 gates open about once in 160 cycles, and the
  address gates also for every read, in 11% of the cycles of the ``dense``
  case.
  A further 32 gates serve the register groups of the route table, the
  configuration unit, the transmit ports, the read scheduler and the
  coefficient reader that load in under half of the cycles. The units note
  lists every gate with its registers and enable.
- The enable of each of these gates covers every load condition of its
  registers, and each register keeps its own condition, so the registers hold
  the same values as they would on ``clk``.
- Every gate is open while reset is asserted, so gated registers see clock
  edges during reset. The gates added in the bank path and for the
  low-activity groups also stay open in the cycle after reset, in which none
  of their registers loads.
  The gated clock may rise only with ``clk``, and an assertion in the wrapper
  holds this in every RTL run. A gate clocked on the wrong edge can otherwise
  go unseen, because its registers load the same value half a cycle early and
  are read long after.
- The transmit ports' falling-edge registers (``sdout``, ``fsync``) stay on
  ``clk``. A gate's latch closes at the rising edge, so behind a gate they
  would take the enable of the cycle before and send each bit one cycle late.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - words x bits
     - size (um)
   * - ``u_engine.u_bank0.u_sram`` .. ``u_bank5``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - sample history, 16 channels x 64 samples each
     - 512 x 64
     - 784.48 x 191.34
   * - ``u_engine.u_coef.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - coefficients, 64 phases x 32 taps x 16 bits
     - 512 x 64
     - 784.48 x 191.34
   * - ``u_engine.u_txbuf.u_sram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - transmit buffer, two frames of 96 results
     - 256 x 32
     - 416.64 x 118.78

Each macro sits behind its wrapper (``bank_sram``, ``coef_sram``,
``txbuf_sram``), which ties the BIST inputs off and ``A_DLY`` to 1. The pins
of each macro are on one long edge, and the strips block Metal1 to Metal4.

Sizes
-----

The requirements name about 30,000 cells, and a plain flat Yosys mapping of
this RTL gives 31,217 standard cells (``flow/plain_synth.tcl``). We plan with
the flow's own count at ``LANES = 2``: 47,462 cells after synthesis (release
1.2, run signoff-10). Synthesis is flat, so no
register that holds a constant or copies another stays at a module boundary.
The RTL no longer has such registers either (release 1.1 kept 721 of them,
run record lanes). The gap to the plain mapping is the flow's own:

- ABC's area script ends with ``buffer -c``, and the flow adds pass-through
  buffers, 10,859 in all. The floorplan removes them again, which leaves
  36,603 cells (``flow/synth_summary.py``; sign-off counts 36,601 logic
  cells).
- The remaining 5,386 cells come from ABC's area script, which builds
  multiplexers from NAND and OAI gates, and from the Kogge-Stone carry map. On
  release 1.1's hierarchical netlist the run record lanes measured 9,251 and
  884 cells for these two, at 4% more area than the plain mapping.
- Placement, the clock tree and hold repair then add buffers and delay cells,
  and the floorplan gives every tied pin its own tie cell, most of them on SRAM
  pins.

The following table is release 1.0's routed partition, kept for its split by
kind. Release 1.2's figures are in its run record.

.. list-table:: Routed partition, run route-3
   :header-rows: 1

   * - item
     - count
     - area (mm²)
   * - 512x64 macros
     - 7
     - 1.051
   * - 256x32 macro
     - 1
     - 0.049
   * - scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``)
     - 7,289
     - 0.463
   * - gates, inverters and clock gates
     - 37,025
     - 0.329
   * - buffers and hold delay cells
     - 9,725
     - 0.166
   * - tie cells and antenna diodes
     - 1,780
     - 0.012
   * - total
     -
     - 2.070

- ``asrc_core`` is square. Its core is sized at the floorplan, after the
  synthesis buffers are removed and every flip-flop is replaced by its scan
  version. There 0.703 mm² of cells and 1.100 mm² of macros at 53% starting
  utilization need 3.40 mm², 1,844 um a side, which is rounded to 1,844.64 um
  (61 x 30.24 um, 52.98%).
- With a 30.24 um margin on each side the partition is 1,905.12 um wide. The
  chip adds a 60 um channel around it, a pad ring 180 um deep and 140 um for the
  bond pads and seal ring, so the die is
  1,905.12 + 2 x (60 + 180 + 140) = 2,665.12 um a side.
- A row between the corners is 2,665.12 − 2 x (140 + 180) = 2,025.12 um long,
  room for 25 pad sites of 80 um. The west and east rows need 20 each, at a
  pitch of 101.3 um.

All macros stay in R0 or MX, because their supply pins run upright on Metal4
and only horizontal Metal5 straps can cross them. Two macros take 1,569 um of
the 1,844.64 um core, so the core holds four rows of two, pushed to its west and
east edges with a gap of 276 um in the middle. Banks 2 to 5 face the lanes in
the centre band, and banks 0 and 1 reach it through the middle gap. The receive
logic sits at the west end of the band and the transmit logic at its east
end. The floorplan note gives the rows, channels and pin placement.

Power
-----

- Metal1 rails follow the standard-cell rows.
- Horizontal Metal5 straps cover the core and also cross the upright Metal4
  supply pins of the SRAMs, which forms the macro grid.
- TopMetal1 straps are the supply pins of ``asrc_core``.
- At the chip, TopMetal2 joins the partition's TopMetal1 straps to four core
  supply pairs, two on the north row and two on the south.
- Signals use Metal1 to Metal5 only.

The 3% static IR drop per rail is shared between the levels, because their
drops add. The partition's own analysis gave 0.2% at its 78.07 mW (run
signoff-3), so 1% leaves it room for five times that power. The chip carries
the whole current from four pad pairs along a ring about 2 mm a side, and takes
the other 2%, 24 mV at 1.2 V. The chip note gives its drop at 78 mW and at
150 mW, which allows for the dense coefficient workload. Strap currents stay
within the current-density limits of the technology LEF, which a project
script checks from sign-off's current files.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - IR drop
   * - ``asrc_chip``
     - pads to the partition's supply pins
     - 2%
   * - ``asrc_core``
     - supply pins to the cell rails and macro pins
     - 1%

Verification
------------

The testbench ``asrc_chip_tb``, its runs and their goals are described in the
verification plan. Sign-off runs both levels in both modes at the slow and fast
corners.
