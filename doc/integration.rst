Integration
===========

Samarinda-ASRC is delivered as a full die, ``asrc_chip``, with its pad ring,
seal ring and fill around one hardened partition, ``asrc_core``. It takes six
TDM16 streams on the west pads, each on the clock of its source, and sends six
TDM16 streams on the east pads, clocked by the chip from its 122.88 MHz core
clock. The interface note gives the behaviour at the pins to the bit. This note
gives what a board or chip integrator needs beyond it.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` (variable
``HANDOFF``). The current views come from run signoff-16 (release 1.3):
every stage of run signoff-15 built again, with the chip's fill kept off the
partition's own fill (commit 107bb02), which passed sign-off at both levels,
also with ``--release``, and the kit's main deck and extra rules in tiles on
the chip GDS (``make drc-tiles``). ``make handoff`` was run on it from an empty
HOME and passed its view checks.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - from
   * - chip GDS with seal ring and fill
     - ``asrc_chip.gds``
     - ``flow/chip/stream.sh`` (``make chip``), a KLayout stream with the
       partition's GDS, the kit's ``sealring.py`` and our fill
     - ``build/chip/6_final.gds``
   * - chip netlist
     - ``asrc_chip.v``
     - ``write_verilog`` in ``flow/chip/4_route.tcl``, without fill cells
     - ``build/chip/4_route.v``
   * - chip SPEF, nominal and maximum RC
     - ``asrc_chip.nom_rc.spef``, ``asrc_chip.max_rc.spef``
     - OpenRCX with the platform's rules in ``flow/handoff/chip_extract.tcl``
     - ``build/chip/4_route.odb``
   * - chip SDC, one per mode
     - ``asrc_chip.func.sdc``, ``asrc_chip.shift.sdc``
     - the constraints note
     - ``constraints/``
   * - pad list
     - ``asrc_chip_pads.csv``
     - ``flow/handoff/pad_list.tcl``
     - the pad note and ``build/chip/4_route.odb``
   * - partition GDS with metal fill
     - ``asrc_core.gds``
     - KLayout stream of ``6_final.def`` (``make finish``)
     - ``build/flow/main/6_final.gds``
   * - partition abstract
     - ``asrc_core.lef``
     - ``write_abstract_lef`` in ``flow/8_views.tcl`` (``make views``)
     - ``build/flow/main/asrc_core.lef``
   * - partition Liberty, slow, typical and fast
     - ``asrc_core_slow.lib``, ``asrc_core_typ.lib``, ``asrc_core_fast.lib``
     - ``write_timing_model`` in ``flow/8_views.tcl``, one corner per session
     - ``build/flow/main/asrc_core_*.lib``
   * - partition netlist
     - ``asrc_core.v``
     - ``write_verilog`` in ``flow/7_finish.tcl``, without fill cells
     - ``build/flow/main/6_final.v``
   * - partition SPEF, nominal and maximum RC
     - ``asrc_core.nom_rc.spef``, ``asrc_core.max_rc.spef``
     - ``flow/6_extract.tcl`` (``make route``)
     - ``build/flow/main/6_final.spef``, ``6_final_slow.spef``
   * - partition SDC, one per mode
     - ``asrc_core.func.sdc``, ``asrc_core.shift.sdc``
     - the constraints note
     - ``constraints/``
   * - bank read slack
     - ``bank_read_slack.txt``
     - ``flow/handoff/bank_slack.tcl``
     - ``build/flow/main/6_final.odb`` and both SPEF files
   * - notes
     - ``integration.rst``, ``floorplan.rst``
     - this note and the floorplan note
     - ``doc/``

The Liberty views are corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The slow view is timed with the maximum-RC SPEF and the
others with the nominal one.

Two parasitic corners are handed over for each level. The chip flow writes no
SPEF of its own, so the chip's pair is extracted from its routed database with
the same rules and factor as the partition's. Sign-off extracts both levels
again for its own timing.

.. list-table::
   :header-rows: 1

   * - corner
     - files
     - extraction
     - timed with it in the flow
   * - nominal
     - ``asrc_core.nom_rc.spef``, ``asrc_chip.nom_rc.spef``
     - OpenRCX with the platform's ``rcx_patterns.rules``, which are the kit's
       reference rules
     - typical and fast corners
   * - maximum RC
     - ``asrc_core.max_rc.spef``, ``asrc_chip.max_rc.spef``
     - the nominal extraction with 1.17 times its capacitance at equal
       resistance (the constraints note, section Clocks)
     - slow corner

No minimum-RC extraction is handed over. The kit's reference rules are nominal
only. The kit also holds minimum, nominal and maximum rule sets made with
open-source tools, which its own LibreLane setup leaves switched off, and they
do not agree with the reference rules. On the signoff-4 partition their minimum
set gives 1,096 pF of net capacitance in total, against 470 pF from the nominal
file and 550 pF from the maximum-RC file, so a file extracted with it would not
be a minimum beside the other two. Hold is timed with the nominal files, as in
the flow.

The partition's SDC files take their port budgets from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``, which a session must be able to source. The chip's
files stand alone.

``make handoff`` works on the databases as they stand, and ``HANDOFF_RUN``
must name the run that built them (``HANDOFF_RUN=signoff-16 make handoff``).
``MANIFEST`` gives that name for every view taken from a database, and
``checkout`` for the files copied from the repository.

The target behaves as follows:

- A missing database is built first (``make final``, then ``make chip``). The
  chip is then built from the partition's views as they are, so it never
  starts a rebuild of the partition.
- An existing database is never rebuilt, even where a source has changed
  since, because its views would then no longer be the ones that sign-off
  judged. ``MANIFEST`` lists every source whose hash differs from those in
  the stamps of either level's flow and every modified file of the checkout,
  with the hash of each view. A chip folder without stamps (built before the
  chip flow had them, as in signoff-6) is compared by date instead, and the
  manifest says so.
- It stops if a view is older than the database beside it, if the chip was
  built from another partition (the partition's LEF and GDS hashes in the
  chip's stamps against the views handed over, so a chip folder without
  stamps stops here), or if the committed pad list differs from the chip's
  database.
- The views are gathered in ``build/handoff.partial`` and checked by
  ``flow/handoff/check_views.sh``. Each must exist, be non-empty and have the
  right content (GDS header and top cell, seal ring and fill in the chip GDS,
  the macro in the LEF, the cell in each Liberty file, the design in each
  SPEF, a clock in each SDC, 66 pads, all eight memories in the slack tables).
  Only then do they replace the last hand-off.

Pads
----

``doc/pad_list.csv`` is the pad list as integration reads it, one row per pad.
It is generated by ``make pad-list`` from the pad note, through the same reader
that the chip floorplan uses, and checked against the routed chip, where each
pad must have the cell, side and place that the note gives. The columns are:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``side``, ``order``
     - pad row and place in the row, counted from north to south on the west
       and east rows and from west to east on the north and south rows
   * - ``name``
     - the chip port, or the supply of a supply pad
   * - ``instance``, ``cell``
     - pad instance in the chip netlist and its ``sg13g2_io`` cell
   * - ``direction``
     - ``in``, ``out`` or ``supply``
   * - ``supply``
     - ``IOVDD`` for a signal pad, which switches at the IO level, and the net
       that a supply pad brings in
   * - ``core_pin``
     - the partition pin on the pad's core side, ``VDD`` or ``VSS`` for a core
       supply pad, ``-`` for an IO supply pad

The core supply is 1.2 V (``VDD``, ``VSS``) and the IO supply 3.3 V
(``IOVDD``, ``IOVSS``), as in the kit's pad library. Four core supply pairs sit
at the ends of the north and south rows, and each row has one IO pair.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - use
   * - ``clk``
     - 122.88 MHz (8.138 ns), 25 MHz (40 ns) in scan shift
     - board oscillator
     - every core register, the transmit ports, the receive domains in
       ``test_mode``
   * - ``rx0_bclk`` .. ``rx5_bclk``
     - 24.576 MHz, within ±500 ppm of the core
     - the source of each receive port
     - that port's shift register and frame detection
   * - ``tx0_bclk`` .. ``tx5_bclk``
     - ``clk`` / 5, two core cycles high and three low
     - generated in the chip, forwarded with the data
     - the receiving device's bit clock

- The output rate is 48 kHz = ``clk`` / 2,560. The tolerances of the core
  clock and of a source add, so a board with a ±100 ppm core oscillator leaves
  ±400 ppm for its sources.
- Offsets beyond ±500 ppm are not specified. Frame periods outside
  2,560 ± 3 core cycles (about ±1,170 ppm) are discarded by the tracker.
- The receive clocks have no phase relation to ``clk`` or to each other. Every
  crossing into the core passes a two-flop synchronizer, as set out in the
  constraints note, section Crossings.
- The six transmit ports share one frame, so their FSYNCs rise together.
- In signoff-3 the ``clk`` pad adds 0.33 ns at the slow corner, and sign-off
  gives the partition a mean clock latency of 2.32 ns.

Resets
------

- ``rst_n`` is active low. It asserts asynchronously and clears the chip as soon
  as it falls, and every output is low while it is low.
- Its release is synchronized in each domain, by ``reset_sync`` for ``clk``
  and by a two-stage synchronizer in each receive BCLK domain. The core counts
  cycles from the third ``clk`` edge after the release, one edge after the
  transmit BCLK registers leave reset. A receive domain leaves
  reset two edges of its own BCLK after the release, so its source must run.
- A soft reset clears one receive port without touching the rest (the
  interface note, section Resets).
- With ``test_mode`` high, ``rst_n`` reaches every register directly and the
  soft resets have no effect. In shift mode ``rst_n`` is timed as a tester
  input against ``clk``.

Port budgets
------------

These are the budgets at the chip's pins, from the specification's limits and
the chip's own SDC files. The partition's budgets follow from them through the
pad cells and are derived in the constraints note, section Port budgets.

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - reference
     - budget at the pin
     - load or driver
   * - ``rx*_sdin``, ``rx*_fsync``
     - func
     - falling ``rx*_bclk`` at its pin
     - valid within 12 ns and held for 2 ns (input delay 2.0 to 12.0 ns)
     - ``sg13g2_buf_4``
   * - ``tx*_sdout``, ``tx*_fsync``
     - func
     - falling ``tx*_bclk`` at its pin
     - change 0 to 8 ns after the fall (output delay 0.0 and -8.0 ns)
     - 10 pF
   * - ``tx*_bclk``
     - func
     - generated from ``clk``
     - none, it is the reference of its port
     - 10 pF
   * - ``irq``, ``lock``
     - func
     - rising ``clk`` at its pin
     - settle within two core periods (output delay 0.0 and -8.138 ns)
     - 10 pF
   * - ``scan_in[3:0]``
     - func
     - rising ``clk`` at its pin
     - input delay 0.0 to 0.5 ns, held low by the board
     - ``sg13g2_buf_4``
   * - ``rst_n``
     - func
     - none
     - reaches every reset synchronizer within one core period
     - ``sg13g2_buf_4``
   * - every input but ``clk`` and ``test_mode``
     - shift
     - rising ``clk`` at its pin
     - driven 4.0 to 8.0 ns after the edge
     - ``sg13g2_buf_4``
   * - every output
     - shift
     - rising ``clk`` at its pin
     - stable from the edge until 8.0 ns before the next
     - 10 pF

``scan_out`` has no budget in functional operation, because ``test_mode`` = 0
holds it low through its gate in the partition. The views keep the arcs to
``scan_out`` for shift (the constraints note, section Flow and views); those
of signoff-4 and earlier runs had none.

Power
-----

The static IR drop may reach 3% per rail, shared between the levels because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - signoff-16
   * - ``asrc_core``
     - supply pins to the cell rails and macro pins
     - 1%
     - 0.14% (1.71 mV on VDD) at 43.90 mW, dense case from frame 34
   * - ``asrc_chip``
     - supply pads to the partition's supply pins
     - 2%
     - 0.36% (4.28 mV on VSS) at 71.75 mW

The partition's supply pins are its TopMetal1 straps, which run north to south
from y = 30.02 um to 1,875.10 um of its 1,905.12 um height.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - width (um)
     - first strap at x (um)
     - pitch (um)
   * - ``VDD``
     - 24
     - 2.2
     - 80.54
     - 75.6
   * - ``VSS``
     - 25
     - 2.2
     - 42.74
     - 75.6

The abstract blocks Metal1 to TopMetal1 over the whole partition, so the chip
joins these straps from TopMetal2 only. The chip note describes that grid.

The partition's LEF carries antenna data for its pins, written from the
routed database when the views are made: ``ANTENNAGATEAREA`` on each input pin
(the largest gate area that the pin drives inside), ``ANTENNADIFFAREA`` on each
output pin (its driver's diffusion), and the partial metal and cut areas of
the pin's net by layer. A top that reads the LEF can therefore judge the wires
that it adds to a pin. The chip also places a diode beside every partition
input (the chip note, section Signal routing), which predates the data.

Board
-----

- Inputs switch at the 3.3 V IO level. Sign-off drives every input through a
  ``sg13g2_buf_4``, which gives edges of 0.40 ns at the pad at the slow corner
  (signoff-3). A slower driver on the board uses up part of the input budgets
  above.
- Every output uses the 30 mA pad and may see at most 10 pF, trace and
  receiver included. Into 10 pF its edges take 2.44 ns rising and 2.55 ns
  falling at the slow corner (signoff-3).
- Receive SDIN and FSYNC must change after BCLK falls. The chip samples them
  on the rising edge. FSYNC is high for the bit clock that carries bit 31 of
  slot 0, and a longer pulse is also accepted.
- The lock pin covers the ports enabled in ``PORT_ENABLE``, all six after
  reset. A board that leaves a port unused clears its bit, or ``lock`` stays
  low.
- The transmit ports are clock masters. Their BCLK is high for 16.3 ns and low
  for 24.4 ns, so the receiving device must accept a 40% duty cycle. The
  design places each change of SDOUT and FSYNC 4 to 5 ns after the BCLK fall.
  The receiver samples on the rising edge.
- Slot 15 of port 0 carries configuration answers and not audio.
- ``test_mode``, ``scan_en`` and ``scan_in`` must be held low in functional
  operation.

Configuration channel
---------------------

The host sends one 32-bit word per frame in slot 15 of receive port 0 and reads
the answers in slot 15 of transmit port 0. Zero is the idle word. A packet is a
header, its data words and a CRC-32 check word over the header and data, as
set out in the interface note, section Configuration channel.

A packet of h words takes h frames. A write is accepted shortly after the next
port 0 frame start and takes effect at the following tick. A read answers from
slot 15 of the transmit frame in which that tick falls, one word per frame, and
the next read must wait until the answer is complete. In our reading the answer
header repeats the opcode and argument of the read.

.. list-table::
   :header-rows: 1

   * - purpose
     - words from the host
     - answer
   * - route input channel 3 to output slot 17 (port 1, slot 1)
     - ``A5100011 00000003 5F7DB68A``
     - none
   * - leave port 5 out of the lock pin (``PORT_ENABLE`` = 0x1F)
     - ``A5300002 0000001F B681A22A``
     - none
   * - clear all interrupt flags (``IRQ_STATUS`` = 0xF)
     - ``A5300004 0000000F 487E35C3``
     - none
   * - read ``LOCK_STATUS``, all six ports locked
     - ``A5400006 473E1C57``
     - ``5A400006 0000003F D3E8B927``
   * - write coefficient word 8 (phase 1, taps 0 to 3 = 256, 16,128, 0, 0)
     - ``A5200008 00000000 3F000100 FC5FAAF1``
     - none
   * - read coefficient word 8 with the default kernel
     - ``A5600008 40A52CBD``
     - ``5A600008 00000000 3F000100 D94C0487``

A full kernel is 512 coefficient words of four packet words each, 2,048 frames
or about 43 ms. While it loads, the outputs use a mix of old and new
coefficients.

Power-up
--------

1. Hold ``test_mode`` and ``scan_en`` low. Bring up the supplies and ``clk``
   with ``rst_n`` low. ``rst_n`` clears the chip as soon as it falls.
2. Release ``rst_n``. The core counts cycles from the third ``clk`` edge after
   the release, and the transmit ports start at once with frames of zeros.
3. For the first 512 cycles (4.2 us) the chip clears its memories and loads the
   default kernel, a two-tap linear interpolator. Receive data is ignored until
   then.
4. The first frame start of each port after that arms its tracker, and the next
   tick seeds it. The port locks at the fourth tick after the seed. With all
   enabled sources running from the start, ``lock`` rises by the 13,732nd
   rising edge of ``clk`` after the release (about 112 us), and the lock-change
   flag raises ``irq``.
5. Until a port locks, its channels output zero. Taps older than the seed read
   zero, so a 32-tap kernel settles 32 frames after the seed.

Open items
------------

These items are known:

- The kit's slow-corner Liberty limits the load of ``sg13g2_IOPadOut30mA`` to
  2.63 pF, below the 10 pF board load of the output pads. Their delay tables
  reach 30 pF, so sign-off holds the pad pins to those tables instead.
