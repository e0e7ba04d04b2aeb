activity-1: load enables in the power window
============================================

Before adding clock gates we counted how often each register group loads in the window that sign-off takes its
power from, the long ``dense`` case from 709,000 ns to its end. ``tests/power/run.sh`` builds the locked testbench
with Verilator as ``tb/run_bench.sh`` does, with a monitor (``tests/power/enable_activity.sv``) as the new top that
reaches into ``dut.u_core`` by hierarchical names. It runs ``dense`` once (seed 1) and prints, for each group, the
fraction of ``clk`` cycles in which the load enable is high and the fraction in which some register of the group
changes. The RTL is release 1.1's (commit 5b3aecb). The run took 11 s, building included.

.. code-block:: text

   case dense, 709008 ns to 1521254 ns, 99810 clk cycles
   ACTIVITY PASS 173 groups

Results
-------

Each row names the enable that a gate would take. Groups that load in every cycle are marked "every cycle", and
their second column shows how often the contents change. Rows that are the same for every port or bank are shown
once.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - flops
     - enabled
     - changed
   * - ``route_table``
     - whole table (``route_write``)
     - 672
     - 0
     - 0
   * - ``route_table``
     - each of the 96 entries (``route_write`` and address match)
     - 7
     - 0
     - 0
   * - ``config_unit``
     - ``host_word`` (slot 15 word of port 0)
     - 32
     - 0.00039
     - 0
   * - ``config_unit``
     - host flags, every cycle
     - 5
     - 1
     - 0.00234
   * - ``config_unit``
     - parser state, data words and CRC
     - 121
     - 0.00117
     - 0
   * - ``config_unit``
     - pending command
     - 21
     - 0.00078
     - 0
   * - ``config_unit``
     - gain, lock levels, ``PORT_ENABLE``, ``IRQ_MASK``, soft reset, coefficient access flags
     - 45
     - 0
     - 0
   * - ``config_unit``
     - ``irq_status`` and ``irq``, every cycle
     - 5
     - 1
     - 0
   * - ``config_unit``
     - ``lock`` (``update_done``)
     - 1
     - 0.00039
     - 0
   * - ``config_unit``
     - answer sequence
     - 121
     - 0.00117
     - 0
   * - ``config_unit``
     - read staging and selected values, every cycle
     - 68
     - 1
     - 0.00078
   * - ``tx_port``, each port
     - ``next_word`` (``load``)
     - 32
     - 0.00625
     - 0.00625
   * - ``tx_port``, each port
     - ``shift`` (``bit_phase == 2``)
     - 32
     - 0.20000
     - 0.140 to 0.151
   * - ``tx_port``, each port
     - ``bclk``, every cycle
     - 1
     - 1
     - 0.40000
   * - ``read_scheduler``
     - window snapshot (``window_start``)
     - 192
     - 0.00039
     - 0.00039
   * - ``read_scheduler``
     - group count, active flag and lane setup (``group_load``)
     - 49
     - 0.01915
     - 0.01915
   * - ``read_scheduler``
     - tap count (``active``)
     - 5
     - 0.60018
     - 0.60018
   * - ``read_scheduler``, each bank
     - request address (``wanted``)
     - 9
     - 0.10308
     - 0.10308
   * - ``read_scheduler``
     - request valid and lane control, every cycle
     - 26
     - 1
     - 0.60057
   * - ``coef_reader``
     - request group, active flag and phase (``request_load``)
     - 13
     - 0.01915
     - 0.01915
   * - ``coef_reader``
     - request position (``request_active``)
     - 5
     - 0.60018
     - 0.60018
   * - ``coef_reader``
     - SRAM address (request, initialization or configuration access)
     - 9
     - 0.30009
     - 0.30009
   * - ``coef_reader``
     - SRAM write data (initialization or configuration access)
     - 64
     - 0
     - 0
   * - ``coef_reader``
     - ``lower_next``
     - 64
     - 0.15005
     - 0.15005
   * - ``coef_reader``
     - ``lower_word`` and ``upper_word``
     - 128
     - 0.15005
     - 0.15005
   * - ``coef_reader``
     - selection group, last-phase flag and ``lane_alpha``
     - 32
     - 0.03790
     - 0.02149
   * - ``coef_reader``
     - tap count (``select_active``)
     - 5
     - 0.60018
     - 0.60018
   * - ``coef_reader``
     - ``capture``, every cycle
     - 64
     - 1
     - 0.30009
   * - ``bank_writer``, each port
     - pending sample (``word_valid``)
     - 37
     - 0.00625
     - 0.00625
   * - ``bank_writer``, each bank
     - offered write (free and chosen)
     - 34
     - 0.00625
     - 0.00625
   * - ``bank_writer``, each bank
     - accepted write (``bw_accept``)
     -
     - 0.00625
     -
   * - ``bank_port``, each bank
     - stage 1 address (request, initialization or accepted write)
     - 9
     - 0.10933
     - 0.109
   * - ``bank_port``, each bank
     - stage 1 write data and mask (initialization or accepted write)
     - 128
     - 0.00625
     - 0.00625

The write rate of the bank ports is one cycle in 160, as the plan derives from 4.6 million writes a second. No
configuration packet arrives in the window, so the configuration groups only see the tick, the frame start and
slot 15's word of port 0, each once in 2,560 cycles. Every group above except the tap and position counts, the every-cycle
registers and ``bclk`` loads in well under half of the cycles.

The transmit ``bclk`` register toggles in 40% of the cycles but loads in all of them. It drives its pad, and a gate
for one flop costs about as much clock power as the flop, so it stays on ``clk``.

Checks of the monitor
---------------------

- A copy of the RTL with ``chosen_valid`` renamed in ``bank_writer`` stops the build (``Can't find definition of
  'chosen_valid' in dotted variable/method``, ``ACTIVITY FAIL: build``).
- ``ACTIVITY_ARGS=+from_ns=2000000`` starts the window after the end of the case, and the run fails with
  ``ACTIVITY FAIL empty window``.
- A copy of the monitor with the width of the configuration register group set to 44 fails on Verilator's width
  warning (``ACTIVITY FAIL: width mismatch in the monitor``).
- The script also fails when the bench does not pass the case, and when a group counts a different number of cycles
  than the window.

Not covered: only the ``dense`` case and one seed were run, and only the groups listed here are counted.
