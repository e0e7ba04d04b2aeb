Constraints
===========

Samarinda-ASRC is timed at two levels and in two modes. The ports of
``asrc_core`` are the core-side pins of the pad cells, and the ports of
``asrc_chip`` are the pads. Each level has one SDC file per mode in
``constraints/``.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
     - read by
   * - ``asrc_core.func.sdc``
     - ``asrc_core``
     - func
     - the flow and sign-off
   * - ``asrc_core.shift.sdc``
     - ``asrc_core``
     - shift
     - sign-off
   * - ``asrc_chip.func.sdc``
     - ``asrc_chip``
     - func
     - sign-off
   * - ``asrc_chip.shift.sdc``
     - ``asrc_chip``
     - shift
     - sign-off

The crossings between the receive domains and ``clk`` lie inside the core, so
their exceptions stand in the core's functional file only. The chip sees the
core through its timing views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - created on
     - period (ns)
     - rises, falls (ns)
   * - ``clk``
     - func
     - port ``clk``
     - 8.138
     - 0, 4.069
   * - ``clk``
     - shift
     - port ``clk``
     - 40.0
     - 0, 20.0
   * - ``rx0_bclk`` .. ``rx5_bclk``
     - func
     - ports ``rx*_bclk``
     - 40.669
     - 0, 20.335
   * - ``tx0_bclk`` .. ``tx5_bclk``
     - func
     - ports ``tx*_bclk``, master ``clk``
     - 40.690
     - 0, 16.276

- The receive clocks are 24.576 MHz plus 500 ppm. They have no phase relation
  to ``clk`` or to each other. No clock group or false path separates them,
  and every path between them and ``clk`` is bounded (see Exceptions).
- Each transmit clock is ``create_generated_clock -source [get_ports clk]
  -edges {1 5 11}`` on its output port. It rises with the first rising edge of
  ``clk``, falls with the third and rises again with the sixth, so it is high
  for two core cycles and low for three. Because it is created on the port,
  its latency includes the BCLK register in ``tx_port`` and, at the chip, the
  output pad. No register is clocked by it.
- In shift mode only ``clk`` exists. ``test_mode`` switches the clock muxes
  ``u_rx_clock0`` .. ``u_rx_clock5`` to ``clk``, so the receive registers
  belong to ``clk``, and ``tx*_bclk`` is an ordinary output.

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty. Cell and net
delays are derated by 5% both ways, on clock and data paths alike. Before the
clock tree the clocks are ideal. After it the flow sets ``clock_tree_built`` to
1 and reads the file again, and the clocks are then propagated.

Sign-off times the slow corner with maximum RC. On 31 nets of route-2's worst
setup paths its wire capacitance was 1.12 to 1.17 times the flow's nominal
extraction, while resistance matched, so the flow's extraction stage writes a
second SPEF with 1.17 times the capacitance. The ECO rounds, the final report
and the slow timing view use it. The fast corner uses the nominal file. The
last ECO round also times setup with the kit's own standard-cell Liberty
(revision 0.1.4) on the same file, beside the platform's 0.1.3 that every
other stage and sign-off read.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - exceptions
   * - func
     - 0
     - 0
     - ``clk``, ``rx*_bclk``, ``tx*_bclk``
     - transmit multicycle, reset bound, crossing bounds, ``scan_out`` held
       at 0 at the chip
   * - shift
     - 1
     - free
     - ``clk`` at 40 ns
     - none

Shift mode leaves ``scan_en`` free so that both shift and capture paths are
timed. The asynchronous crossings become paths inside ``clk`` in that mode and
are timed like any other, at both corners.

Drivers and loads
-----------------

- Every input is driven by ``sg13g2_buf_4``.
- Every chip output carries the 10 pF board load.
- Every core output carries 0.1 pF. This is the input of the output pad
  (37 fF at the slow corner, 42 fF at the fast one) and about 60 fF of route
  from the core's edge to the pad.
- The input pads have a bidirectional terminal in the netlist, so the chip
  files name their input and output ports rather than take them from
  ``all_inputs`` and ``all_outputs``.

Port budgets
------------

At the chip a budget counts from the clock's edge at its pin, as the
specification's limits do. At the core, sign-off counts a budget from the mean
clock arrival at the registers, so the core files take their reference from
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``. Before the tree this is the
clock itself, and after it a register clock pin near the mean. The transmit
outputs differ because their clock is forwarded on the port itself, so at both
levels they count from the ``tx*_bclk`` pin, with no reference pin.

