Units
=====

This note fixes the RTL units of ``asrc_core``, their files and the signals
between them. Behaviour at the pins is in the interface note; this note only
says how the work is divided inside. Every unit is one module in one file of
``rtl/`` with the module's name.

Hierarchy
---------

.. code-block:: text

   asrc_chip
     asrc_core u_core
       reset_sync        u_reset_sync            core reset
       scan_out_gate     g_scan_out[0..3]        scan outputs, low outside test mode
       rx_port           u_rx0 .. u_rx5          BCLK domain of each receive port
       rx_crossing       u_rxc0 .. u_rxc5        core side of each port's handshakes
       bank_writer       u_bank_writer           samples into bank write requests
       ratio_tracker     u_tracker               six trackers, one shared step divider
         step_divider    u_divider
       config_unit       u_config                packets, registers, irq and lock
       engine            u_engine                everything on the core frame
         frame_timer     u_timer                 cycle count, tick, window, bit timing
         init_sequencer  u_init                  zeros and default kernel
         read_scheduler  u_scheduler             stage 0 requests of the lanes
         bank_port       u_bank0 .. u_bank5      stages 1 to 3 beside each bank
           bank_sram     u_sram                  RM_IHPSG13_1P_512x64_c2_bm_bist
         read_crossbar   u_crossbar              stage 4, bank words to lanes
         coef_reader     u_coef                  coefficient table access
           coef_sram     u_sram                  RM_IHPSG13_1P_512x64_c2_bm_bist
         coef_interp     g_lane[0..L-1].u_interp
         mac_lane        g_lane[0..L-1].u_lane
         result_writer   u_results               results into the transmit buffer
         txbuf_port      u_txbuf                 transmit buffer access and fetches
           txbuf_sram    u_sram                  RM_IHPSG13_1P_256x32_c2_bm_bist
         route_table     u_routes
         tx_port         u_tx0 .. u_tx5          pad registers of each transmit port

``LANES`` is a parameter of ``engine``, set in ``asrc_core``. Only 2 is built:
elaboration stops with an error for any other value, since three lanes would
need the coefficient reader's rotation for groups that span two ports.

Wrappers
--------

Kit cells stand only inside these wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``sync_cell``
     - ``clk, rst_n, d, q``
     - two flip-flops with asynchronous reset to 0
   * - ``reset_sync``
     - ``clk, rst_n, test_mode, rst_n_out``
     - two flip-flops; ``rst_n_out = rst_n`` when ``test_mode`` is 1
   * - ``clock_mux``
     - ``clk0, clk1, select, clk_out``
     - ``sg13g2_mux2_1``, ``clk1`` when ``select`` is 1
   * - ``clock_gate``
     - ``clk, enable, test_enable, gated_clk``
     - ``sg13g2_slgcp_1``
   * - ``scan_out_gate``
     - ``chain_out, test_mode, scan_out``
     - ``sg13g2_and2_2``; ``chain_out`` is tied to 0 in the RTL and joined to
       the chain's last flip-flop at placement
   * - ``bank_sram``
     - ``clk, enable, write, address[8:0], sample[23:0], half[1:0], data_out[63:0]``
     - the 512x64 macro, BIST inputs tied off, ``A_DLY`` tied to 1. ``A_DIN``
       is ``{8'h00, sample, 8'h00, sample}``, and ``half[1]`` and ``half[0]``
       fill bits 63:32 and 31:0 of ``A_BM``.
   * - ``coef_sram``
     - ``clk, enable, write, address[8:0], data_in[63:0], mask[63:0], data_out[63:0]``
     - the 512x64 macro, BIST inputs tied off, ``A_DLY`` tied to 1
   * - ``txbuf_sram``
     - ``clk, enable, write, address[7:0], data_in[31:0], mask[31:0], data_out[31:0]``
     - the 256x32 macro, likewise

Clock gates
-----------

