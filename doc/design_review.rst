Design review
=============

The architecture went through two reviews, which worked concrete cases through
it against the requirements, and the plan of release 1.2 through a third. Each finding below comes with its failing case.
The fixes are part of the specification and the interface note, and each row
names the run or check that covers it. Runs are those of the testbench
``asrc_chip_tb``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Memories start unwritten, so no slot of the 50,000-cycle run can match
       the model
     - high
     - 512-cycle initialization with zeros and a two-tap default kernel, tracker
       seeded at the first frame start
     - workload run on RTL and on the netlists
   * - R2
     - A 0 shifted into a reset synchronizer clears its domain in mid-load
     - high
     - ``reset_sync`` passes ``rst_n`` through in ``test_mode``, soft resets
       held off
     - scan shift simulation with a 0 on every synchronizer stage
   * - R3
     - Whole-frame batches give up to 3.9 frames slot to slot and 3 frames at
       frame boundaries
     - high
     - latency counted FSYNC to FSYNC, window placed late in the frame, both
       figures stated
     - workload run, model match and frame-delay assertion
   * - R4
     - Banks turned by 90 degrees put their Metal4 supply pins parallel to the
       Metal5 straps
     - high
     - all macros in R0 or MX, four rows of two
     - floorplan and power grid runs
   * - R5
     - At L = 3 a group across two ports used one phase. At L = 2 pipeline fill
       left no margin
     - high at L = 3, medium at L = 2
     - phase per lane, coefficient rotation for mixed groups, requests ahead of
       the first tap
     - workload run at the chosen L and its compute-cycle goal
   * - R6
     - A 24-bit handshake cut configuration words
     - medium
     - the whole 32-bit slot crosses with its slot number
     - config run, coefficient words with nonzero low bytes read back
   * - R7
     - A stopped BCLK replays old audio, and its restart drives the step near
       zero
     - medium
     - source loss mutes the port and stops its phase, periods outside
       2,560 ± 3 cycles discarded, seeded again on restart
     - stop_restart run
   * - R8
     - A soft reset of port 0 cuts the channel it arrives on
     - medium
     - self-timed pulse, marker in every header, parser re-aligns and flags the
       lost word
     - soft_reset run, soft reset of port 0 followed by a packet
   * - R9
     - The exit run reaches neither a slip alignment nor phase 63, and phase 63
       tap 31 read the wrong neighbour
     - medium
     - first FSYNC of each port placed to cross the window start, one port at
       phase 63, zero neighbour for tap 31
     - workload run with assertions that each case was reached
   * - R10
     - Cell area too low and the west channel too small
     - medium
     - sizes derived again, west edge keeps only the receive logic
     - first synthesis, floorplan run
   * - R11
     - The end-based multicycle on the forwarded BCLK pairs the wrong edges
     - medium
     - ``-setup 0 -start`` and ``-hold -1 -start`` from the falling-edge
       registers
     - sign-off timing in func at both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Scan capture is untimed when the shift mode forces ``scan_en``
     - high
     - the shift mode sets only ``test_mode`` = 1 and leaves ``scan_en`` free,
       with no crossing exceptions
     - sign-off timing in shift at both corners
   * - 2
     - The source-loss timeout was longer than the read margin, so the phase
       could reach a missing sample
     - medium
     - timeout of 2,600 cycles checked at each tick, set point 1.125 frames
     - stop_restart run, including a 0.9-frame pause
   * - 3
     - Long runs use a kernel with 30 zero taps
     - medium
     - none, a dense kernel loads one word per frame and takes over 2,000
       frames, beyond the bench's time
     - open, listed as a miss
   * - 4
     - A lost configuration word can write a wrong coefficient
     - medium
     - CRC-32 check word on every packet, applied only on a match
     - config run
   * - 5
     - After a new seed the filter mixes old audio
     - medium
     - taps older than the last seed read zero
     - soft_reset and stop_restart runs

Release 1.2 review
------------------

Release 1.2 changes the implementation only (flat synthesis, a narrower bank
write bus, 56 more clock gates). Its plan was reviewed in the same way before
the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - Flat synthesis names the macro ``u_engine.u_bank0.u_sram.u_macro``, so
       the floorplan's bank and coefficient queries stop, the clock tree
       stage's receive clock-mux query matches nothing and skips its taps,
       and the channels lose the area of ABC's numbered gates
     - high
     - separator ``/``, every query stops its stage when it matches nothing
       or fewer objects than expected, channels sized from each unit's
       registers and the logic that computes their inputs
     - CI's placement run and floorplan check on the flat netlist; the clock
       tree stage stops on a copy with one mux renamed (5 found, 6
       expected); read-slack tables of the release run
   * - R13
     - A new gate whose enable is low during reset keeps its registers from
       reset in a run that starts with the reset synchronizer already
       released, so 95 of 96 route entries keep random values
     - high
     - every new gate's enable is ``load | gates_open``, open during reset and
       the cycle after, each register keeps its own load condition
     - CI's random-start exit runs on the RTL (a route-table gate without
       ``gates_open`` fails seeds 5 and 8), four-state reset check. Sign-off's
       gate-level runs pass that fault, because its flip-flop models act on a
       reset that is already low at time 0
   * - R14
     - A one-bit half select cannot form the initialization write's full
       mask, so all 512 initialization writes of each bank fail the SRAM
       model's check
     - high
     - two-bit half mask to ``bank_sram``, which forms ``A_DIN`` and ``A_BM``
     - the ``test_mode`` run's bank write check on RTL and both netlists, exit
       run from random starts
   * - R15
     - ``sg13g2_slgcp_1`` driving eight scan flops gives about 0.156 ns of
       clock slew at the slow corner, above the ECO stage's 0.15 ns
     - medium
     - a gate drives one clock buffer (the tree stage places a
       ``sg13g2_buf_16`` after every gate) or at most 4 flops
     - gate fanout in the clock tree stage's database, sign-off's
       ``clocks`` and ``electrical`` checks, the ECO stage's clock-slew log
   * - R16
     - Behind a gate, ``sdout`` and ``fsync`` load on the falling edge after
       the enable's cycle and send bit n + 1 in bit period n
     - medium
     - the 12 falling-edge transmit registers stay on ``clk``
     - bit-exact transmit comparison of every bench run on RTL and both
       netlists
