# Samarinda-ASRC

Samarinda-ASRC is a six-port TDM16 audio router and asynchronous sample-rate converter for IHP SG13G2. Six receive
ports, each on its own 24.576 MHz bit clock within ±500 ppm, are resampled to the core's 48 kHz frame by one ratio
tracker per port and a 32-tap polyphase filter on two MAC lanes, routed by a 96-entry table, and sent on six transmit
ports that the chip clocks at core/5. The core runs at 122.88 MHz and holds eight SRAMs (six history banks, a
coefficient table and a transmit buffer). Slot 15 of port 0 carries CRC-checked configuration packets both ways. The
die has two levels: `asrc_chip` (66 pads, seal ring, fill) around the hardened partition `asrc_core`.

<img src="runs/signoff-15.png" width="320" alt="asrc_core routed in run signoff-15">

*asrc_core routed in run signoff-15 (release 1.3): banks 0 to 3 in the north rows, banks 4 and 5, the coefficient
table and the transmit buffer in the south rows, logic in the centre band, metal fill in the free areas. Run
signoff-16 rebuilt the same layout. The chip, whose placement and routing are signoff-14's, is in
runs/chip-signoff-14.png.*

**Release 1.3 is signed off at both levels** (run signoff-16: `SIGNOFF PASS asrc_core: 29 passed`, `SIGNOFF PASS
asrc_chip: 30 passed`). It mends five defects of release 1.2 and, since signoff-15, the chip's fill (section Release
1.3). The repository carries no git tags, so each release below is named by its commit and run.

## Targets and results