Every gate is a ``clock_gate`` with its test enable on ``test_mode``. In the
units below, each gate's enable is the term in the table ORed with
``gates_open``, a register of the unit that is 1 during reset and in the cycle
after it. The table's term covers every load condition of the gate's
registers, and those registers keep their own conditions, so the cycle after
reset loads nothing. The terms come from registers through a few gates,
because a gate's clock arrives earlier than its registers' clock by the
insertion delay of its subtree.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - flops
     - enable term
   * - ``route_table``
     - ``u_entries_gate``
     - all 96 entries
     - 672
     - ``route_write``
   * - ``config_unit``
     - ``u_host_gate``
     - ``host_word``
     - 32
     - ``word_valid`` in slot 15
   * - ``config_unit``
     - ``u_parser_gate``
     - parser state, opcode, argument, CRC, word count, data words
     - 122
     - ``host_valid``, ``host_tick``, ``host_frame_start``, ``host_reset``,
       ``host_lost``
   * - ``config_unit``
     - ``u_pending_gate``
     - ``pending_valid``, ``pending_opcode``, ``pending_argument``
     - 21
     - ``tick``, ``host_frame_start``
   * - ``config_unit``
     - ``u_register_gate``
     - gain, lock levels, ``port_enable``, ``irq_mask``, soft reset mask,
       count and pulse, coefficient access flags
     - 51
     - ``commit``, ``coef_done``, ``soft_count`` not 0
   * - ``config_unit``
     - ``u_answer_gate``
     - answer state, words and CRC, tracker and step capture flags
     - 121
     - ``commit``, ``answer_taken``, ``route_capture``, ``read_selected``,
       ``update_seen``, ``status_ready``, ``coef_done``
   * - ``tx_port``, each port
     - ``u_next_word_gate``
     - ``next_word``
     - 32
     - ``load``
   * - ``tx_port``, each port
     - ``u_shift_gate``
     - ``shift``
     - 32
     - ``bit_phase == 2``
   * - ``read_scheduler``
     - ``u_snapshot_gate``
     - ``port_newest``, ``port_fraction``, ``port_depth``, ``port_mute``
     - 192
     - ``window_start``
   * - ``read_scheduler``
     - ``u_group_gate``
     - ``active``, ``group`` and the lane registers
     - 49
     - ``group_load``
   * - ``read_scheduler``, each bank
     - ``banks[b].u_address_gate``
     - that bank's ``request_address``
     - 9
     - ``wanted``
   * - ``coef_reader``
     - ``u_request_gate``
     - ``request_active``, ``request_group``, ``request_phase``
     - 13
     - ``request_load``
   * - ``coef_reader``
     - ``u_address_gate``
     - ``sram_address``
     - 9
     - ``request_valid``, ``init_write``, ``config_accept``
   * - ``coef_reader``
     - ``u_data_gate``
     - ``sram_data``
     - 64
     - ``init_write``, ``config_accept``
   * - ``coef_reader``
     - ``u_lower_next_gate``
     - ``lower_next``
     - 64
     - ``stream_captured`` without ``upper_captured``
   * - ``coef_reader``
     - ``u_phase_word_gate``
     - ``lower_word``, ``upper_word``
     - 128
     - ``stream_captured`` with ``upper_captured``
   * - ``coef_reader``
     - ``u_select_gate``
     - ``select_active``, ``select_group``, ``select_last_phase``,
       ``lane_alpha``
     - 32
     - ``select_load``, ``select_active`` at tap 0
   * - ``ratio_tracker``
     - ``u_tick_gate``
     - ``tick_period`` of every port
     - 66
     - ``tick``
   * - ``ratio_tracker``, each port
     - ``u_state_gate``, ``u_term_gate``, ``u_phase_gate``,
       ``u_depth_gate``, ``u_step_gate``
     - lock state, integral and error, phase, depth, step
     - 5, 56, 34, 7, 30
     - the group's load term
   * - ``engine``, each lane
     - ``g_lane[l].u_gate``
     - ``coef_interp`` and ``mac_lane``
     - 448
     - ``lane_enable``, with no ``gates_open``

Flop counts are RTL bits, before synthesis merges copies. The tracker's gated
registers load their shared write value at every open edge, and the write
values in the cycle after reset are reset values.

These registers stay on ``clk``:

