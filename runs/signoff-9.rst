signoff-9: make signoff of aec262e, release 1.1
===============================================

``make signoff`` in a fresh clone of commit aec262e beside the working checkout, with an empty build folder, at 8
threads (2026-12-23 02:31:41 to 04:31:15 UTC, 1 h 59 min). Against release 1.0 the commit changes no RTL logic,
floorplan, flow or constraint. It adds RTL assertions outside synthesis, the SRAM model's bank write check of the
``test_mode`` run, ``PORT_ENABLE`` writes in ``stop_restart`` and ``dense_stop_restart``, the ``FIGURE cycles``
rule of the exit runs, both levels' power from the long ``dense`` case from frame 34, the gating step and chip-level
form of the scan shift simulation, and the window snapshot proof. ``make signoff`` returned 0.

.. image:: signoff-5.png
   :width: 400

The core picture of this run is byte for byte signoff-5's (``cmp``), and the chip's ``4_route.odb`` is byte for byte
signoff-8's, so no picture is committed again.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

   PASS  power        9 of 9 items passed, 382 s      (asrc_core)
           note: activity is counted from 709000 to 1.52125e+06 ns of the run's 1.52125e+06
   power total pass 101.7 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_chip)
           note: each asrc_core counts with the 73.9 mW of its own run
   ir drop/VSS pass 0.59217 % (at most 2), 7.11 mV at u_core                            (asrc_chip)
   goals bench_cycles pass 48680 (at most 50000)
   mutants all pass 93.333 % (at least 85), 28 of 30 caught ...                          (asrc_core)
   mutants all pass 90 % (at least 85), 27 of 30 caught ...                              (asrc_chip)

The power workload now runs 186,920 cycles, and sign-off reads it as ``bench_run_cycles``. ``bench_cycles`` is the
``workload`` run's 48,680, because only the two exit runs print ``FIGURE cycles``. This is the fix for signoff-7's
chip failure, where the same workload gave ``bench_cycles`` 186,920.

.. list-table:: signoff-6 (release 1.0) against signoff-9 (release 1.1)
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-9
   * - setup, hold at asrc_core (ns)
     - +0.437, +0.078
     - +0.437, +0.078
   * - flat timing, func slow / func fast / shift slow / shift fast (setup, hold, ns)
     - +0.437 / +0.142, +2.301 / +0.033, +0.815 / +0.228, +7.300 / +0.076
     - the same
   * - power, asrc_core and asrc_chip (mW)
     - 73.18 and 99.23 (``dense_workload``)
     - 73.90 and 101.7 (``dense`` from frame 34)
   * - IR drop on VSS, asrc_core and asrc_chip
     - 1.57 mV and 7.04 mV
     - 1.57 mV (0.13%) and 7.11 mV (0.59%)
   * - mutants, asrc_core and asrc_chip (of 30; control of 20)
     - 27 (15) and 26 (16)
     - 28 (15) and 27 (16)
   * - coverage, lines and branches
     - 99.75% and 99.41%
     - 99.92% and 99.80% (one line of ``ratio_tracker`` not reached)
   * - gate-level runs
     - all twelve pass on both netlists from three random starts and all ones
     - the same, ``test_mode`` with the bank write check included
   * - cells after synthesis
     - 47,968
     - 47,968

Project checks of the run, all passing: floorplan check 0 failures and every chain balanced (1,822 to 1,823 flops),
``SCAN PASS`` on the routed core netlist and ``SCAN PASS`` at chip level through the pads (``gate: 0 errors`` in
both), ``XCHECK PASS after 6012 cycles``, ``FLAT PASS`` in both modes at both corners, 0 strap layers over their limit
at either level, ``ANTENNA PASS`` with the strict deck on the chip GDS.

Release bars
------------

``signoff run CONFIG --release`` on the run's databases, each level with its own ``--out`` (04:33 to 05:00 UTC):

.. code-block:: text

   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off
--------

``HANDOFF_RUN=signoff-9 make handoff`` in a clone of the records commit a10ab66, whose ``build/flow``,
``build/chip``, ``build/signoff``, ``build/logs`` and ``build/scan`` link to this run's folders, with an empty HOME
(46 s). Every view was present and passed its checks. The read-slack tables (``bank_read_slack.txt``) equal those of
the floorplan note, taken on signoff-5, in every figure. From the manifest:

.. code-block:: text

   checkout   a10ab66, 0 tracked files modified
   run        signoff-9
   Sources changed since asrc_core was built (stamp hashes):
     none
   Sources changed since asrc_chip was built (stamp hashes):
     none
   Tracked files modified in the checkout:
     none
   67ae92b96ca74c29b8c6ec7659ddd1edffad41cb46605ef0892a6b5502069cc5  asrc_chip.gds
   0a789df7853a826c2d7f06e8f6dd25b0149cf102de98e46b65e5093de6c6eef6  asrc_core.gds

Not run on this database: the chip picture. The chip's routed database is byte for byte signoff-8's, and the
release changes no layout input, so runs/chip-signoff-5.png stands.
