signoff-10: make signoff of 0a22e21, release 1.2
================================================

``make signoff`` in a fresh clone of commit 0a22e21 beside the working checkout, with an empty build folder, at 8
threads (2026-12-23 08:06:57 to 10:11:57 UTC, 2 h 05 min). ``make signoff`` returned 0. Against release 1.1 the
commit synthesizes the partition flat with ``/`` between the levels of a name, narrows the bank write bus to a
24-bit sample and a two-bit half mask, removes the registers that held constants or copies, adds 56 clock gates
(the bank writer, the bank ports, the route table, the configuration unit, the transmit ports, the read scheduler
and the coefficient reader), keeps the clock gates' test enable on ``test_mode`` through scan insertion, and sizes
the floorplan channels from connectivity. The bench, cases, pins, memory map, constraints and locked limits are
those of release 1.1.

``signoff run --release`` then ran on the same databases at both levels, each with its own ``--out``
(``build/release/asrc_core`` from 09:57 to 10:17, while the chip's sign-off ran, and ``build/release/asrc_chip``
from 10:18 to 10:38, after the run had ended).

.. image:: signoff-10.png
   :width: 400

.. image:: chip-signoff-10.png
   :width: 300

The core picture is the flow's ``reports/6_final.png``. The chip picture is ``flow/chip/image.tcl`` on the run's
chip database, written to a scratch folder so that nothing the run built was touched.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release:
   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

   power total pass 42.61 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_core)
   power total pass 70.46 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_chip)
   drop/VDD pass 0.14508 % (at most 1), 1.74 mV at load_slew18534 (571.751, 1387.54)    (asrc_core)
   drop/VSS pass 0.34633 % (at most 2), 4.16 mV at u_core (1331.2, 1332.62)             (asrc_chip)

Project checks in the same ``make signoff``: floorplan check ``0 failures`` (utilization at floorplan 53.0%), scan
shift ``SCAN PASS`` on the routed netlist at both levels, four-state reset ``XCHECK PASS after 6012 cycles``, flat
timing ``FLAT PASS`` in all four mode and corner pairs, strap currents with no layer over its limit at either level,
and the strict antenna deck ``ANTENNA PASS`` on the chip GDS.

Release 1.1 against release 1.2
-------------------------------

.. list-table:: signoff-9 (release 1.1) against signoff-10 (release 1.2)
   :header-rows: 1

   * - figure
     - signoff-9
     - signoff-10
   * - cells after synthesis, without buffers
     - 47,968, 43,722
     - 47,462, 36,601
   * - flip-flops, clock gates
     - 7,289, 33
     - 6,568, 89
   * - standard-cell area at floorplan, after scan replacement
     - 797,287 um²
     - 702,621 um² (-11.9%)
   * - routed standard cells and area
     - 55,859, 961,122 um²
     - 47,785, 864,233 um² (-10.1%)
   * - clock buffers and inverters, hold delay cells, tie cells (routed)
     - 2,032 and 623, 1,108, 1,354
     - 2,167 and 504, 935, 1,287
   * - core, partition and die sides
     - 1,905.12, 1,965.60, 2,725.60 um
     - 1,844.64, 1,905.12, 2,665.12 um
   * - asrc_core power, typical corner, ``dense`` from frame 34
     - 73.90 mW
     - 42.61 mW (-42.3%)
   * - of which clock tree and gates, sequential, combinational, macro
     - 38.85 (52.6%), 29.48, 4.06, 1.51 mW
     - 22.73 (53.3%), 14.59, 3.79, 1.51 mW
   * - asrc_chip power
     - 101.7 mW
     - 70.46 mW
   * - asrc_core setup / hold, func slow, typ, fast (ns)
     - +0.437 / +0.228, +1.054 / +0.140, +1.355 / +0.081
     - +0.070 / +0.231, +0.941 / +0.139, +1.270 / +0.071
   * - asrc_core setup / hold, shift slow, typ, fast (ns)
     - +4.140 / +0.228, +4.765 / +0.140, +5.140 / +0.078
     - +4.120 / +0.230, +4.739 / +0.139, +5.113 / +0.058
   * - flat timing, func slow / func fast / shift slow / shift fast (setup, hold, ns)
     - +0.437 / +0.142, +2.301 / +0.033, +0.815 / +0.228, +7.300 / +0.076
     - +0.080 / +0.190, +2.300 / +0.039, +0.871 / +0.241, +7.302 / +0.057
   * - the same with the kit's Liberty 0.1.4 (``make flat-kit``)
     - +0.015 / +0.100, +2.290 / +0.011, +0.783 / +0.205, +7.279 / +0.042
     - **-0.097** / +0.147, +2.290 / +0.015, +0.836 / +0.189, +7.280 / +0.028
   * - IR drop, asrc_core and asrc_chip (worst rail)
     - 1.57 mV (0.13%), 7.11 mV (0.59%)
     - 1.74 mV (0.15%), 4.16 mV (0.35%)
   * - mutants of 30 (control of 20), asrc_core and asrc_chip
     - 28 (15), 27 (16)
     - 28 (15), 26 (17)
   * - coverage, lines and branches
     - 99.92%, 99.80%
     - 99.92%, 99.82%
   * - bench cycles (exit run), gate-level runs
     - 48,680, all pass
     - 48,680, all pass on both netlists from three random starts and all ones
   * - wire length, vias
     - 3,090,180 um, 393,941
     - 2,893,526 um, 350,314