- the transmit ports' ``bclk`` and their falling-edge ``sdout`` and ``fsync``
- the read scheduler's and coefficient reader's tap and position counters,
  which count in 60% of the cycles
- registers that load in every cycle, such as ``irq``, ``irq_status``,
  ``register_selected``, ``tracker_selected``, the request stage and the
  coefficient capture
- the ``lock`` register and the coefficient reader's ``config_busy``, one flop
  each

Signals between the engine and the rest
---------------------------------------

All signals are in the ``clk`` domain. ``rst_n`` below is the synchronized core
reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cycle[15:0]``
     - engine
     - cycle number ``g`` modulo 2^16 (used inside the engine only)
   * - ``tick``
     - engine
     - high in the cycle with ``cyc = 896``
   * - ``init_done``
     - engine
     - high from ``g = 512`` on
   * - ``read_phase[6*34-1:0]``
     - tracker
     - ``R`` of each port, port P in bits ``34P+33:34P``
   * - ``read_depth[6*7-1:0]``
     - tracker
     - ``depth`` of each port, signed
   * - ``read_mute[5:0]``
     - tracker
     - port muted (not locked)
   * - ``bw_valid[5:0]``
     - bank writer
     - a write is offered to bank b
   * - ``bw_address[6*9-1:0]``, ``bw_sample[6*24-1:0]``, ``bw_half[6*2-1:0]``
     - bank writer
     - the offered write of each bank, held until accepted. ``bw_half`` is
       ``2'b10`` for a sample in bits 55:32 and ``2'b01`` for one in bits 23:0.
   * - ``bw_accept[5:0]``
     - engine
     - the offered write to bank b is taken in this cycle
   * - ``coef_write``, ``coef_address[8:0]``, ``coef_data[63:0]``
     - config unit
     - a coefficient write, held until ``coef_done``
   * - ``coef_read``
     - config unit
     - a coefficient read of ``coef_address``, held until ``coef_done``
   * - ``coef_done``, ``coef_read_data[63:0]``
     - engine
     - the access is done; read data is valid in this cycle
   * - ``route_write``, ``route_address[6:0]``, ``route_data[6:0]``
     - config unit
     - one-cycle write of a routing entry
   * - ``route_read_data[6:0]``
     - engine
     - the entry at ``route_address``, combinational
   * - ``answer_word[31:0]``
     - config unit
     - the word for slot 15 of transmit port 0
   * - ``answer_taken``
     - engine
     - pulse when ``answer_word`` is fetched for a frame
   * - ``compute_cycles[15:0]``
     - engine
     - first-to-last-tap count of the last window
   * - ``test_mode``
     - pin
     - enables the clock gates' test input

The trackers finish their tick update by ``cyc = 928``. They process the six
ports one after another through one pipelined datapath from ``cyc = 897`` and
give the config unit ``update_done`` (high at ``cyc = 928``), ``update_locked``
and ``update_change``, from which it drives the lock pin and the lock-change
flag from ``cyc = 929``. The engine takes
``read_phase``, ``read_depth`` and ``read_mute`` at the window start. Coefficient
writes and reads are issued by the config unit only in the tick cycle, and the
engine completes them before the window start. The bank writer may offer a
write in any cycle; the engine accepts it in a cycle in which stage 0 sends no
read to that bank and initialization is done.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - request (bank, address)
     - read_scheduler
   * - 1
     - bank address, enable, sample and half mask
     - bank_port
   * - 2
     - SRAM clock
     - bank_sram
   * - 3
     - DOUT capture
     - bank_port
   * - 4
     - crossbar output
     - read_crossbar
   * - 5
     - lane sample
     - mac_lane

At L = 2 group ``m`` (0 to 47) holds channels ``2m`` and ``2m + 1`` and takes tap
``t`` in window cycle ``32m + t``. At L = 3 group ``m`` (0 to 31) holds channels
``3m`` to ``3m + 2``. The lanes of one group never read the same bank. At
L = 2 both channels of a group belong to one port, so the lanes differ only in
the bank, and ``read_crossbar`` delays one copy of the other control bits for
both lanes. An assertion in the crossbar checks that the scheduler's lanes
agree in every cycle in which one of them is valid.
