Verification plan
=================

We verify Samarinda-ASRC at its pins with one self-checking testbench,
``asrc_chip_tb``. It drives the six receive ports, the core clock and reset of
``asrc_chip`` from a case file, decodes the six transmit ports back into slot
words, and compares every slot of the compared frames with the words that the
reference model produced for the same stimulus. The bench is written from the
Interface note alone and never looks inside the design, so the same bench
serves the RTL and both netlists. Sign-off builds it once with Verilator and
runs twelve of the eighteen cases below on each, its limit. The other six
(``config_drift``, ``reset_pulse1`` to ``reset_pulse3``, ``reset_power_up`` and
``read_margin``) run on the RTL in CI. The 512x64 SRAMs are simulated with our
own model of the kit's macro, which can preload the coefficient table and
refuses an access that reads and writes at once (see Kernel preload).

Stimulus
--------

- ``clk`` has a period of 8,138 ps and its first rising edge at an odd time
  in ps. Receive edges all fall on even times, so no receive edge ever meets a
  ``clk`` edge.
- Each receive BCLK runs from time 0 with its own period of 40,670 to
  40,710 ps (within 500 ppm of 24.576 MHz) and a 50% duty cycle. SDIN and
  FSYNC change a fixed delay after each falling edge, 5 ns in every case today.
- A port's BCLK can stop (held low) and restart, either with a new frame or
  with the bit at which it stopped.
- ``rst_n`` is low from time 0 and released at an even time. A case may assert
  it a second time in mid-traffic.