Both targets of the release are met: the cell area at floorplan is 11.9% below release 1.1's (10% asked), and the
core's power is 42.61 mW against the 59.1 mW bound. The cell counts come from ``make cell-counts`` and the power
split from ``make power-groups`` on the two runs' databases (run power-1 gives the commands).

Power by clock-gate group
-------------------------

``make power-groups POWER_DIR=build/signoff/asrc_core`` on this run, against power-1 on signoff-9. Every register
and clock cell falls in exactly one group. The groups sum to the clock and sequential classes.

.. list-table:: Power by group (mW), typical corner
   :header-rows: 1

   * - group
     - gates
     - registers, 1.1 / 1.2
     - power, 1.1
     - power, 1.2
   * - ``clk``, ungated tree and its registers
     - 
     - 5,031 / 1,752
     - 59.235
     - 26.406
   * - MAC lanes and interpolators
     - 2
     - 896 / 888
     - 7.761
     - 7.867
   * - ``rx0_bclk`` to ``rx5_bclk`` trees
     - 
     - 504 / 464
     - about 1.3
     - 1.296
   * - ratio tracker
     - 31
     - 858 / 858
     - 0.070
     - 0.078
   * - transmit ports, ``next_word`` and ``shift``
     - 12
     - / 384
     - 
     - 0.693
   * - coefficient reader
     - 6
     - / 298
     - 
     - 0.604
   * - bank ports, stage 1 address and write registers
     - 12
     - / 210
     - 
     - 0.143
   * - read scheduler
     - 8
     - / 280
     - 
     - 0.117
   * - bank writer, holding and offer registers
     - 12
     - / 422
     - 
     - 0.081
   * - configuration unit
     - 5
     - / 340
     - 
     - 0.023
   * - route table
     - 1
     - / 672
     - 
     - 0.007

The 56 new gates hold 2,606 registers at 1.67 mW in all, gate, subtree and registers together, 0.64 uW a register.
A register on the ungated tree costs 15.1 uW in this run (26.406 mW over 1,752). The least busy of the new groups
(the route table, 672 registers, written only by configuration packets) takes 7 uW, and the busiest (the transmit
shift registers, enabled in one cycle of five) 0.11 mW for 32 registers, about a quarter of their ungated cost. No
gate was found that saves nothing, so none was taken out. The clock tree's share of the core's power stays at
53%, because the lanes' gated trees and the ungated tree of 1,752 registers are the largest part left.