We carry each chip budget through the pad cells to get the core's figure, with
the kit's Liberty at both corners and the 5% derate, and round it to 0.1 ns on
the stricter side. The pad delays below were taken in OpenSTA with the input
slew that ``sg13g2_buf_4`` gives into a pad. Where the core figure would become
easier by the core's own clock insertion delay, we allow 1.5 ns for that delay.
This allowance is an estimate until the first clock tree is built, and the
chip-level timing checks the real value.

.. list-table:: pad delays (ns)
   :header-rows: 1

   * - pad
     - load
     - slow rise
     - slow fall
     - fast rise
     - fast fall
   * - ``sg13g2_IOPadIn``
     - 50 fF at ``p2c``
     - 0.16
     - 0.82
     - 0.07
     - 0.45
   * - ``sg13g2_IOPadOut30mA``
     - 10 pF at ``pad``
     - 4.11
     - 3.91
     - 1.83
     - 1.46

.. list-table:: budgets (ns, min and max of the port delay)
   :header-rows: 1

   * - ports
     - mode
     - clock edge
     - chip
     - core
   * - ``rx*_sdin``, ``rx*_fsync``
     - func
     - ``rx*_bclk`` falling
     - input 2.0, 12.0
     - input -0.3, 12.1
   * - ``tx*_sdout``, ``tx*_fsync``
     - func
     - ``tx*_bclk`` falling
     - output 0.0, -8.0
     - output -0.4, -7.3
   * - ``irq``, ``lock``
     - func
     - ``clk`` rising
     - output 0.0, -8.138
     - output 0.0, 6.0
   * - ``scan_out[3:0]``
     - func
     - none, held at 0
     - none
     - none
   * - ``scan_in[3:0]``
     - func
     - ``clk`` rising
     - none
     - input 0.0, 1.0
   * - ``tx*_bclk``
     - func
     - ``clk`` rising
     - none
     - output 0.0, 0.0
   * - ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``rx*_sdin``, ``rx*_fsync``
       (and ``rx*_bclk`` at the chip, which the tester holds)
     - shift
     - ``clk`` rising
     - input 4.0, 8.0
     - input 2.4, 8.8
   * - every output
     - shift
     - ``clk`` rising
     - output 0.0, 8.0
     - output 0.0, 14.0

Receive ports
~~~~~~~~~~~~~

SDIN and FSYNC change after BCLK falls and are sampled at the next rising edge,
so the input delay counts from the falling edge (``-clock_fall``). At the pins
this leaves 20.33 - 12.0 = 8.3 ns of setup and 20.33 + 2.0 = 22.3 ns of hold.
The BCLK fall passes the slow falling arc of its input pad while a data bit may
pass the fast rising arc, so at the core the data can arrive up to 0.71 ns
earlier against BCLK than at the pins, and at most 0.08 ns later. The core's
minimum is 2.0 - 0.71 - 1.5 = -0.21, rounded to -0.3, and its maximum is
12.0 + 0.08, rounded to 12.1.

Transmit ports
~~~~~~~~~~~~~~

The specification lets SDOUT and FSYNC change 0 to 8 ns after BCLK falls, at
the pins and into 10 pF. With the output delay on the falling edge of the
forwarded clock, ``-min 0.0`` keeps a change after the fall and ``-max -8.0``
keeps it within 8 ns of it. The design changes them half a core period
(4.069 ns) after the fall, which leaves about 4 ns on either side. BCLK and
data leave through the same 30 mA pad into the same load, but their rising and
falling arcs differ, so a change can move from 0.39 ns earlier to 0.61 ns
later at the pins than at the core. The core window is therefore 0.39 to
7.39 ns, written as ``-min -0.4`` and ``-max -7.3``.

Status outputs
~~~~~~~~~~~~~~

``irq`` and ``lock`` are levels that a host reads through its own
synchronizers, and no host clock is related to ``clk``. The specification's
limits give each change two core periods, judged at the pin into 10 pF. At the
chip this is ``-min 0.0`` and ``-max -8.138`` against ``clk``, which moves the
required time of the setup check to the second rising edge after launch
without an exception. The 30 mA pad takes up to 4.3 ns into 10 pF and the core
clock's insertion delay after the tree is about 2.5 ns (run route-1), so the
core's own budget of 6.0 ns is stricter than the chip needs. Around route-3's
partition ``lock``, the worse of the two, meets the chip budget with 6.56 ns
to spare at the slow corner (run chip-grid-1).

In func mode ``test_mode`` = 0 holds each ``scan_out`` at 0 through its gate
inside the partition, so the pins take no budget. The partition's timing view
cannot show the gate, so the chip's functional file states the pins as
constants (see Exceptions). Route-3's partition predates the gate, so around it
the chip still sees chains that end on receive registers.