- ``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` is held at 0 as
  well, except in the ``test_mode`` run, which holds it high from time 0 and
  drives every receive port from ``clk`` (see Test mode).
- Configuration packets are ordinary stimulus words in slot 15 of receive
  port 0. Route, register and coefficient writes, reads and soft resets all
  come from the case file.
- The four dense runs start with a dense kernel in the coefficient table,
  which the SRAM model stores during initialization. Every other run uses the
  default kernel that initialization writes.

Checks
------

Transmit frames are numbered from the last release of ``rst_n``, and the
first FSYNC after it opens frame 1. Frames are decoded only after a release.
The slot compare and the ``irq`` and ``lock`` checks apply only after the last
release. Pin checks start in cycle 5 after each release and pause while
``rst_n`` is low. Gate-level runs start from random register and memory
contents, so nothing is judged before reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - check
     - rule
     - on failure
   * - slots
     - every slot of all six transmit ports in the compared frames equals its
       expect word
     - mismatch count, the first ten printed with frame, port, slot, value
       and expected value, and a per-frame map at the end
   * - ``irq`` and ``lock``
     - sampled at the ``tx0_bclk`` rise that opens frame k + 1 and compared
       with the expect word of frame k
     - error
   * - transmit BCLK
     - at both ``clk`` edges while ``rst_n`` is low, every ``tx*_bclk``,
       ``tx*_fsync`` and ``tx*_sdout`` is low. From each release, sampled
       mid-cycle, every ``tx*_bclk`` is low before cycle 0 and then high in
       the cycles with g mod 5 of 0 and 1 and low in the others, so a short
       first pulse fails
     - error
   * - frame timing
     - FSYNC of frame k comes on every port at the BCLK rise that starts
       cycle 2,560k, and every frame has 512 bits
     - error
   * - output delay
     - ``tx*_sdout`` and ``tx*_fsync`` change 0 to 8,000 ps after their own
       BCLK falls
     - error
   * - rising edge
     - ``tx*_sdout`` never changes within 2,000 ps of a ``tx*_bclk`` rise,
       before or after it
     - assertion, the run stops at once
   * - lock pin
     - ``lock`` changes only at the start of a cycle with ``cyc`` = 929
     - error
   * - scan outputs
     - while ``test_mode`` is low, all four ``scan_out`` pins are low at every
       ``clk`` falling edge and at every change, from the first ``clk`` edge
       on and in reset too
     - error, the first one printed and the rest counted
   * - SRAM access
     - no access of a 512x64 macro (the six banks and the coefficient table)
       has ``A_WEN`` and ``A_REN`` high together, from the macro's second
       clock edge on (see Kernel preload)
     - ``$error`` in the SRAM model, the run stops at once
   * - bank writes
     - in the ``test_mode`` run, every write to a history bank after
       initialization is one sample of the stimulus, in the bank, word and
       half that its channel and frame give, and every sample received 256
       cycles before the end has been written (see Test mode)
     - ``$error`` in the SRAM model, the run stops at once
   * - latency
     - in a run with marked channels, each port's delay from input to output
       FSYNC, less the kernel's delay, is at most two frames (see Latency).
       The delays are printed as ``FIGURE latency_frames_port0`` to ``5`` and
       ``FIGURE latency_frames_max``.
     - error, also when a marked step never arrives
   * - answers
     - every answer on slot 15 of ``tx0`` has a ``0x5A`` header, opcode 4, 5
       or 6 and a correct CRC-32 check word, and the slot is zero between
       answers
     - error
   * - compute cycles
     - where the case asks for it, the answer to a read of ``COMPUTE_CYCLES``
       appears and its value is printed as ``FIGURE compute_cycles``
     - error when no answer appears
   * - completeness
     - every port delivers all compared frames, and ``irq`` and ``lock`` are
       checked in each of them before the run ends
     - error

A run passes when every count is zero. Its last line is then ``BENCH PASS``,
and otherwise ``BENCH FAIL`` with the number of slot mismatches and of other
errors. The two exit runs, ``workload`` and ``dense_workload``, print
``FIGURE cycles N``, where N is the run length in core cycles after the last
release, and every other run prints it as ``FIGURE run_cycles N``. Sign-off
takes its cycle figure from the power workload's run, else from the first run
that prints ``FIGURE cycles``, and holds it to the exit criterion's 50,000
cycles, so the longer runs must not print it. The bench tells the exit runs by
parameter word 55.
A watchdog ends the run with ``BENCH FAIL`` 64 cycles past the run length.

Sign-off's figures come from these runs (run signoff-9 for the values):

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - signoff-9
   * - ``bench_cycles``, the exit criterion's length
     - ``workload``, the first run that prints ``FIGURE cycles``
     - 48,680
   * - ``bench_compute_cycles``
     - ``workload`` and ``dense_workload``
     - 1,536
   * - ``bench_latency_frames_max``
     - ``workload``
     - 1.778
   * - ``bench_run_cycles``
     - ``dense``, the power workload (its maximum over the other runs is
       ``config``'s 929,320)
     - 186,920
   * - power and the activity for IR drop
     - ``dense`` from 709,000 ns (frame 34) to its end, the ``[power]``
       workload of both levels
     - ``asrc_core`` 73.90 mW, ``asrc_chip`` 101.7 mW

Runs
----

The cases are written by the generator in ``tests/cases`` from the reference
model, and each one is named by its plusarg (``+case=workload``). The cycle
counts below are core cycles after the last release.

.. list-table::
   :header-rows: 1
   :widths: 13 10 10 37 30

   * - run
     - cycles
     - frames compared
     - stimulus
     - shows
   * - ``workload``
     - 48,680
     - 7 to 18
     - six ports at 0, -197, +344, -344, +492 and -491 ppm, audio on all 95
       channels, the default kernel from reset. The frame starts of ports 1
       to 5 cross the tick within the compared frames, slower ports from
       before and faster ones from after, and port 0 reads at phase 63. One
       read of ``COMPUTE_CYCLES``. Slot 2 of port P steps from zero in input
       frame 8 + P.
     - sustained conversion of every channel, bit-exact after lock, the
       compute-cycle figure, the latency of each port and the exit
       criterion's cycle count
   * - ``config``
     - 929,320
     - 1 to 362
     - route writes and reads (output slots 18 and 35 swapped, slot 50 routed
       to channel 100, slot 17 from channel 77 and slot 95 from channel 1),
       ``IRQ_MASK`` at 0x5 while a bad check word, an unknown opcode and a
       read during an answer set their flags with ``irq`` held low, reads of ``LOCK_STATUS``, ``COMPUTE_CYCLES``,
       ``PERIOD_3``, ``STEP_3``, ``PHASE_ERROR_3`` and ``IRQ_STATUS``, a
       ``GAIN`` write, coefficient words with no zero byte for port 0's phase
       and the next, one read back, an ``IRQ_STATUS`` clear, a packet with a
       bad check word, the route sweep (see Route sweep), and a lost word
       before a packet whose data word holds the marker
     - parsing, CRC, answers, routing, a write to every routing entry, the
       effect of written coefficients, and ``irq`` rising and falling
   * - ``config_drift``
     - 117,800
     - 6 to 45
     - port 0 at -491 ppm sends three coefficient writes back to back in
       frames 6 to 17 while its slot-15 word drifts across the tick, from 8
       cycles before it to 6 after, so one word comes a cycle before a tick
       and the next a cycle after the following tick. ``IRQ_STATUS`` and the
       three words are read back.
     - no packet of a slow port 0 is lost at the time-out: ``IRQ_STATUS``
       reads 0x1 and every word is written. The release 1.2 RTL, which dropped
       at the second tick, read 0x5 and kept the old second word.
   * - ``reset_core``
     - 33,320
     - 7 to 12
     - ``rst_n`` asserted again for 1.2 us in mid-traffic. After the second
       release, port 3's first frame start is presented in cycle 512, the
       first cycle after initialization.
     - a core reset alone in mid-traffic and an access in the first cycle
       after it ends
   * - ``reset_pulse1``, ``reset_pulse2``, ``reset_pulse3``
     - 17,960
     - 1 to 6
     - ``rst_n`` low across one, two and three rising edges of ``clk`` inside
       the window of frame 5, the first with every port locked (at ``cyc``
       1,001, 1,702 and 2,401)
     - a reset of any length restarts the chip as after power-up, with no RTL
       assertion failing. On the release 1.2 RTL the five-cycle bank read check
       failed after the one- and two-edge resets.
   * - ``reset_power_up``
     - 17,960
     - 1 to 6
     - ``clk`` starts under reset, two edges before ``rst_n`` rises
     - a power-up reset of two edges
   * - ``soft_reset``
     - 66,600
     - 6 to 25
     - ``SOFT_RESET`` of port 2 and then of port 0 through packets, followed
       by a route write (output slot 44 from channel 67), then one write that
       resets ports 1, 3, 4 and 5 together. Each port's first frame start
       after its pulse falls on the first BCLK edge after its domain leaves
       reset, except port 4's, which comes one edge earlier and must be
       dropped.
     - each soft reset alone, the other ports staying locked, relock, and a
       packet executed after port 0's reset
   * - ``stop_restart``
     - 92,200
     - 6 to 35
     - port 3's BCLK stops in slot 4 of frame 6 and restarts with a new frame
       20.9 frames later. Port 4 pauses for 0.9 frame in frame 7 and resumes
       its bit stream. Port 0 cuts the frame after the header of a route
       write and starts a new frame 300 cycles after the next tick, so the
       third tick passes without a word and the packet must be dropped
       without a source loss. While port 3 has no source,
       ``PORT_ENABLE`` is written with 0x37, read back, written with 0x3F and
       with 0x37 again (ticks 16, 18, 21 and 24), and ``IRQ_STATUS`` is
       cleared at tick 27. Port 3 locks again at frame 32 while disabled and
       is enabled once more at tick 33.
     - source loss at the first tick past 2,600 cycles, mute, reseed and
       relock, with the other ports undisturbed. ``lock`` follows the enabled
       ports from each write's tick: high from frame 16, low from 21 and high
       from 24 on. ``irq`` falls at the clear and rises at frame 32, when the
       disabled port's lock sets the lock-change flag.
   * - ``skew``
     - 33,320
     - 1 to 12
     - six ports at the nominal rate, their frames 32 bit clocks apart and
       the odd ports one frame later, so that all six write one bank in the
       same cycle and colliding writes fill both halves of a word
     - bank write collisions without a lost sample
   * - ``gains``
     - 53,800
     - 1 to 20
     - six ports at 0, -147, +98, -491, +148 and -98 ppm. After the lock, an
       ``IRQ_STATUS`` clear, a ``GAIN`` write of 0x373 and its read, a
       ``LOCK_LEVEL`` write of 0x0A1E that unlocks port 3 alone, and a
       ``LOCK_LEVEL`` write of 0x0307 and its read
     - kp, ki and the lock limits used from the tick after their write:
       output slots change from frame 10, port 3 unlocks at frame 14 with
       ``lock`` low and ``irq`` high, and locks again at frame 20
   * - ``read_margin``
     - 51,240
     - 6 to 19
     - ``GAIN`` written 0x404 (from tick 6) and port 1's source restarted 300
       cycles early in frame 6, which drives its integral term to 2^23 - 1.
       ``GAIN`` is then written 0x494 (from tick 9).
     - the read bound: port 1's read phase is held at the bound in windows 16
       to 19 while it stays locked. Without the bound its newest tap is the
       arriving sample in windows 16 to 22, and the release 1.2 RTL differs
       from the model in all 16 slots of port 1 in frames 17 to 19.
   * - ``dense``
     - 186,920
     - 7 to 72
     - six ports at 0, +492, -491, +344, -197 and +98 ppm with the dense
       kernel. Port 0 reads at phase 63 throughout, and port 1 starts high in
       phase 63 and passes into phase 0 at window 41. Twelve phases are used.
     - taps 2 to 31 with every multiplier active, interpolation between
       phases and across the phase-63 wrap, and 66 frames compared, so every
       history index and bank word is used again. From frame 34 every tap
       multiplies a real sample, which gives the activity for power.
   * - ``dense_soft_reset``
     - 66,600
     - 6 to 25
     - the ``soft_reset`` stimulus with the dense kernel
     - the depth rule. Each port unmutes with a depth of about five after
       its reseed, and taps from the depth up must read zero.
   * - ``dense_stop_restart``
     - 92,200
     - 6 to 35
     - the ``stop_restart`` stimulus with the dense kernel
     - the depth rule after a source loss and after a pause
   * - ``dense_workload``
     - 48,680
     - 7 to 18
     - ports at +492 and -491 ppm in turn, audio on all 95 channels and the
       dense kernel. The frame starts of ports 1 to 5 cross the tick as in
       ``workload``, and port 0 passes from phase 63 to phase 0 at window 13.
       One read of ``COMPUTE_CYCLES``.
     - sustained conversion at the rate limits with every tap active, the
       compute-cycle figure and the exit criterion's cycle count
   * - ``test_mode``
     - 38,440
     - 5 to 14
     - ``test_mode`` high and the receive ports on ``clk``, with a ``GAIN``
       read, a soft reset of all ports and a read in progress across the
       reset's tick (see Test mode)
     - the receive paths of all six ports on ``clk`` up to the history banks,
       configuration answers in test mode, and soft resets held off

``PORT_ENABLE`` has one bit per receive port and nothing for the transmit
ports, so no transmit port can be disabled and every run sends on all six. An
RTL copy whose ``lock`` ignores ``PORT_ENABLE`` fails ``stop_restart`` with 13
``irq`` and ``lock`` mismatches, in frames 16 to 20 and 24 to 31.

The eighteen runs add up to 1,930,960 cycles. The four dense runs share one
kernel, a windowed sinc with a random offset on every tap, so that every tap
of every phase is nonzero and no phase is symmetric. Its gain at DC lies
between 0.65 and 0.86. The cases are generated for the RTL's two lanes. The
``gains`` run was seen to fail against a model that copies the loop settings
at the write instead of after the tick update (878 slot mismatches from frame
9), and an RTL copy whose tracker takes the settings in every cycle fails it
while ``config`` and ``workload`` still pass.

Kernel preload
--------------

A dense kernel cannot be written through slot 15 within a bench run. A
coefficient word takes a four-word packet at one word a frame, so the table's
512 words would take over 2,000 frames. The dense runs therefore preload the
coefficient table through its simulation model, and so bypass the coefficient
write path.

- ``tb/sram_512x64.sv`` has the pins of the kit's 512x64 SRAM and uses the
  kit's behavioural core for the access rules, so it differs from the kit's
  model only in the word written, the access check below and the bank write
  check of the ``test_mode`` run (see Test mode). It serves the
  six banks and the coefficient table. The kit's core comes from the file that
  the 256x32 model needs too.
- The model stops the run with ``$error`` at an access with ``A_MEN``,
  ``A_WEN`` and ``A_REN`` all high, which the kit's core would serve as a
  write-through. The Interface note gives each bank cycle either to a lane
  read or to one port's write, and lists the coefficient table's window reads,
  writes and configuration reads as separate requests, so every access is a
  read or a write. A write-through leaves no trace at the pins, because the
  lanes take the read word in the cycle after the read, before a later write
  can change ``A_DOUT``. The first clock edge is not judged, because a netlist
  from a random start resets the macro's input registers only at that edge.
  The 256x32 transmit buffer runs on the kit's own model and is not checked.
- When the case has a file ``tests/cases/NAME.kernel``, the instance whose
  path contains ``u_coef`` stores that file's word for the written address in
  place of every word written to it. Initialization writes all 512 addresses
  in cycles 0 to 511, so the table holds the dense kernel from then on and the
  default kernel never reaches it. A second ``rst_n`` loads it again.
- The instance is found by name, which both netlists keep
  (``u_engine/u_coef/u_sram/u_macro`` in the routed one). No hierarchical
  reference into the design is used, so the preload works on the RTL and on
  both netlists, and from random starts.
- The preload assumes that table address a holds coefficient word a with the
  bit layout of the configuration channel. The ``config`` run confirms this
  for the words it writes, because the lanes use them bit-exactly.
- The coefficient write path is covered by the ``config`` run (words written
  through slot 15, used by port 0's channels and read back), and
  initialization's kernel by every default-kernel run.
- Sign-off must simulate the macro with this model, which its ``[[macro]]``
  entry names. With the kit's model all four dense runs fail from their first
  compared frame (``dense``: 6,270 slot mismatches), while the other runs pass.

Latency
-------

The specification derives 1.775 frames from the FSYNC that opens an input
frame to the FSYNC that opens the output frame carrying it, plus the kernel's
delay. The ``workload`` run measures this at the pins for every port.

- Slot 2 of port P carries zero up to input frame 8 + P and 0x3A5A5A from
  that frame on. Parameter words 47 to 54 give the slot, the kernel's delay
  and each port's step frame, and the bench refuses a stimulus that is no such
  step.
- The default kernel interpolates linearly. The first nonzero output of the
  marked channel is therefore x times the step, with x in (0, 1], and carries
  the input position f - 1 + x, where f is the step frame and input frame f
  opens at the BCLK rise that samples its FSYNC. One sample of kernel delay is
  added to that position.
- The bench converts the position into a time on the port's own bit clock
  (word 9 + P plus 512 periods a frame) and measures from there to the
  ``tx*_bclk`` rise that samples the output frame's FSYNC, in core frames of
  2,560 cycles.

The result must not exceed two frames, which is the requirement's two frames
plus the filter's delay once the kernel's delay is taken off. The reading is
exact to 2^-16 of a frame through the interpolation weight, and the time stamp
adds one or two cycles.

Route sweep
-----------

The routing table has one write comparator per output slot, and a write that
misses its entry, or reaches a second one, shows only in the slots routed
from that entry. The ``config`` run therefore writes every one of the 96
entries once, after its other packets, and then reads back entry 15, whose
slot carries the configuration channel and never its route.

- Every entry gets a channel other than the one it holds, and no two entries
  get the same one, so a lost or stray write leaves a wrong channel in the
  table up to the end of the run. Every slot of every compared frame then
  shows it, because each channel carries its own audio.
- The 72 entries of slots 0 to 4 and 9 to 15 of each transmit port are
  written first, while all channels carry audio, so the bench also sees the
  frame in which each write takes effect.
- Slots 5 to 8 are fetched across the tick, so the Interface note leaves the
  first frame of a change there open. Their 24 entries are written last and
  routed among themselves, and the generator sets the samples of those 24
  input channels to zero in input frames 275 to 356, around the writes. Old
  and new channel then both give zero while a write takes effect, and the
  frames after the silence show the new routes.
- A packet takes three frames at one word a frame, so the sweep and its read
  add 290 frames (742,400 cycles) to the run. The writes take effect in frames
  67 to 352.

Test mode
---------

The Interface note says only that with ``test_mode`` high the receive ports
run on ``clk``, the soft resets are held off and ``rst_n`` reaches every
register directly. It gives nothing for the trackers, the filter or the time
base in that mode. In the RTL every clock gate is open throughout test mode,
so the tracker registers behind them load in every cycle, the ports never
seed and every channel is muted. The ``test_mode`` run judges what the note
gives and the configuration channel shows.

- ``test_mode`` is high and ``scan_en`` low from time 0. Bit b of input frame
  f of every port is sampled at the ``clk`` edge 2,560f + b cycles after
  frame 0's, the lines change 1 ns after the ``clk`` fall before that edge,
  and they stay low after bit 511. Word 9 + P gives frame 0's edge and word
  3 + P the spacing in cycles.
- Port 0 sends an ``IRQ_MASK`` write that keeps only the CRC and lost-word
  flags, a ``GAIN`` read, a ``SOFT_RESET`` of all six ports, and an
  ``IRQ_MASK`` read whose header arrives before the reset's tick and whose
  check word after it.
- The bench compares slot 15 of ``tx0`` with the two answers and the zeros
  around them, and ``irq``, which must stay low. A soft reset that acted would
  drop the read in progress and set the lost-word flag.
- The time base is taken from the first transmit FSYNC, which opens frame 1,
  and the BCLK, FSYNC and lock checks run from it, because the synchronizer
  bypass moves the core's cycle count. ``lock``, the audio slots and
  ``scan_out`` are not judged in this run.

Nothing that ports 1 to 5 receive reaches the pins in test mode, so the SRAM
model checks the bank writes of all six ports in this run. Each history bank is
found by ``u_bank0`` to ``u_bank5`` in its path, as the coefficient table is
found by ``u_coef``, and any other 512x64 instance fails the run. Each bank
reads the case's parameter and stimulus files and judges every write after the
``rst_n`` release and its own first clock edge.

- Receive events before g = 512 are dropped, and a slot word counts only after
  a counted frame start. A write that comes before the first slot word of any
  port can be presented (bit 0 of slot 0 of the earliest frame 0) therefore
  belongs to initialization. It must write zero under a mask that covers bits
  23:0 and 55:32, and all 512 words must be written so.
- Every later write is one sample. Its address and mask give the index i, the
  sample index j and the half, and a mask that selects neither half alone
  fails. Bank and index give port P and slot S through the table of the
  Interface note, section History banks. The frame f is the last one whose
  slot S was sampled before the write. The sample must equal bits 31:8 of
  stimulus word (P * NFI + f) * 16 + S at j = (f + 1) mod 64, bits 31:24 and
  63:56 must be zero, and no sample may be written twice.
- j = (f + 1) mod 64 holds because every port's frame 0 starts more than 1,024
  cycles after the release, so every frame start is counted. The SRAM model
  refuses a test-mode case in which one does not.
- Sixteen cycles before the run ends, every sample whose slot was sampled more
  than 256 cycles earlier must have been written, and each bank must require
  at least eight frames of its 16 channels. In the ``test_mode`` case that is
  1,360 samples, 14 frames of every channel, and 1,404 are written.

Each failure is an ``$error``, which stops the run, and each bank prints its
counts at the end. Sign-off's mutants 16 (port 1's ``clock_mux`` input A1 stuck
at 1 at the core, port 5's stuck at 0 at the chip) fail the run with 28 and 42
samples of bank 0 missing, and an RTL copy that flips bit 0 of bank 2's upper
sample fails at its first such write. A copy whose initialization writes a 1 at
address 300 fails there, while the eleven functional runs all pass it, because
the depth rule keeps the word from every output. The run passes from 30 random
starts of the RTL, now that the five-cycle read assertion in ``engine`` waits
for a reset that has acted.

Case files
----------

Each case has three files in ``tests/cases``: ``NAME.param``, ``NAME.stim``
and ``NAME.expect``. They hold one 32-bit word per line in hex, with no
address markers, after a first comment line. Times are in ps. A dense case
has a fourth file, ``NAME.kernel``, with the 512 coefficient words of 64 bits
in the same form, word a on line a (see Kernel preload). The generator
``tests/cases/gen_cases.py`` writes them all and writes them again bit for
bit.

.. list-table:: parameter words
   :header-rows: 1
   :widths: 15 85

   * - word
     - meaning
   * - 0
     - core cycles that the run lasts after the last ``rst_n`` release
   * - 1
     - ``rst_n`` release, even
   * - 2
     - first rising edge of ``clk``, odd
   * - 3 + P
     - BCLK period of port P, even, 40,670 to 40,710
   * - 9 + P
     - BCLK rising edge that samples FSYNC for input frame 0 of port P, even
   * - 15, 16
     - first compared transmit frame and number of compared frames
   * - 17 + P
     - BCLK stop time of port P, 0 for none
   * - 23 + P
     - BCLK restart time of port P, even, 0 for none
   * - 29, 30
     - second ``rst_n`` assertion and release, even, 0 for none
   * - 31
     - NFI, input frames per port in the stimulus file
   * - 32
     - NFO, transmit frames in the expect file
   * - 33
     - nonzero to look for the ``COMPUTE_CYCLES`` answer
   * - 34 + P
     - delay of SDIN and FSYNC after the BCLK falling edge of port P
   * - 40 + P
     - restart mode of port P
   * - 46
     - 1 for a test-mode case, else 0
   * - 47
     - marked slot plus one, 0 for none
   * - 48
     - delay of the case's kernel in samples, for the latency check
   * - 49 + P
     - input frame in which port P's marked channel steps from zero
   * - 55
     - 1 in the exit runs (``workload`` and ``dense_workload``), which print
       ``FIGURE cycles``, else 0
   * - 56 to 63
     - zero

BCLK of port P rises at word 9 + P plus any whole number of periods. Bit b of
input frame f is sampled at the rise j = 512f + b after the one that samples
frame 0. It carries bit 31 - (b mod 32) of slot b / 32, and FSYNC is high
for b = 0 only. Slot s of that frame is stimulus word (P * NFI + f) * 16 + s.
Before frame 0 both lines are low, and frames from NFI on carry zero words
with FSYNC. After a stop the BCLK stays low. In restart mode 0 the rise at
the restart time opens the frame after the last one whose start was sent, and
in mode 1 it samples the bit after the last one sampled.

In a test-mode case word 9 + P is instead the ``clk`` rising edge that
samples FSYNC for frame 0, word 3 + P the spacing of frames in ``clk``
cycles (2,557 to 2,563), and the stop, restart, second reset, delay and
restart-mode words are zero.

Expect word (k * 6 + Q) * 16 + s is slot s of transmit frame k of port Q, and
word NFO * 96 + k is ``{30'b0, irq, lock}`` at the start of frame k + 1. In a
test-mode case only slot 15 of port 0 and ``irq`` are compared. The
parameter file must hold exactly 64 words and the other two files at least
96 * NFI and 97 * NFO words, or the run fails before it starts.

Review findings
---------------

The findings are those of the Design review. Findings that concern layout,
scan or static timing are not bench runs.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - finding
     - run
     - how it is covered
   * - R1
     - ``workload``
     - runs from reset with no preload, and matches the model with zeroed
       banks and the default kernel. Sign-off repeats it on both netlists from
       random and all-ones starts.
   * - R2
     - ``test_mode``
     - port 0 receives on ``clk`` in test mode with ``scan_en`` low. Shift is
       covered by the scan shift simulation.
   * - R3
     - every run, ``workload``
     - the model places the results of window k in transmit frame k + 1, and
       the bench holds the RTL to those words and each FSYNC to cycle 2,560k.
       The ``workload`` run also measures each port's latency at the pins and
       holds it to two frames (see Latency).
   * - R4
     - none
     - floorplan and power grid
   * - R5
     - ``workload``, ``dense_workload``
     - every channel is compared, including those of groups that span two
       ports, and ``FIGURE compute_cycles`` is held to its goal of 1,536. The
       bench does not know L, and the cases are generated for the L of the RTL.
   * - R6
     - ``config``
     - coefficient words with no zero byte are written, used by port 0's
       channels and read back word for word in slot 15
   * - R7
     - ``stop_restart``
     - the stopped port is muted, reseeded and locks again, and the other
       ports match throughout
   * - R8
     - ``soft_reset``
     - a soft reset of port 0 sent on port 0, then a route write that must
       take effect
   * - R9
     - ``workload``, ``dense_workload``, ``dense``
     - the generator refuses a case in which a port does not cross the tick
       in the compared frames or port 0 never reads at phase 63, and a dense
       case that does not also read at phase 0. The bench cannot see phases
       and holds the RTL to the model over those frames.
   * - R10
     - none
     - first synthesis and floorplan
   * - R11
     - none
     - sign-off timing of the transmit outputs. The bench checks the same
       0 to 8 ns window only with zero delays.
   * - 1
     - none
     - scan capture is timed in the shift mode
   * - 2
     - ``stop_restart``
     - port 3 is muted at the first tick 2,600 cycles after its last frame
       start, and port 4's 0.9-frame pause stays under the timeout
   * - 3
     - ``dense``
     - a dense 32-tap kernel, preloaded through the SRAM model, compared on
       all channels over 66 frames, with phases 63 and 0 in use
   * - 4
     - ``config``
     - a bad check word is dropped and raises ``irq``, and in the lost-word
       case both misaligned packets are dropped without reaching the
       coefficient table
   * - 5
     - ``dense_soft_reset``, ``dense_stop_restart``
     - both compare the ports after their reseed against the model, which
       applies the depth rule, with all 32 taps nonzero. An RTL copy whose
       depth starts one too high at the seed fails both (476 and 84 slot
       mismatches), while ``soft_reset`` and ``stop_restart``, with the
       default kernel, pass it.

Not covered
-----------

- Scan shift and capture, which have their own simulation and timing checks.
  In test mode only the receive paths up to the history banks and the
  configuration channel are judged (see Test mode).
- The coefficient write path with a dense kernel. The dense runs preload the
  table, and the ``config`` run writes two words.
- Receive pin timing. Every case drives SDIN and FSYNC 5 ns after the BCLK
  fall with exact periods and no jitter. The 12 ns valid and 2 ns hold
  budget is held by sign-off timing.
- Internal events such as phase 63, tick crossings and bank collisions. The
  generator confirms them in the model, and the bench sees only their result.
- ``irq`` between frame starts.
- Latency with a long kernel. It is measured with the default kernel only,
  whose delay is one sample, and the 16-sample delay of a full kernel is
  added by arithmetic.

Surviving mutants
-----------------

Sign-off's mutation check passes with the twelve runs at both levels. Each
level draws its own mutants from the RTL, so the numbers differ between the
levels and change with the RTL. The table gives the check's result in release
1.1 before and after the bank write check of the ``test_mode`` run went in
(``signoff run CONFIG --only lock,design,bench,mutants``), in the release
1.2 run signoff-10 and in the release 1.3 runs signoff-14, signoff-15 and
signoff-16, which give the same result.

.. list-table::
   :header-rows: 1

   * - level
     - over all modules (26 needed)
     - control logic (14 needed)
   * - ``asrc_core``, 1.1 before
     - 27 of 30 (survivors 16, 18, 23)
     - 15 of 20
   * - ``asrc_core``, 1.1 after
     - 28 of 30 (survivors 18, 23)
     - 15 of 20
   * - ``asrc_core``, 1.2 (signoff-10)
     - 28 of 30 (survivors 19, 24)
     - 15 of 20 (survivors 92, 95, 103, 109, 110)
   * - ``asrc_chip``, 1.1 before
     - 26 of 30 (survivors 11, 15, 16, 22)
     - 16 of 20
   * - ``asrc_chip``, 1.1 after
     - 27 of 30 (survivors 11, 15, 22)
     - 16 of 20
   * - ``asrc_chip``, 1.2 (signoff-10)
     - 26 of 30 (survivors 12, 19, 23, 31)
     - 17 of 20 (survivors 92, 95, 109)
   * - ``asrc_core``, 1.3 (signoff-14 to signoff-16)
     - 28 of 30 (survivors 19, 25)
     - 16 of 20 (survivors 92, 95, 104, 110)
   * - ``asrc_chip``, 1.3 (signoff-14 to signoff-16)
     - 27 of 30 (survivors 12, 19, 23)
     - 16 of 20 (survivors 92, 95, 105, 110)

In release 1.3 the core's survivors are release 1.2's faults under new
numbers (24 is now 25, 103 is 104, 109 is 110), and so are the chip's (109 is
now 110), except that chip 31 no longer survives and chip 105 is new (row
below). The rows below give release 1.2's numbers.

In release 1.2 the same faults survive under new numbers, and two are new
(core 109, chip 31). The bench is held fixed in this release, so the test that
would catch each new one is named below and not added. In the table the
release 1.2 number comes first and release 1.1's follows in parentheses.

The route sweep catches the chip's mutant 19 (entry 59's write comparator
matching slot 43), the SRAM access check catches mutant 21 at both levels (a
bank's read enable held during writes), and the bank write check catches
mutant 16 at both levels (``clock_mux`` input A1 of port 1 stuck at 1 at the
core, of port 5 stuck at 0 at the chip), which leaves 28 and 42 samples of
bank 0 unwritten in the ``test_mode`` run.

Sign-off builds its mutants from a flattened copy of the RTL without
assertions, so an assertion in the RTL never runs in its mutant simulations.
Two survivors are answered by such assertions, and we show that each fails on
a copy of the RTL that carries the mutant's change, run with
``tb/run_bench.sh``. Sign-off still counts both as survivors.

The survivors, why no short test reaches them, and the check that answers
each:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - mutant
     - why it survives
     - check that answers it
   * - core 19 (18), ``rx_crossing`` accept stuck at 1 in ``word_valid`` (port 3)
     - a word presented during the port's soft-reset pulse is written at the
       current frame index n. The first frame after the reset gets index
       n + 1, and the depth set at the reseed excludes every index below that,
       so the word never reaches an output with any kernel.
     - the soft reset assertion in ``asrc_core`` (the specification, section
       Resets: no word of a port reaches the bank writer while its soft reset
       is asserted). A copy with ``u_rxc3`` built from a module whose
       ``word_valid`` ignores ``accept`` fails ``soft_reset`` and
       ``dense_soft_reset`` on it (``Assertion failed in
       asrc_chip_tb.dut.u_core.g_soft_reset_check[3]`` at 361.6 us), and
       passes the other ten runs.
   * - chip 19 (15), ``clock_gate`` clock inverted at port 5's depth gate
     - port 5's depth register then loads at the falling edge of ``clk``, half
       a cycle early, with the same value. The register is only read at the
       window start, long after the tick update and the clear of a soft reset
       have written it.
     - the gated clock assertion in ``clock_gate``: the gated clock rises only
       while ``clk`` is high. It is an immediate assertion at the gated clock's
       rising edge, which a correct gate only produces after ``clk`` has
       risen in the same time step, so event order cannot fire it. The
       twelve runs pass with it from random starts of the RTL (seeds 2, 3
       and 5, and ten seeds of ``test_mode``). A copy whose port 5 depth
       gate takes ``~clk`` fails every run at the first rising edge of the
       gated clock (5 ns).
   * - core 24 (23) and chip 23 (22), ``scan_out_gate`` input B stuck at 1;
       chip 12 (11), ``scan_out[3]`` stuck at 0 at its pad
     - in the RTL the gate's chain input is a constant 0, so ``scan_out``
       stays low either way. The gates and pads only matter in the netlists.
     - the scan shift simulation (``tests/scan``) on the routed netlist.
       After the shift check it fills every chain with ones, stops ``clk``
       low and lowers ``test_mode``, and all four ``scan_out`` must then be
       low, so a gate whose input B is held at 1 shows its chain's 1. Its
       chip-level form drives ``asrc_chip`` at the pads around the routed
       core, so a ``scan_out`` pad input held at 0 loses its chain's bits.
       ``tests/scan/faults.sh`` puts each fault into a copy of the routed
       netlists of run signoff-8 (see Project checks) by one
       connection. Each copy fails (chain 3's gate: ``scan_out 1000 with
       test_mode low``, chain 0's gate: ``0001``, the pad: 938 errors on
       chain 3) and the unfaulted core and chip netlists pass. With the
       bench before the gating step all three copies passed.
   * - core and chip 92, ``read_scheduler`` window start stuck at 1
     - the read phases only change at the tick update or in a soft-reset
       pulse, both before the window starts, and a port in reset is muted
     - the window snapshot proof (``tests/formal``, see Window snapshot
       proof), which shows the mutant equivalent in functional operation. In
       test mode it differs, but the ``test_mode`` run judges no audio slot.
   * - core 95 (94), ``init_sequencer`` count bit 4 inverted
     - the counter still visits all 512 addresses once with the same contents
       and finishes at cycle 512
     - none. The order of the initialization writes is free, so the mutant is
       equivalent at the pins.
   * - core 103 (102), ``config_unit`` read commit stuck at 1 (answer argument)
     - the next packet cannot be accepted before the answer's header has gone
       out, so the argument never changes in time to be seen
     - none at the pins, for the reason given. An assertion inside
       ``config_unit`` that the argument is stable while the answer is sent
       would show it.
   * - core 110 (108), ``ratio_tracker`` gates_open without reset; in release
       1.1 also core 110, ``mac_lane`` total_done; chip 95 (94), ``mac_lane``
       result_valid without reset
     - the clocks run during reset, so the register clears on the first edge
       while everything it feeds is still held in reset
     - a random-start run in which ``clk`` starts only at the release of
       ``rst_n``. Every bench case and the four-state check
       (``tests/xprop``) keep ``clk`` running through reset.
   * - chip 109 (108), ``rx_port`` word taken at a frame start (port 1)
     - a frame start on the bit that ends a slot needs a frame cut short,
       and port 1 never stops in any case
     - a case that cuts one frame of port 1 short, with FSYNC on the last bit
       of a slot
   * - chip 111 of release 1.1, ``ratio_tracker`` source loss taken outside
       the tick (port 1), not drawn in release 1.2
     - port 1 never loses its source in any case. ``stop_restart`` stops
       port 3.
     - ``stop_restart`` run a second time with port 1 stopped
   * - core 109 (new), ``config_unit`` route read address below 96 stuck
       true
     - a route read of output slot 96 and above answers zero, and with the
       mutant a read of slot 128 + k answers entry k. No case reads a route
       above slot 95, and the Interface note gives no answer for such a slot.
     - a ``read route`` of slot 129 in ``config``, once the Interface note
       states that slots above 95 read zero
   * - chip 105 of release 1.3, ``ratio_tracker`` ``bound_update`` stuck at
       1 in ``bound_valid & bound_update`` (port 1)
     - the bound stage then writes the phase register of a port that the pass
       does not update, which is an idle port; an idle port is muted, and its
       phase is seeded again before any window reads it
     - none at the pins, for the reason given. An RTL assertion that a port's
       phase register loads only when the pass updates that port, or at its
       clear, would show it.
   * - chip 31 (new), ``ratio_tracker`` bit 12 of port 1's phase error stuck
       at 1
     - the register only feeds the ``PHASE_ERROR`` status read, and
       ``config`` reads it for port 3 alone
     - a ``PHASE_ERROR`` read of every port in ``config``

Window snapshot proof
---------------------

The read scheduler loads each port's newest sample, fraction, depth and mute
from the tracker at ``window_start`` (frame cycle 960). The tracker changes
these outputs only in its pass after the tick (cycles 897 to 906) and at the
clear of a soft reset, which waits for the pass and so falls in cycle 907. We
prove that a second scheduler whose ``window_start`` is tied high drives the
same values wherever the design reads them, so mutant 92 (92 in both
releases) is equivalent in functional operation.

.. list-table::
   :header-rows: 1

   * - output
     - compared
   * - ``request_valid``, ``request_address``
     - every cycle
   * - ``request_control``, read and valid bits of each lane
     - every cycle
   * - ``request_control``, whole lane field
     - cycles with the valid bit set
   * - ``port_fraction``
     - cycles in which the coefficient reader loads a phase word, a
       last-phase flag or a lane weight

The harness ``tests/formal/window_hold.sv`` holds the frame timer,
configuration unit, tracker, coefficient reader and both schedulers, read from
``rtl/`` and wired as in ``asrc_core`` and ``engine``. SymbiYosys proves it by
k-induction at depth 4, with invariants that tie each counter and strobe to
the frame cycle, and those invariants are proved too. ``abc pdr`` on the bare
comparison did not finish in 15 minutes.

- The receive side is cut at the core side of ``rx_crossing``, so frame
  starts, words, slots and frame counts are free inputs. So are the core
  reset after the first cycle, the initialization writes, route reads, the
  answer handshake and the lane taps. The coefficient SRAM is a cut point.
- The kit clock gate is modelled as a latch and an AND. Each register behind a
  gate is moved onto ``clk`` with ``GATE | SCE`` as its enable, which is what
  the gate does at a rising edge, and the script fails if a latch or another
  clock is left.
- Out-of-range part selects are free values. The last group's setup reads the
  port past the end (port 6), so the lane field is compared only while valid.
- ``test_mode`` is held low. In test mode every gate is open and the tracker
  phases clear inside the window, so the two schedulers differ there. The
  ``test_mode`` run judges no audio slot.

``tests/formal/run.sh`` runs the proof in ``build/formal`` in about 5 s and
ends with ``FORMAL PASS window_hold`` or ``FORMAL FAIL``. A missing tool, an
undecided or bounded result and a tool error all fail. CI runs it. With
``FORMAL_PATCH=tests/formal/early_window.patch`` the window opens at cycle
900, before the pass has ended, and the run fails on the window-start
invariant (``FORMAL FAIL window_hold: sby exit 4``). The comparison alone, run
on that RTL in Icarus, differs from cycle 961.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator as sign-off does, with the
RTL, our model of the 512x64 SRAM and the kit's other SRAM, pad and cell
models, in ``build/bench`` or the folder that ``BENCH_BUILD`` names. It then
runs every case from the project's root and prints each verdict with its time.
Names of cases can be given to run only those. ``BENCH_ARGS`` adds plusargs,
for example ``+verilator+rand+reset+2 +verilator+seed+5`` for a random start
like the gate-level runs. Logs are kept in the build folder as
``run.NAME.log``.

Results
-------

The RTL at two lanes with the serial tracker passes every run (``BENCH
PASS``). The times are Verilator's wall times from the run logs of
``tb/run_bench.sh``, one run at a time, on the shared 15-core machine at a load
average of about 5.

.. list-table:: RTL run times
   :header-rows: 1

   * - run
     - s
     - run
     - s
   * - ``workload``
     - 0.38
     - ``dense``
     - 1.42
   * - ``config``
     - 7.05
     - ``dense_soft_reset``
     - 0.51
   * - ``reset_core``
     - 0.34
     - ``dense_stop_restart``
     - 0.70
   * - ``soft_reset``
     - 0.51
     - ``dense_workload``
     - 0.39
   * - ``stop_restart``
     - 0.70
     - ``test_mode``
     - 0.22
   * - ``skew``
     - 0.16
     - ``gains``
     - 0.42

The eighteen runs of release 1.3 pass on its RTL. Beside a layout run at eight
threads they took 43.2 s together (``config`` 21.3 s, each new run 0.5 to 2.2 s),
so on a quiet machine they stay near 15 s, against sign-off's 40 s. The table and
the rest of this paragraph are from the twelve runs of release 1.1.

The twelve runs take 12.8 s together, against sign-off's 40 s, and the route
sweep makes ``config`` more than half of that. The ``PORT_ENABLE`` writes
nearly double ``stop_restart`` and ``dense_stop_restart``, which costs about
0.7 s. Sign-off's bench check took 22.6 s for the runs before that change, on
a shared machine with one thread per run. Before the sweep the same runs took
9.1 s on a quiet machine, ``config`` 1.98 s. All twelve pass from a random register
start (seed 11) as well. ``config``, ``dense``, ``dense_soft_reset``,
``dense_workload`` and ``test_mode`` also pass from the all-ones start. The
bench's time stamps were 32 bits wide and wrapped at 2.147 ms, which only the
longer ``config`` reaches, so they are 64 bits wide now. Gate-level runs have
not been repeated with the longer ``config``. ``workload`` and
``dense_workload`` print ``FIGURE compute_cycles 1536``. ``workload`` measures a latency of 1.776, 1.775, 1.777, 1.774, 1.778 and 1.774
frames on ports 0 to 5 (``FIGURE latency_frames_max 1.778``), against 1.775
derived and two frames required. Run with the configuration that names
``tb/sram_512x64.sv`` for the 512x64 macro, sign-off's bench check passes all
twelve runs at both levels. Before the route sweep it took 10 to 11 s, its
coverage check reached 99.75% of lines and 99.41% of branches in 19 s, and its
mutation check took 222 s. With the sweep the same runs took 33.7 s at the
core, at a load average of 10 on the shared machine, and the mutation check
took 506 s at the chip and 471 s at the core. Coverage has not been run again.

At gate level, sign-off's ``gatesim`` check on the netlists of route-3 took
120 s. Every run passes on the synthesized netlist from three random starts
and from all ones, and so does ``test_mode`` on the routed netlist. The other
eleven runs match every compared slot on the routed netlist but fail the
``scan_out`` check, because route-3 predates the ``scan_out`` gates and its
chains end on the pins. The longest gate-level runs there are ``dense`` (17 to
23 s) and ``config`` (21 to 22 s). In a gate-level build of our own (the
routed netlist mapped onto the kit's Liberty functions by Yosys, then
Verilator, outside the repository) with the four ``scan_out`` buffers tied low
in place of the gates, all twelve runs pass from a random start in 33 s in
all, ``dense`` taking 7.4 s.

Two faults were found on the way and fixed in the RTL. A receive port took a
high FSYNC on the first BCLK edge after its reset as no frame start, so it
missed the frame that the bench sent right after a soft reset. And from a
random start the core reset could begin low with no falling edge, so the gated
lanes never saw a reset and the result writer's assertion fired in the first
window.

Sign-off's gate-level check (run signoff-2) passed every run of the seven
cases then in use on the synthesized and the routed netlists of route-3 from
random starts and from all ones.

Each check added with the dense, latency and test-mode runs was seen to fail
on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - bad input
     - result
   * - dense kernel
     - ``dense.kernel`` with tap 31 of phase 63 changed by one, against the
       unchanged expect words
     - ``dense`` fails, 646 slot mismatches
   * - kernel preload
     - the kit's SRAM model in place of ours
     - ``dense`` fails, 6,270 slot mismatches. The default-kernel runs pass.
   * - depth rule
     - RTL copy whose depth starts at 2 in place of 1 at the seed
     - ``dense_soft_reset`` 476 and ``dense_stop_restart`` 84 slot
       mismatches. ``soft_reset``, ``stop_restart``, ``dense`` and
       ``workload`` pass.
   * - latency
     - ``workload`` with the kernel delay word at 0
     - six latency errors, 2.774 to 2.777 frames
   * - latency marks
     - ``workload`` with port 3's marked word two frames before its step
       made nonzero
     - setup error, the port's slot is no step
   * - ``scan_out``
     - RTL copy whose gates pass a 1; the routed netlist of route-3
     - ``workload`` fails on every ``clk`` edge; every functional run fails
       in sign-off's ``gatesim`` on route-3
   * - test mode
     - RTL copy whose soft resets act in test mode; RTL copy with port 0's
       test clock input stuck at 1
     - ``test_mode`` fails (the read dropped and ``irq`` high; no answers).
       The same copy for port 1 passes.
   * - route sweep
     - sign-off's mutant whose write comparator for entry 59 matches slot 43
       (bit 4 of its constant inverted)
     - ``config`` fails with 203 slot mismatches on ``tx3`` slot 11, from
       frame 160, where the write to slot 43 takes effect
   * - SRAM access
     - sign-off's mutant that holds bank 1's ``A_REN`` high during writes
     - every run stops at the first initialization write (131 ns, 115 ns in
       ``test_mode``)

Project checks
--------------

Sign-off does not trace scan chains, simulate in four states, start the RTL
from random states, time the two levels flat, hold supply currents to their
limits or prove a mutant equivalent through other units, so six scripts of our
own do that, the flow has a
floorplan check, a strict antenna run stands in where sign-off's antenna
check cannot run, and a tiled run of the kit's DRC decks judges the chip's
fill over the partition, which sign-off's drc takes as a black box. Each exits nonzero on a failure, on a missing input and on a
line it cannot read. Each was run once on a bad input and seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - script
     - checks
     - runs in
     - bad input and result
   * - ``tests/xprop/run.sh``
     - Icarus run of the RTL from an unknown start: from cycle 5 of reset on,
       no transmit pin, ``irq``, ``lock`` or ``scan_out`` is unknown
     - CI, ``make signoff``
     - ``config_unit`` with the reset of ``irq`` removed:
       ``XCHECK FAIL: 10 cycles with an unknown output``
   * - ``tests/scan/run.sh``
     - shifts patterns through all four chains of a netlist in test mode, with
       a 0 on every synchronizer stage (review finding R2), and compares each
       ``scan_out`` after the chain's length. It then fills the chains with
       ones and checks that every ``scan_out`` is low while ``test_mode`` is
       low. Given the chip netlist as well, it drives ``asrc_chip`` at its
       pads around the core netlist.
     - CI (placed netlist), ``make signoff`` (routed netlist, at both levels)
     - a stage log that gives chain 0 as 1,000 flops: chain 0 fails with
       1,716 errors. ``tests/scan/faults.sh`` on the routed netlists of a
       ``make signoff`` of 0b45bb2 (run signoff-8, ``FAULTS PASS``, 15 minutes): each of a
       ``scan_out`` gate's B input tied high on chain 3 and on chain 0 and
       ``scan_out[3]``'s pad input tied low fails, the unfaulted netlists
       pass
   * - ``flow/check_floorplan.tcl``
     - utilization, halos, pin sides, macro orientation, chains and routing
       layers of the placed design against the flow's settings, each
       ``scan_out`` gated by ``test_mode``, and each chain ending on a flop
       that ``clk`` clocks
     - CI, ``make signoff``
     - a placed trial database with bank 2 turned R180, ``rx0_sdin`` moved
       off the west edge and ``scan_in[1]`` cut: six ``FAIL`` lines. Route-4's
       placed database with the ``test_mode`` input of chain 1's gate cut:
       ``FAIL scan_out[1] is gated by test_mode``. The placed database of
       signoff-4, stitched before the chain-end rule: ``FAIL chain 2 ends on
       a flop clocked from clk (u_rx1/word_slot[2]...)``
   * - ``tests/flat/flat_timing.tcl``
     - both levels' netlists and sign-off's parasitics in one ``sta``
       session, func and shift, slow and fast corners, with the standard
       cells' and the 512x64 SRAM's Liberty from the flow's platform, as the
       flow and sign-off read them
     - ``make signoff``; with ``FLAT_LIBRARY=kit`` (the kit's standard-cell
       Liberty 0.1.4) in ``make flat-kit``
     - a missing chip netlist: ``FLAT FAIL: missing ...``. It also failed on
       route-1 itself (setup -1.544 ns). ``FLAT_LIBRARY=bogus``: ``FLAT
       FAIL: FLAT_LIBRARY is platform or kit``
   * - ``tests/random/run.sh``
     - the ``workload`` run on the RTL from eight random register states
       (Verilator ``+verilator+rand+reset+2``, seeds 1 to 8), where a register
       that sees no clock edge during reset keeps its random value (review
       finding R13)
     - CI
     - a route table whose gate enable lacks ``gates_open``: seeds 5 and 8
       fail (``BENCH FAIL (1133 slot mismatches, 5 other errors)``),
       ``RANDOM FAIL``. Sign-off's gate-level runs pass that copy, because
       its flip-flop models act on a reset that is already low at time 0
   * - ``tests/formal/run.sh``
     - SymbiYosys proof that the read scheduler's window snapshot is redundant
       inside the window (see Window snapshot proof)
     - CI
     - ``early_window.patch`` (window at cycle 900): ``FORMAL FAIL
       window_hold: sby exit 4``
   * - ``tests/em/check_current.py``
     - every supply wire and via segment of sign-off's ``ir`` current files
       against the technology LEF's ``DCCURRENTDENSITY``, in mA per um of
       width or per cut
     - ``make current-density`` in ``make signoff``
     - route-1's currents scaled by ten (``--scale 10``): Metal1 rails at 374%
       of the limit, exit 1. A via segment is held to the via that holds one of
       its ends or its middle, else to the vias that its bounding box touches
       (the one with the fewest cuts), since the analysis can put a via's nodes
       off the via. Signoff-12's partition file with that TopVia1 segment moved
       9 um right: ``no TopVia1 via of VDD at the segment``, exit 1

``tests/drc/tiles.py`` (``make drc-tiles``) runs the kit's ``run_drc.py``,
main deck and extra rules (``sg13g2_maximal.drc``) without the density rules,
on 16 overlapping tiles of the chip GDS, six at a time, and fails on any
marker in a tile's own region. Sign-off's drc at ``asrc_chip`` takes
``asrc_core`` as a black box, judged by the partition's own sign-off, so it
does not see the chip's fill where it lies over the partition's; and the
partition's release run, of over 10,000 cells, leaves the extra rules out, among them the filler
width and spacing rules ``MnFil.a1`` and ``MnFil.b``. Each tile reaches 50 um
past its region on every inner side, more than any rule's reach but the
density rules', so that a marker the cut makes (a shape cut narrow, say) lies
outside the region and is not counted. Markers inside the kit's SRAM and I/O
cells and the platform's bond pad, which sign-off also takes as black boxes,
and of ``Seal.n``, which wants the whole seal ring inside an unbroken Passiv
ring and so fails in every tile that cuts the ring, are listed as notes and
not counted; sign-off's main deck judges ``Seal.n`` on the whole die.
``tests/drc/selftest.sh`` (CI) draws a partition cell with its own Metal1
fill under a top cell whose fill overlaps it, as the chip's fill had been:
``DRC TILES FAIL: 12 markers: M1Fil.a2 8, M1Fil.b 4``, exit 1; with the two
fills 1 um apart it passes. On the chip GDS of run signoff-16 refilled by
signoff-15's ``fill.py``, the first five tiles to finish (of 16; the run was
then stopped to free the machine) counted 49,481 markers, every one a filler
rule: MnFil.a1, MnFil.a2 and MnFil.b on Metal1 to Metal5 (runs/signoff-16.rst,
section Tiled DRC).

``tests/antenna/run.sh`` stands in for sign-off's antenna check at the chip,
which cannot run there (see ``signoff/pending``). It runs the kit's KLayout
antenna deck, edited at run time in the build folder so that a diode no longer
excuses every gate of its net, on a GDS. It was seen to fail on a drawn gate of
0.26 um2 under a 2,000 um Metal1 wire (Ant.b markers on every metal layer, exit
1). On the chip GDS of signoff-2 it finds three gates inside ``asrc_core`` at
cumulative ratios of 201.4, 203.7 and 261.4 against 200, which the partition's
own antenna check passes (listed in ``signoff/pending``).

The gating step forces the core's reset net high while ``test_mode`` falls and
rises. The reset synchronizer's bypass mux (``test_mode ? rst_n :
second_stage``, built as two NAND gates) has a static hazard when its select
falls, and a zero-delay simulation passes it as a zero-width reset that clears
every chain. In silicon the pulse is about one gate delay long, and the
Interface note has ``test_mode`` change only while ``rst_n`` is low.

The scan check builds a copy of the kit's cell models in ``build/scan`` in
which every flip-flop and latch output switches 0.1 ns after its clock. The
kit's models switch in zero time, and on route-1's routed netlist every chain
then lost about half its bits behind the clock tree. With the delay all four
chains shift without an error (run on route-1, 1,873 bits a chain).

The current check reads the supply shapes of the same database
(``tests/em/dump_grid.tcl``). It leaves out segments inside macros and pads
(the SRAMs' own Metal4 pins, for example) and short Metal1 pieces inside
standard cells' pins, and counts them in its last line. Sign-off feeds each
net over its top straps, so no current runs along TopMetal1 in the core's
analysis. The check fails when no segment carries more than 1 uA, which is
the case at the chip today (see ``signoff/pending``).

Two measurements of our own are not checks but must not report a wrong
figure, so each stops on an input it cannot account for.
``flow/power_groups.py`` (``make power-groups``) splits sign-off's
per-instance power by class, clock-gate group and unit, and stops when its
class sums differ from sign-off's report by more than 0.1 uW, when a row is
unparsed or when an instance is missing from the database (runs power-1). The
activity monitor (``tests/power/run.sh``) counts each register group's load
enable in the power window, and stops when a name it reads is missing or the
window is empty (run activity-1).

Skew and insertion delay at the port registers are measured by sign-off's
``clocks`` check for every clock, mode and corner, so no script of ours
repeats them.