Per unit, the flat netlist keeps the names of registers and of the cells that the flow inserts, while ABC's
combinational cells and most clock-tree cells sit at the top level without a unit. The unit table of ``make
power-groups`` therefore shows registers only and is not compared with power-1's.

Clock gates and the tree
------------------------

The tree stage places one ``sg13g2_buf_16`` after every gate, so no gate drives flops directly (review finding R15).
After routing the ECO stage found 48 register clock pins over 0.15 ns of slew at the slow corner and gave each a
clock buffer (release 1.1: 3). 42 of the 48 were registers of the configuration unit, behind its new gates
(``reports/6_2_eco_clock_pins.rpt``).

.. code-block:: text

   6_1_route, extracted, before the ECO round (5% derate):
     setup slow  WNS   -0.750 ns  TNS    -12.488 ns     87 failing endpoints
     hold  fast  WNS   -0.032 ns  TNS     -0.032 ns      1 failing endpoints
   drivers within 10% of their load or slew limit at the slow corner: 28 sized up, 7 nets buffered
   register clock pins over 0.15 ns of slew at the slow corner: 48 given a clock buffer
   final, sign-off: setup +0.070 ns (func, slow, maximum RC), hold +0.058 ns (shift, fast)

Sign-off's ``clocks`` (28 items) and ``electrical`` (19 items) checks pass.

Setup margin
------------

The worst setup path in sign-off and in flat timing is the initialization address, ``u_engine/u_init/count[9]``
to ``u_engine/u_bank2/sram_address[7]``: one counter drives the stage 1 address registers of all six banks and the
coefficient table across the core. The margin falls from +0.437 ns to +0.070 ns at the partition and to +0.080 ns
flat. With the kit's Liberty 0.1.4 in place of the platform's 0.1.3 the same path misses by 0.097 ns. This is not
a sign-off check (the flow and sign-off read 0.1.3), and it stands in ``signoff/pending`` as ``flat_kit_liberty``.
A register stage on the initialization address per bank could give the path back its margin. It is not in this
release.

Mutants
-------

The same faults survive as in release 1.1, under new numbers, and two are new: core 109 (a route read of slot 128
+ k answers entry k) and chip 31 (port 1's ``PHASE_ERROR`` bit 12 stuck at 1). Each stands in the verification plan
with the test that would catch it, and the bench stays as locked in this release.

Bank read slack
---------------

``make bank-slack RUN_DIR=build/flow/main`` on this run. Stage 3 decides every read, 1.463 ns (bank 3) to 1.774 ns
(bank 2) at the slow corner with maximum RC, and the least hold is 0.085 ns at the coefficient table's inputs. The
floorplan note has the tables.

Hand-off
--------

``HANDOFF_RUN=signoff-10 make handoff`` in a clone of the records commit 1fa5553, whose ``build`` links to this
run's folder, with an empty HOME (10:50:17 to 10:50:55 UTC). Every view was present and passed its checks. The
read-slack tables (``bank_read_slack.txt``) equal those of the floorplan note in every figure. The pad list
(``doc/pad_list.csv``) is unchanged, since it lists pads by order and not by position. From the manifest:

.. code-block:: text

   checkout   1fa5553, 0 tracked files modified
   run        signoff-10
   Sources changed since asrc_core was built (stamp hashes):
     none
   Sources changed since asrc_chip was built (stamp hashes):
     none
   Tracked files modified in the checkout:
     none
   2b6ee155384b2475d15a99e0ac582bec15cb3ddf5a3a6d00661c19d436db1030  asrc_chip.gds
   e17cefc0e62fe6dde363f013ca92720bb1ab0d0eebc3667aa91b4e6a6c9d4d49  asrc_core.gds

Not checked in this run
-----------------------

- The flat timing with the kit's Liberty 0.1.4 fails by 0.097 ns (above).
- Sign-off's gate-level runs from random starts cannot show a gated register that misses its reset, because its
  flip-flop models act on a reset that is already low at time 0. CI's random-start runs on the RTL cover that
  (review finding R13).
