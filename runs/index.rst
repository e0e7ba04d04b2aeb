Runs
====

Every run of the core flow that decided something is listed here, failed ones too. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, from the run's own reports. Hold is not timed before
the clock tree. DRC counts come from the kit's KLayout deck and are blank where no GDS was made. ``runs/signoff.csv`` is written by
``signoff run signoff/asrc_core.toml --record`` and the chip's (last from signoff-16) and holds the figures that later runs are
compared with.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1 (proposal)
     - :doc:`place-1`
     - global placement, global route estimate
     - -4.077
     - -690.1
     -
     - 0
     -
     - 806,747 after synthesis
   * - place-1 (alternative)
     - :doc:`place-1`
     - global placement; global route stopped (GRT-0229)
     - -4.044
     - -600.6
     -
     - 25% of tiles at placement
     -
     - 806,747 after synthesis
   * - place-2
     - :doc:`place-2`
     - global placement, setup repair, global route estimate
     - -0.138 (-0.809 at global route)
     - -0.138 (-118.6 at global route)
     -
     - 0
     -
     - 806,747 after synthesis
   * - place-3
     - :doc:`place-3`
     - global placement, setup repair, global route estimate
     - -0.148 (-0.880 at global route)
     - -0.148 (-93.3 at global route)
     -
     - 0
     -
     - 725,997 after synthesis
   * - place-4
     - :doc:`place-4`
     - global placement, setup repair, global route estimate
     - +0.065 (-0.896 at global route)
     - 0 (-114.2 at global route)
     -
     - 0
     -
     - 730,671 after synthesis
   * - route-1
     - :doc:`route-1`
     - detailed route, extraction, GDS, views
     - -0.673
     - -2.929
     - +0.034 (fast)
     - 0
     - router 0
     - 967,061 after the tree
   * - signoff-1
     - :doc:`signoff-1`
     - sign-off of route-1 and the chip around it
     - -1.411 (sign-off, max RC)
     - -16.12
     - -0.091 (shift, fast)
     - 0
     - core 0 (kit decks); chip not finished
     - 967,061 after the tree
   * - route-2
     - :doc:`route-2`
     - whole flow with the answer register, one ECO round, partial sign-off
     - +0.151 (flow); -0.431 (sign-off, max RC)
     - 0 (flow); -1.754 (sign-off)
     - +0.008 (shift, fast, sign-off)
     - 0
     - router 0
     - 969,042
   * - route-3
     - :doc:`route-3`
     - whole flow with port buffers and two ECO rounds at 1.17x capacitance
     - -0.051 (flow, 1.17x)
     - -0.185 (flow, 1.17x)
     - +0.050 (fast)
     - 0
     - router 0
     - 970,241
   * - route-4
     - :doc:`route-4`
     - whole flow with gated scan outputs and three ECO rounds; sign-off preview
     - +0.145 (flow, 1.17x); +0.352 (sign-off)
     - 0.000
     - +0.081 (fast); +0.076 (sign-off)
     - 0
     - router 0, kit deck 0
     - 961,676
   * - signoff-2
     - :doc:`signoff-2`
     - sign-off of route-3 and the chip around it
     - +0.137 (sign-off, max RC)
     - 0
     - +0.015
     - 0
     - core 0 (kit decks); chip see record
     - 970,241
   * - signoff-3
     - :doc:`signoff-3`
     - final sign-off of both levels at one commit, chip rows filled
     - +0.137 (sign-off, max RC)
     - 0
     - +0.015
     - 0
     - core 0; chip density windows only
     - 970,241
   * - signoff-4
     - :doc:`signoff-4`
     - make signoff from a clean checkout of 700ac89; asrc_core PASS (also with --release), chip FAIL
     - +0.351 (sign-off, max RC)
     - 0
     - +0.076
     - 0
     - 0 at both levels
     - 961,852
   * - signoff-5
     - :doc:`signoff-5`
     - make signoff from a clean checkout of 973bfd4; PASS at both levels, also with --release
     - +0.437 (sign-off, max RC)
     - 0
     - +0.078
     - 0
     - 0 at both levels
     - 961,122
   * - signoff-6
     - :doc:`signoff-6`
     - make signoff from a clean checkout of 87ae3d7, the release run; PASS at both levels, also with --release
     - +0.437 (sign-off, max RC)
     - 0
     - +0.078
     - 0
     - 0 at both levels
     - 961,122
   * - signoff-7
     - :doc:`signoff-7`
     - make signoff of af5d861 (power workload trial, chip stamps); asrc_core PASS, chip FAIL on the goal bench_cycles
     - +0.437 (sign-off, max RC)
     - 0
     - +0.078
     - 0
     - 0 at both levels
     - 961,122
   * - signoff-8
     - :doc:`signoff-8`
     - make signoff of 0b45bb2 on a replaced machine; PASS at both levels; netlists for the scan fault demonstration
     - +0.437 (sign-off, max RC)
     - 0
     - +0.078
     - 0
     - 0 at both levels
     - 961,122
   * - signoff-9
     - :doc:`signoff-9`
     - make signoff of aec262e, release 1.1; PASS at both levels, also with --release
     - +0.437 (sign-off, max RC)
     - 0
     - +0.078
     - 0
     - 0 at both levels
     - 961,122
   * - lanes
     - :doc:`lanes`
     - synthesis only, two and three lanes
     -
     -
     -
     -
     -
     - 581,330 (2 lanes), 665,694 (3 lanes)
   * - power-1
     - :doc:`power-1`
     - signoff-9's databases read again: power by class, clock-gate group and unit, cells by kind
     -
     -
     -
     -
     -
     - 961,122 routed, 797,287 at floorplan
   * - activity-1
     - :doc:`activity-1`
     - RTL bench, case dense from 709,000 ns: load-enable activity of each register group
     -
     -
     -
     -
     -
     -
   * - gate-1
     - :doc:`gate-1`
     - synthesis and clock tree with the 32 low-activity clock gates, hierarchical synthesis
     - +0.024 (after the tree, placement parasitics)
     -
     - +0.050
     -
     -
     - 958,375 after the tree
   * - signoff-10
     - :doc:`signoff-10`
     - make signoff of 0a22e21, release 1.2; PASS at both levels, also with --release
     - +0.070 (sign-off, max RC)
     - 0
     - +0.058
     - 0
     - 0 at both levels
     - 864,233 routed, 702,621 at floorplan
   * - signoff-11
     - :doc:`signoff-11`
     - make signoff of ccd24f7, release 1.3 RTL; stopped in asrc_core's sign-off after three misses
     - -0.282 (sign-off, max RC)
     - -0.282
     - passed
     - 0
     - not run
     - 872,387 routed
   * - signoff-12
     - :doc:`signoff-12`
     - make signoff of 39cb0de in signoff-11's folder (from the first ECO round); FAIL at asrc_core (clock slew, one load), asrc_chip fails levels only
     - +0.375 (sign-off, max RC)
     - 0
     - +0.073
     - 0
     - 0 at both levels
     - 871,727 routed, 53.2% at floorplan
   * - signoff-13
     - :doc:`signoff-13`
     - make signoff of ae09ad4 in signoff-11's folder; stopped in the last ECO round (GRT-0703 in repair_timing)
     - -0.227 at the last round's start
     - 
     - 
     - 0
     - not run
     - 
   * - signoff-14
     - :doc:`signoff-14`
     - flow of 22ebce7 (leaf buffers at their sinks, shift-round loads, full global route after repair) and sign-off of 04ae9ea; its first attempt (5d4ce43) stopped at global route after repair with GRT-0116; SIGNOFF PASS at both levels
     - +0.182 (sign-off, max RC)
     - 0
     - +0.075
     - 0
     - 0 at both levels
     - 874,064 routed, 53.2% at floorplan
   * - signoff-15
     - :doc:`signoff-15`
     - signoff-14's stages to the third ECO round, then the kit Liberty round of f49e787 (third of three attempts; the second read -0.121 ns with 0.1.4 after routing) and sign-off of f49e787; SIGNOFF PASS at both levels, flat with Liberty 0.1.4 +0.177
     - +0.436 (sign-off, max RC)
     - 0
     - +0.075
     - 0
     - 0 at both levels
     - 874,087 routed, 53.2% at floorplan
   * - signoff-16
     - :doc:`signoff-16`
     - every stage of signoff-15 built again on a new machine (make final of 1102541, same figures), the chip's fill kept off the partition's fill (107bb02), sign-off of 107bb02 and the tiled DRC run of 2a5958f; SIGNOFF PASS at both levels
     - +0.436 (sign-off, max RC)
     - 0
     - +0.075
     - 0
     - 0 at both levels; tiled main deck and extra rules 0 on the chip GDS (signoff-15's fill: 49,481 filler markers in five of 16 tiles)
     - 874,087 routed, 53.2% at floorplan
