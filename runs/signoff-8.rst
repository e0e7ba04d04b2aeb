signoff-8: make signoff of 0b45bb2, the netlists for the scan fault demonstration
=================================================================================

``make signoff`` in a fresh clone of commit 0b45bb2 (the head after release 1.0, with the ``dense_workload``
power setting of v1.0) on a replaced machine, with an empty build folder, at 8 threads (2026-12-23 00:24:35 to
02:21:32 UTC, 1 h 57 min). It was started to have routed netlists and databases at hand while the release 1.1
bench, proof and scan changes were written. ``make signoff`` returned 0.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT func slow setup 0.437 hold 0.142
   FLAT func fast setup 2.301 hold 0.033
   ANTENNA PASS

Every figure equals signoff-6's: setup +0.437 ns and hold +0.078 ns at the core, 73.18 mW at the core and
99.23 mW at the chip, 47,968 cells after synthesis, flat timing in both modes at both corners, no strap layer over
its limit at either level. The core picture is byte for byte signoff-5's (``cmp``), so it is not committed again.

Its routed netlists served the scan fault demonstration of release 1.1 (verification plan, Surviving mutants and
Project checks). With the bench of commit aec262e, ``tests/scan/faults.sh`` on ``6_final.v`` and the chip netlist
of this run:

.. code-block:: text

   passes   core         unfaulted, core level                      SCAN PASS                 195 s
   passes   chip         unfaulted, chip level                      SCAN PASS                 172 s
   caught   core_23      chain 3 gate B tied high, core level       SCAN FAIL: 1 of 5 checks  171 s  gate: scan_out 1000 with test_mode low, expected 0000
   caught   chip_22      chain 0 gate B tied high, chip level       SCAN FAIL: 1 of 5 checks  137 s  gate: scan_out 0001 with test_mode low, expected 0000
   caught   chip_11      scan_out[3] pad c2p tied low, chip level   SCAN FAIL: 2 of 5 checks  225 s  chain 3: bit 0 out as 0, expected 1
   FAULTS PASS: every fault caught, both unfaulted netlists pass

The same script with the bench and ``run.sh`` of 0b45bb2 reported all three faults as missed (``FAULTS FAIL: 3
cases``). Not run on this database: ``--release``, the hand-off, the chip picture.