In func mode ``scan_in`` reaches only the scan data pins, which ``scan_en`` = 0
deselects, but the flops' scan data arcs are still timed. The chains open with
the falling-edge transmit registers (so no lockup latch is needed), which
leaves half a core period from the pin, so the core budget is 1.0 ns. The
forwarded ``tx*_bclk`` outputs are the reference of their own port's data. Their
budget against ``clk`` (output 0.0 both ways) only keeps each BCLK's
clk-to-pin delay within one core period, and keeps every output constrained for
the flow's ``check_setup``.

Scan test
~~~~~~~~~

We assume a tester that drives its inputs from 10% to 20% of the 40 ns period
after ``clk`` rises at the pin (4.0 to 8.0 ns) and strobes the outputs 20% of
the period before the next rising edge (``-max 8.0``), with no change before
the edge (``-min 0.0``). The 4 ns minimum keeps the inputs clear of the clock
insertion delay at the chip, so they need no hold buffers there. ``rst_n`` is
one of these inputs in shift mode, because ``test_mode`` passes it straight to
every register's reset, and its recovery and removal are timed against
``clk``. ``rx*_bclk`` has no budget in this mode, since the clock muxes block
it.

At the core the inputs may arrive 0.02 ns earlier and 0.71 ns later against
``clk`` than at the pins, which gives 4.0 - 0.02 - 1.5 = 2.48, rounded to 2.4,
and 8.0 + 0.71, rounded to 8.8. The outputs get 8.0 + 0.17 + 4.32 + 1.5 =
13.99, rounded to 14.0.

Exceptions
----------

Every exception has its reason in a comment right above it. Sign-off lists the
multicycle paths as in need of the project's own proof, which the table names.

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
     - proof or coverage
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func, both levels
     - both pins are held low in functional operation, so the clock muxes
       pass ``rx*_bclk`` and the scan muxes take functional data
     - the interface note, section Pins, and the power-up sequence of the
       integration note
   * - ``set_case_analysis 0`` on ``scan_out[3:0]``
     - chip func
     - ``test_mode`` = 0 holds every ``scan_out`` low through its gate in the
       partition, which the partition's timing view cannot show
     - the partition's own sign-off, where the gate is visible, and the
       interface note, section Pins
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift, both levels
     - scan test runs with ``test_mode`` high, and ``scan_en`` stays free so
       that shift and capture are both timed
     - sign-off timing in shift at both corners, and the scan shift simulation
   * - ``set_multicycle_path -setup 0 -start`` and ``-hold -1 -start`` from
       falling ``clk`` to ``tx*_sdout`` and ``tx*_fsync``
     - func, both levels
     - the data change is judged against its own BCLK fall (below)
     - ``tx_port`` loads these registers only at the falling edge in bit phase
       2, and the testbench fails any change of ``tx*_sdout`` or ``tx*_fsync``
       outside 0 to 8,000 ps after ``tx*_bclk`` falls
   * - ``set_max_delay 8.138 -ignore_clock_latency -from rst_n``
     - func, both levels
     - ``rst_n`` only clears the reset synchronizers, whose release is timed
       in their own domains (below)
     - sign-off's reset crossing check, and the testbench run that resets the
       core in mid-traffic
   * - ``set_max_delay 12.207 -ignore_clock_latency`` from ``rxP_bclk`` to
       ``clk``, with ``set_false_path -hold``
     - core func, one pair per port
     - toggles into two-flop synchronizers, and words held until acknowledged
       (below)
     - sign-off's synchronizer and qualified-data checks, and the workload,
       skew and stop_restart runs
   * - ``set_max_delay 8.138 -ignore_clock_latency`` from ``clk`` to
       ``rxP_bclk``, with ``set_false_path -hold``
     - core func, one pair per port
     - acknowledge toggle and soft reset into synchronizers of the BCLK domain
       (below)
     - sign-off's synchronizer and reset checks, and the soft_reset run

Transmit multicycle
~~~~~~~~~~~~~~~~~~~

In the timer's frame ``tx*_bclk`` falls at 16.276 ns, with the fifth edge of
``clk``. The SDOUT and FSYNC registers are clocked by every falling edge of
``clk``, but their data changes only at 20.345 ns, the falling edge in bit
phase 2. Both checks must compare that change with the BCLK fall at 16.276 ns.

- With no multicycle, setup pairs the launch at 12.207 ns with the fall at
  16.276 ns. That launch never changes the pin, and the check is one core
  period too easy.