All figures from run signoff-16 (runs/signoff-16.rst): every stage of signoff-15 (runs/signoff-15.rst) built again
on a new machine, with the same figures, and the chip's fill mended; a row that names another run took its figure
there.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 8.138 ns at 1.08 V, 125 C, 250 ps uncertainty, 5% derate | asrc_core +0.436 ns at sign-off (maximum RC); flat across both levels +0.440 ns; with the kit's Liberty 0.1.4 in place of the flow's 0.1.3, flat +0.177 ns | signoff-16 |
| hold | 50 ps uncertainty, fast corner too | asrc_core +0.075 ns over both modes and all corners; flat +0.041 ns (func) and +0.077 ns (shift) at the fast corner | signoff-16 |
| clock slew at registers | 150 ps at the typical corner (sign-off) | 100.1 ps at most, on `u_config/unlock_shift[2]`; port skew in shift mode 0.912 ns (at most 1.2) | signoff-16 |
| load per pin | 300 fF (sign-off) | 254.4 fF at most in both modes (`fanout18725`) | signoff-16 |
| transmit outputs | 0 to 8 ns after BCLK falling, into 10 pF | met at the chip pins at every corner | signoff-16 |
| status outputs | the specification's two core periods at the pin | met at every corner | signoff-16 |
| scan shift | 25 MHz, four chains | every chain shifts in the routed netlist, also through the chip's pads, and every `scan_out` is held low outside test mode | signoff-16 |
| size | about 30,000 cells, eight SRAMs | 47,706 cells after synthesis (36,938 logic cells in sign-off's count), 6,640 flip-flops; eight SRAMs (the specification, section Sizes, takes the gap apart) | signoff-16 |
| bank read, request to lane | at most 5 cycles, equal on all six banks | 5 cycles on every bank (RTL assertion, bit-exact bench, gate-level runs) | signoff-16 |
| lane work per frame | at most 1,536 of 2,560 cycles | 1,536 (`COMPUTE_CYCLES` read back) | signoff-16, bench workload |
| exit run length | at most 50,000 core cycles | 48,680, all 95 channels bit-exact after lock | signoff-16, bench workload |
| latency | two frames plus the filter's 16-sample delay | measured FSYNC to FSYNC, less the kernel's delay: 1.774 to 1.778 frames over the six ports | signoff-16, bench workload |
| starting utilization | 53%, square core | 53.2% at floorplan (floorplan check), core 1,844.64 um square | signoff-16 |
| power | none given | asrc_core 43.90 mW (23.66 mW clock tree and gates), asrc_chip 71.75 mW, from the long dense case from frame 34 | signoff-16 |
| static IR drop | 3% per rail, shared 1% core and 2% chip | core 0.14% (1.71 mV on VDD); chip 0.36% (4.28 mV on VSS), 0.28% (3.34 mV) on VDD | signoff-16 |
| strap currents | within the LEF's DCCURRENTDENSITY | no layer over its limit at either level (core Metal1 at 21.6%, chip TopMetal1 at 8.4%) | signoff-16 |
| DRC, LVS, antennas | clean, no waivers | clean at both levels; the kit's main deck and extra rules pass the chip GDS in 16 tiles (`make drc-tiles`), markers inside the kit's SRAM and pad cells and the platform's bond pad noted; the kit's strict antenna deck passes the chip GDS | signoff-16 |
| gate level | same read latency on every bank | every sign-off bench run passes on the synthesized and routed netlists from random and all-ones starts | signoff-16 |
| pads | 66, receive west, transmit east | 66 in the RTL and the chip flow (`doc/pad_list.csv`) | signoff-16 |

## Release 1.3

Release 1.3 mends five defects of release 1.2, each with a test that failed on release 1.2 and passes now
(runs/signoff-12.rst gives the failing lines). Its layout is run signoff-16 (runs/signoff-16.rst): signoff-15's
(runs/signoff-15.rst, an ECO round on signoff-14's) built again, with the chip's fill kept off the partition's.

| defect | mend | test |
|---|---|---|
| the first transmit BCLK pulse after reset was one cycle long | the synchronized reset releases the BCLK registers, and one more register releases the core an edge later, so cycle g begins at the (g + 3)-th `clk` edge | the bench's BCLK check from each release (every run) |
| a packet from port 0 at -500 ppm could be dropped as a lost word, because two ticks are shorter than its word gap | the time-out drops at the third tick without a word | `config_drift`; `stop_restart` drops at the third tick |
| the integral term could hold the read phase ahead of the newest complete sample while the port stayed locked | the tracker holds R at `(n << 28) - 1` when it would reach sample n, in a pipeline stage of its own | `read_margin` |
| the five-cycle bank read assertion fired after a reset of one to three `clk` edges | the check waits for five edges with reset high, and its history clears at once | `reset_pulse1` to `reset_pulse3`, `reset_power_up` |
| a soft reset reached the receive domains' asynchronous clear from decode logic | one flip-flop per port drives it, and sign-off's crossing entry names that register alone | sign-off's `crossings`, which fails on release 1.2's database with that entry |

The documents take the new rules (Interface note: Core time base, Parsing, Ratio tracker; Specification: Read
margin, Resets) and settle outcomes that the Interface note had left open: the test-mode limit on configuration
packets, `lock` after a soft reset, when an answer has been sent, a flag set at the tick of its clear,
`PHASE_ERROR` after a loss or soft reset, the fetch cycle of every transmit slot, and unnamed bits and addresses.

Sign-off's bench takes twelve runs at most, so it keeps release 1.2's twelve, and CI runs the six new cases on the
RTL (`tb/run_bench.sh`, step `bench_more`).

The layout is a new run of the whole flow. Signoff-11 (commit ccd24f7) and signoff-12 (39cb0de) missed items at
`asrc_core` that came from the flow, not the RTL (runs/signoff-11.rst, runs/signoff-12.rst). Signoff-14 built every
stage again with three flow changes: the clock tree stage moves leaf buffers to their registers (the configuration
parser's had stood up to 353 um away), the shift-mode ECO round strengthens drivers near their load limit (the
`scan_en` tree, which the functional rounds never judge), and the routing stage routes every net globally again
after its repair. No ECO or metal change was made on the release 1.2 database, so there are no such scripts to keep.

Signoff-15 (commit f49e787) keeps signoff-14's stages up to its third ECO round and adds a fourth, `flow/6_kit.tcl`,
which times setup with the kit's standard-cell Liberty 0.1.4 beside the flow's 0.1.3. On signoff-14's layout, flat
timing with 0.1.4 had missed by 0.200 ns through the configuration parser's CRC trees, behind delay cells that hold
repair had put on the parser's word register. The round made six such delay cells plain buffers, sized five cells
up and added four delay cells on other branches; flat timing with 0.1.4 is now +0.177 ns, and sign-off's setup with
0.1.3 +0.436 ns. The round is a stage of the flow, so no separate ECO script or patch is kept.

Signoff-15's chip GDS broke the kit's filler rules MnFil.a1, MnFil.a2 and MnFil.b on Metal1 to Metal5 across the
partition: the chip's fill (`flow/chip/fill.py`) kept off drawn metal but not off the partition's own fill, so the
two overlapped and merged. Sign-off's drc at `asrc_chip` takes `asrc_core` as a black box and passed it. The chip's
fill now keeps 0.42 um from existing fill of the same layer (commit 107bb02), and `make drc-tiles` runs the kit's
main deck and extra rules on the chip GDS in 16 overlapping tiles (`tests/drc/tiles.py`), the partition included;
the partition's release run of sign-off leaves the extra rules out (over 10,000 cells). On signoff-15's fill that
run counted 49,481 filler markers in the first five tiles; on signoff-16's it passes, and so it does on the
partition's GDS alone.
Signoff-16 built every stage again on a new machine: the partition's figures equal signoff-15's, and only the
chip's GDS differs.

- `asrc_core`: `SIGNOFF PASS asrc_core: 29 passed` (signoff-16); with `--release`, `SIGNOFF PASS asrc_core: 30 passed`.
- `asrc_chip`: `SIGNOFF PASS asrc_chip: 30 passed` (signoff-16); with `--release`, `SIGNOFF PASS asrc_chip: 31 passed`.
- Project checks: floorplan check, scan shift on the routed netlist at both levels, four-state reset check, flat
  timing in both modes at both corners, strap currents at both levels, strict antenna deck on the chip GDS, the
  tiled DRC run on the chip GDS: all pass (signoff-16), and so does flat timing with the kit's Liberty 0.1.4 (`make
  flat-kit`) in all four mode and corner pairs.
- Hand-off: `HANDOFF_RUN=signoff-16 make handoff` from an empty HOME on the run's databases (runs/signoff-16.rst,
  section Hand-off).

## Release 1.2

Commit 88535cd (hand-off records). The run is signoff-10, `make signoff` from a clean checkout of commit 0a22e21; its records are in the
commit that adds runs/signoff-10.rst. Release 1.2 recovers area and power with the same function, pins, memory map,
bench and locked limits:

- Flat synthesis with `/` between the levels of an instance name. Every name query of the flow, the checks and the
  hand-off stops its stage when it matches nothing, and the floorplan sizes its channels from connectivity.
- A bank write bus of a 24-bit sample and a two-bit half mask (the macro pins see release 1.1's words and masks),
  and no register that held a constant or a copy.
- 56 more clock gates: the bank writer, the bank ports' write stage, the route table, the configuration unit, the
  transmit ports' word and shift registers, the read scheduler and the coefficient reader. Each is open during
  reset and the cycle after, and the falling-edge transmit registers stay ungated. The clock gates' test enable
  now stays on `test_mode` through scan insertion, as in the RTL (release 1.1's layout had tied it to `scan_en`).
- CI runs the exit run on the RTL from eight random register states (review finding R13).

| figure | release 1.1 (signoff-9) | release 1.2 (signoff-10) |
|---|---|---|
| standard-cell area at floorplan | 797,287 um2 | 702,621 um2 (-11.9%, target -10%) |
| asrc_core power, clock tree share | 73.90 mW, 52.6% | 42.61 mW, 53.3% (target 59.1 mW) |
| flip-flops / clock gates | 7,289 / 33 | 6,568 / 89 |
| core / partition / die side | 1,905.12 / 1,965.60 / 2,725.60 um | 1,844.64 / 1,905.12 / 2,665.12 um |
| setup / hold at asrc_core | +0.437 / +0.078 ns | +0.070 / +0.058 ns |
| mutants, core and chip | 28 and 27 of 30 | 28 and 26 of 30 |

- `asrc_core`: `SIGNOFF PASS asrc_core: 29 passed`; with `--release`, `SIGNOFF PASS asrc_core: 30 passed`.
- `asrc_chip`: `SIGNOFF PASS asrc_chip: 30 passed`; with `--release`, `SIGNOFF PASS asrc_chip: 31 passed`.
- Project checks: floorplan check, scan shift on the routed netlist at both levels, four-state reset check, flat
  timing in both modes at both corners, strap currents at both levels, strict antenna deck on the chip GDS: all
  pass. The random-start runs and the window snapshot proof pass in CI.
- Hand-off: `HANDOFF_RUN=signoff-10 make handoff` from an empty HOME on the run's databases (runs/signoff-10.rst,
  section Hand-off).
- CI: `.ci/run` passed 14 of 14 at 5c8a0a7 (the design of 0a22e21, which adds documents only) at 1fa5553
  (5.8 minutes), and on 88535cd from a fresh clone with an empty HOME (14 of 14, 8.0 minutes).

## Release 1.1

Commit b5ab06d (hand-off records). The run is signoff-9, `make signoff` from a clean checkout of commit aec262e. Against release 1.0
it changes no RTL logic, floorplan, flow or constraint: only assertions in the RTL, the bench, the SRAM model, the
cases, the power workload, the project's checks and the documents. The netlists and layout equal those of release 1.0
(signoff-6), the core's picture byte for byte. Release 1.0 (commit 2d60c60, run signoff-6 of commit 87ae3d7) was signed
off the same way; its record is runs/signoff-6.rst.

- `asrc_core`: `SIGNOFF PASS asrc_core: 29 passed`; with `--release`, `SIGNOFF PASS asrc_core: 30 passed`.
- `asrc_chip`: `SIGNOFF PASS asrc_chip: 30 passed`; with `--release`, `SIGNOFF PASS asrc_chip: 31 passed`.
- Project checks: floorplan check, scan shift on the routed netlist at both levels, four-state reset check, flat
  timing in both modes at both corners, strap currents at both levels, strict antenna deck on the chip GDS: all
  pass. The window snapshot proof passes in CI.
- Hand-off: `HANDOFF_RUN=signoff-9 make handoff` from an empty HOME on the run's databases (runs/signoff-9.rst,
  section Hand-off).
- CI: `.ci/run` passed 13 of 13 on b5ab06d from a fresh clone with an empty HOME (11.0 minutes), and at aec262e
  (11.2 minutes, beside the running signoff-9).

What the release adds:
- A bank write check of the `test_mode` run in the SRAM model, which catches mutant 16 at both levels: sign-off's
  mutants are 28 of 30 at `asrc_core` (27 in release 1.0) and 27 of 30 at `asrc_chip` (26).
- RTL assertions for the two survivors that no pin shows (a word in a soft-reset pulse, a clock gate on the wrong
  edge), each seen to fail on an RTL copy with the mutant's change. Sign-off's mutant build leaves assertions out,
  so it still counts both.
- A formal proof (`tests/formal`) that mutant 92 is equivalent in functional operation.
- A gating step and a chip-level form of the scan shift simulation, which catch the three `scan_out` survivors in
  faulted copies of the routed netlists (`tests/scan/faults.sh`, run on signoff-8).
- `PORT_ENABLE` written, read back and judged at the pins in `stop_restart` and `dense_stop_restart`.
- Power from steady dense traffic: both levels take the long `dense` case from frame 34, and only the exit runs
  print `FIGURE cycles`, so sign-off's `bench_cycles` stays the workload run's 48,680.

## Open

These rows stand in `signoff/pending` with their figures.
- `mutant_survivors`: `asrc_core` 28 of 30 (survivors 19 and 25), `asrc_chip` 27 of 30 (survivors 12, 19 and 23),
  signoff-16, the same as signoff-15's. Each survivor stands in the verification plan with the check that answers it, or its row gives the
  case that would catch it.

Noticed, not open:
- The configuration parser's registers arrive last on `clk`, behind their clock gate: in shift mode their arrival
  sets the port skew, 0.912 ns of the 1.2 ns allowed at the slow corner (signoff-16).
- `flow/5_cts.tcl` builds a clock buffer for a group of loads at their centroid in two places (CLOCK FANOUT and
  CLOCK LEAVES), which `duplicates` flags. A shared procedure would change the stage's content hash after
  sign-off, so it waits for the stage's next change.
- The GRT-0703 that stopped signoff-13's last ECO round inside `repair_timing` was not explained; the head's ECO
  rounds do not carry that run's change.
  In trials of the kit round (signoff-15), taking delay cells out of the netlist inside an incremental global route
  stopped it with GRT-0703 too, and `repair_timing`'s buffer removal may be the same cause; that was not tried.
- `flow/6_eco.tcl` counts a cell as changed by its master and place only, so the nets of a pin swap are routed again
  only when another change touches them. Signoff-14's last functional round swapped pins on two cells, whose wires
  end on the new pins by a count of wire points near each pin in the database; why both nets were routed again was
  not traced. `flow/6_kit.tcl` also counts a
  pin's net. The two rounds share their routing steps as copies, which `duplicates` flags; a shared file would
  change the earlier rounds' content hash, so it waits for their next change.
- The kit round's third corner reads a Liberty with the same library name as the platform's slow one (STA-1140), and
  OpenSTA finds no 0.1.4 arcs matching 0.1.3's for a few pins (STA-1111: `a21o` B1 to X, `mux2` and `mux4` select to
  X). The round's kit figures are therefore a guide; `make flat-kit`, which reads 0.1.4 alone, is the check.
- The chip's stream log carries one `fatal: not a git repository` line between the seal ring and the fill, in
  signoff-14, signoff-15 and signoff-16 alike; the GDS passes every check. Its source was not traced.
- Sign-off's drc at `asrc_chip` takes `asrc_core` as a black box, judged by the partition's own run, so nothing that
  the chip draws over the partition is checked against the partition's shapes by sign-off. `tests/drc/tiles.py`
  stands in for the extra rules and the fill over the partition (`make drc-tiles`, in `make signoff`); sign-off
  holds no pending row for this, since its own check passes. Giving sign-off the partition's SPICE netlist in place
  of its earlier report, which might make it check inside, was not tried.
- The platform's bond pad `bondpad_70x70` has TopVia2 cuts under its passivation opening, which the kit's
  recommended rule Pad.kR advises against (144 cuts a pad), and the kit's SRAMs (`RM_IHPSG13_1P_BLDRV`) and I/O
  clamps have Metal1 pin shapes off the 5 nm grid. The tiled DRC run lists both as notes, since sign-off takes those
  cells as black boxes; the bond pad was not changed.
- `PORT_ENABLE` has bits for the receive ports only, so no transmit port can be disabled.
- The engine's three-cycle read-tracking assertion compares `request_valid` delayed by three flops of its own with
  `$past(request_valid, 3)`, so it cannot fail; the five-cycle read assertion is the real check.
- `tests/power/enable_activity.sv`, the activity monitor of run activity-1, no longer builds: 16 of the names it
  reads were renamed or removed in releases 1.2 and 1.3 (one is the time-out flag). It is in no check or CI step.
- Every gated unit keeps its own `gates_open` register and the same gate instance lines (10 copies, flagged by
  `duplicates`); a shared module would need an RTL change after sign-off, so they stay.
- The transmit buffer's low byte is always written as zero, yet `txbuf_port` still captures it; about 15 control
  flops in each `mac_lane` copy the other lane's, and the two lane gates share one enable. Not changed in 1.2.
- The tree builder's dummy loads (`clkload` cells that drive nothing) took 2.6 mW in release 1.1 (run power-1).
  Building the tree without them was not tried.
- The reset synchronizer's test-mode bypass can pass a short reset pulse when `test_mode` switches, so the
  Interface note has `test_mode` change only while `rst_n` is low; the scan shift bench holds the reset across
  its own switch.
- After the last group of a window the read scheduler and coefficient reader load a lane's setup from port index
  6, past the end, while the lane is idle; a four-state simulation shows those registers unknown until the next
  window. The window snapshot proof compares them only while valid.
- Sign-off's black box of an SRAM model takes a line of a `$error` string that begins with the word `input` for a
  port; the model's message avoids the word.

## RTL freeze

The RTL is frozen at commit 3d53dd6 (configuration answer register). Since then an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The scan output gates and the lane-count check came in
this way (commit 1dac341, from the review of the first sign-off), and so did release 1.2's narrower bank write
bus, removed copies and clock gates (run records lanes, power-1, activity-1 and the review of the release 1.2 plan). Release 1.3's five mends each came from a failing input, given with its test in runs/signoff-12.rst.

## Status

Closed:
- Specification (`doc/`), bit-exact reference model (`model/`), case generator and cases (`tests/cases/`).
- Full RTL at LANES = 2 (`rtl/`), one module per file, with wrappers for the SRAMs, synchronizers, clock gates,
  clock muxes and scan output gates. Elaboration stops for any other lane count.
- Self-checking testbench `tb/asrc_chip_tb.sv` with dense 32-tap kernel runs and a test-mode run, bit-exact
  against the model on the RTL and on both netlists. Coverage 99.92% of lines and 99.83% of branches (signoff-16).
- `asrc_core` and `asrc_chip`: `SIGNOFF PASS` for release 1.3 (signoff-16, a rebuild of signoff-15 with the chip's
  fill mended; signoff-15 was an ECO round on signoff-14, whose every
  stage was built again in a reused folder), and from one `make signoff` of a clean checkout for release 1.2 (signoff-10), 1.1 (signoff-9) and 1.0
  (signoff-6), with `--release` as well.
- Chip: pad ring, bond pads, power grid with ring joins to every core supply pad, routing, seal ring and fill;
  DRC, LVS, antenna, IR drop and strap currents pass.
- Hand-off: `make handoff` (views, pad list, read-slack tables), `doc/integration.rst`, `doc/floorplan.rst`.
- Own checks: scan shift simulation at both levels, four-state reset check, random-start runs of the RTL, flat
  timing of both levels, floorplan
  check, strap current density (`tests/em`), strict antenna deck on the chip GDS (`tests/antenna`), the kit's
  main deck and extra rules on the chip GDS in tiles (`tests/drc`), the window snapshot proof (`tests/formal`),
  each seen to fail on a bad input (`doc/verification.rst`, section Project checks). All pass on signoff-16.

CI (`make ci`) passed from a fresh clone with an empty HOME at commits 700ac89 (19.5 minutes), cbd6e85
(23.2 minutes), 87ae3d7 (25.4 minutes, beside a running `make signoff`), 2d60c60 (release 1.0, 13.0 minutes),
d4e37f9 (11.8 minutes), aec262e (13 of 13, 11.2 minutes, beside a running `make signoff`), b5ab06d (release 1.1,
13 of 13, 11.0 minutes), 88535cd (release 1.2, 14 of 14, 8.0 minutes), 0680894 (release 1.3's design and
records of signoff-11, 15 of 15, 7.7 minutes) and 086b28e (records of signoff-12, 15 of 15, 7.7 minutes) 5d4ce43 (the clock tree change of signoff-14, 15 of
15, about 10 minutes beside the running flow), d83e4dc (records of signoff-14, 15 of 15, 11.4 minutes) and f49e787 (the kit Liberty round of signoff-15,
15 of 15, 15.4 minutes beside the running `--release` checks) and 0df807b (records of signoff-15 and the
hand-off's hash check, 15 of 15, 16.2 minutes) and 2a5958f (the chip fill's keep-out and the tiled DRC run of
signoff-16, 16 of 16, 21 minutes beside the running tiled DRC runs) and 28609d2 (records of signoff-16, 16 of 16,
16 minutes beside a tiled DRC run). Later commits add only records.

## Building and testing

The test command is `make ci`. It runs the model's self-test, the window snapshot proof, regenerates the cases
and compares them, the tiled DRC run on two small layouts of its own (one must fail, one pass), the four-state
reset check, the six cases that sign-off's bench leaves out, the exit run on the
RTL from eight random starts, `signoff run` on `asrc_core` (`lock, design, bench, coverage,
mutants`) and on `asrc_chip` (`lock, design, bench`), the core flow through placement (`make ci-place RUN=ci`) with
the floorplan check, the scan shift simulation on the placed netlist, and the early sign-off of both levels, and
ends with a `N passed, N failed` line.

| target | what it builds |
|---|---|
| `make synth floorplan pdn place` | the core flow stages in `build/flow/main/` |
| `make final` | the core through the tree, routing, four ECO rounds and fill, its GDS, netlist, LEF and Liberty views |
| `make chip` | the chip GDS from the core's views (`flow/chip/chip.mk`); `make chip-image` its picture |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks |
| `make power-groups`, `make cell-counts` | sign-off's power split by class, clock-gate group and unit, and the cells by kind (run power-1) |
| `make flat-kit FLAT_SIGNOFF=DIR` | flat timing of a signed-off run with the kit's standard-cell Liberty 0.1.4 |
| `make current-density` | strap and via currents of both levels against the technology LEF (`tests/em`) |
| `HANDOFF_RUN=NAME make handoff` | GDS, netlists, SPEF (nominal and maximum RC), LEF, Liberty, SDC and the pad list in `build/handoff`, the manifest naming run NAME |
| `bash tests/antenna/run.sh GDS TOP` | the strict antenna deck on a GDS |
| `make drc-tiles` | the kit's main deck and extra rules on the chip GDS in 16 tiles (`tests/drc/tiles.py`, in `make signoff`); `DRC_TILES_TOP=asrc_core DRC_TILES_GDS=build/flow/main/6_final.gds` for the partition |
| `$PYTHON_EXE flow/chip/fill_picture.py OUT X Y SIZE TOP GDS TITLE ...` | a picture of Metal2 and its fill in one window of GDS files (runs/signoff-16-fill.png) |
| `bash tests/formal/run.sh` | the window snapshot proof in SymbiYosys |
| `bash tests/scan/faults.sh CORE_NETLIST STAGE_LOG CHIP_NETLIST` | the scan shift simulation on three faulted copies of the netlists |
| `bash tb/run_bench.sh` | the testbench on the RTL in Verilator |
| `python3 tests/cases/gen_cases.py` | the case files, from the reference model |

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD,
OpenROAD-flow-scripts (synthesis only), Yosys, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit. `build/`
is a link to a cache folder and is never committed.

## Documents

- `doc/specification.rst`: the design as built, with floorplan, clocking and derived sizes
- `doc/interface.rst`: pins, formats, registers and every rule that verification needs
- `doc/units.rst`, `doc/constraints.rst`, `doc/floorplan.rst`, `doc/chip.rst`, `doc/pads.rst`
- `doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`
- `runs/index.rst`: the table of runs and their records