- The end-based form (``-setup 0`` alone) moves the capture back one BCLK
  period, to -24.414 ns for setup and -16.276 ns for hold. This is finding R11
  of the design review.
- ``-setup 0 -start`` moves the launch forward to 20.345 ns instead, and
  ``-hold -1 -start`` keeps the hold launch there, so both checks use the pair
  20.345 ns against 16.276 ns.

On the first synthesized netlist, read through the chip's pads with a timing
view of the core, ``tx0_sdout`` gave these slacks (ns):

.. list-table::
   :header-rows: 1

   * - form
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - no multicycle
     - 11.83
     - 2.69
     - 11.09
     - 3.94
   * - end-based
     - -28.86
     - 35.24
     - -29.61
     - 36.49
   * - start-based, as written
     - 3.69
     - 2.69
     - 2.95
     - 3.94

``-fall_from [get_clocks clk]`` names the launching edge rather than the
registers, so the exception holds at the chip, where the registers lie inside
the core's view.

Crossings
~~~~~~~~~

Each ``rx_port`` launches its slot word (``word_data``, ``word_slot``) and its
two toggles (``frame_toggle``, ``word_toggle``) on BCLK. In ``rx_crossing``
the toggles pass the ``sync_cell`` instances ``u_frame_sync`` and
``u_word_sync``. The word is not registered on the ``clk`` side. It stays in
the port's registers until ``ack_toggle`` returns through ``u_ack_sync``, and
the core loads it in the cycle in which ``word_valid`` is high, two ``clk``
edges after the first stage took the toggle. With T = 8.138 ns, the word is
therefore safe while its path plus setup stays below 2T less the skew between
the first stage and the loading registers. We bound every path from a receive
clock to ``clk`` at 1.5T = 12.207 ns, which leaves half a period for that skew.
``-ignore_clock_latency`` drops the insertion delays of both clocks, which have
no phase relation anyway, and hold across the crossing is cut for the same
reason.

In the other direction ``ack_toggle`` enters ``u_ack_sync`` in the port, and
the soft reset clears the port's ``u_reset_sync`` through ``port_rst_n``. Both
are bounded at one core period, far below the 40.7 ns BCLK period, so neither
costs the port an extra BCLK edge.

``rst_n`` reaches only the clear pins of ``u_reset_sync`` in the core and in
each receive port, because ``test_mode`` = 0 blocks its bypass. The release of
each synchronizer is timed in its own domain. We bound the pin's path at one
core period, so that every domain enters reset within one cycle of the pin.

Flow and views
--------------

- The flow reads ``asrc_core.func.sdc``. After the clock tree it must set
  ``::clock_tree_built`` to 1 and read the file again, so that the port
  budgets move to their reference pins.
- The functional file holds ``scan_en`` at 0, so it gives shift paths no hold
  repair. Those need a hold pass with ``asrc_core.shift.sdc``.
- ``write_timing_model`` relates the ``tx*_bclk`` arcs of a view to the
  generated clock on the same pin, which leaves the chip's own generated
  clocks without a path from ``clk``. The core's views are written after
  ``delete_generated_clock`` on ``tx*_bclk``, which gives arcs from ``clk``.
- A functional view times the receive pins against ``rx*_bclk``, which does
  not exist in shift mode, so the chip's shift mode needs a view written with
  the shift file.
- With the ``scan_out`` gates in place, a view written with ``test_mode`` = 0
  has no arcs to ``scan_out``. The chip's shift mode then cannot time the
  chains' last stage, and signoff-4 found all four pins unconstrained there.
  The views are therefore written with the constant on every load of the
  ``test_mode`` tree except the four gates, which keeps the clock muxes and
  reset bypasses in their functional setting and gives each ``scan_out`` an
  arc from ``clk`` and one from ``test_mode``. The chip's functional file
  holds the ``scan_out`` pins at 0 instead.

Expected warnings
-----------------

``check_setup -verbose`` in OpenSTA reports these items on the synthesized
netlist. None of them leaves a path untimed.

.. list-table::
   :header-rows: 1

   * - warning
     - ports or pins
     - reason
   * - input without ``set_input_delay``
     - ``rst_n`` (func)
     - bounded by ``set_max_delay``
   * - input without ``set_input_delay``
     - ``rx*_bclk`` (shift)
     - blocked by the clock muxes
   * - register clock pins with several clocks
     - receive registers (func)
     - the check ignores case analysis at the clock muxes, and the timer
       applies it, so no path reaches them from ``clk``
