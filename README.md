# Samarinda-ASRC

Samarinda-ASRC is a six-port TDM16 audio router and asynchronous sample-rate converter for IHP SG13G2. Six receive
ports, each on its own 24.576 MHz bit clock within ±500 ppm, are resampled to the core's 48 kHz frame by one ratio
tracker per port and a 32-tap polyphase filter on two MAC lanes, routed by a 96-entry table, and sent on six transmit
ports that the chip clocks at core/5. The core runs at 122.88 MHz and holds eight SRAMs (six history banks, a
coefficient table and a transmit buffer). Slot 15 of port 0 carries CRC-checked configuration packets both ways. The
die has two levels: `asrc_chip` (66 pads, seal ring, fill) around the hardened partition `asrc_core`.

<img src="runs/signoff-5.png" width="320" alt="asrc_core routed (runs signoff-5 and signoff-6)">

*asrc_core routed in run signoff-6 (the picture is byte for byte that of signoff-5): banks 0 to 3 in the north rows,
banks 4 and 5, the coefficient table and the transmit buffer in the south rows, logic in the centre band, metal fill
in the free areas. The chip around it is in runs/chip-signoff-5.png.*

**Release 1.0: both levels are signed off.** `make signoff` from a clean checkout of commit 87ae3d7 (run
signoff-6, 2 h 13 min) gave `SIGNOFF PASS` at `asrc_core` and at `asrc_chip`, `signoff run --release` passed at both
levels on the same databases, and the project's own checks passed on them. See the section Release 1.0.

## Targets and results

All figures from run signoff-6, `make signoff` of commit 87ae3d7 (runs/signoff-6.rst); signoff-5 (973bfd4) gave the same.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 8.138 ns at 1.08 V, 125 C, 250 ps uncertainty, 5% derate | asrc_core +0.437 ns at sign-off (maximum RC); flat across both levels +0.437 ns | signoff-6 |
| hold | 50 ps uncertainty, fast corner too | asrc_core +0.078 ns over both modes and all corners; flat +0.033 ns (func) and +0.076 ns (shift) at the fast corner | signoff-6 |
| transmit outputs | 0 to 8 ns after BCLK falling, into 10 pF | met at the chip pins at every corner, +0.299 ns (func) and +0.216 ns (shift) on `tx0_sdout` at the slow corner | signoff-6 |
| status outputs | the specification's two core periods at the pin | met at every corner | signoff-6 |
| scan shift | 25 MHz, four chains | every chain shifts in the routed netlist (1,822 to 1,823 flops); the chip times all four `scan_out` pins in shift | signoff-6 |
| size | about 30,000 cells, eight SRAMs | 47,968 cells after synthesis (43,722 without its buffers), 55,859 placed; eight SRAMs (runs/lanes.rst takes the gap apart) | signoff-6 |
| bank read, request to lane | at most 5 cycles, equal on all six banks | 5 cycles on every bank (RTL assertion, bit-exact bench, gate-level runs) | signoff-6 |
| lane work per frame | at most 1,536 of 2,560 cycles | 1,536 (`COMPUTE_CYCLES` read back) | signoff-6, bench workload |
| exit run length | at most 50,000 core cycles | 48,680, all 95 channels bit-exact after lock | signoff-6, bench workload |
| latency | two frames plus the filter's 16-sample delay | measured FSYNC to FSYNC, less the kernel's delay: 1.774 to 1.778 frames over the six ports | signoff-6, bench workload |
| starting utilization | 53%, square core | 52.3% at floorplan (floorplan check), core 1,905.12 um square; 56.8% routed | signoff-6 |
| static IR drop | 3% per rail, shared 1% core and 2% chip | core 0.13% (1.57 mV) at 73.18 mW on the dense workload; chip 0.59% (7.04 mV) | signoff-6 |
| strap currents | within the LEF's DCCURRENTDENSITY | no layer over its limit at either level | signoff-6 |
| DRC, LVS, antennas | clean, no waivers | clean at both levels, density windows included; the kit's strict antenna deck passes the chip GDS | signoff-6 |
| gate level | same read latency on every bank | every bench run passes on the synthesized and routed netlists from random and all-ones starts | signoff-6 |
| pads | 66, receive west, transmit east | 66 in the RTL and the chip flow (`doc/pad_list.csv`) | signoff-6 |

## Release 1.0

Tag `v1.0`. The run is signoff-6, `make signoff` from a clean checkout of commit 87ae3d7; its records (run record,
`runs/signoff.csv` from the run's `--record`, README, integration notes) were added in commit 19da132, the commit before the
tagged one, and the tagged commit adds the hand-off's figures to the record. The design files of the tagged
commit are equal to those of 87ae3d7: RTL, bench, cases, model, constraints, flow, Makefile and sign-off
configurations (`git diff --stat 87ae3d7 v1.0` lists only records, documents and the project's own rows of the
pending list, which sign-off does not read as checks).

- `asrc_core`: `SIGNOFF PASS asrc_core: 29 passed`; with `--release`, 30 passed.
- `asrc_chip`: `SIGNOFF PASS asrc_chip: 30 passed`; with `--release`, 31 passed.
- Project checks: floorplan check 0 failures, scan shift on the routed netlist, four-state reset check, flat timing
  in both modes at both corners, strap currents at both levels, strict antenna deck on the chip GDS: all pass.
- Hand-off: `HANDOFF_RUN=signoff-6 make handoff` from an empty HOME on the run's databases; its manifest names
  signoff-6 for every view taken from a database (runs/signoff-6.rst, section Hand-off).
- CI: `.ci/run` passed 12 of 12 on the tag, from a fresh clone with an empty HOME (13.0 minutes).

Closed with this release: the chip's shift-mode `scan_out` timing and crossings (views with the `scan_out` arcs,
chains ending on `clk` flops), the chip's mutant score (26 of 30 against 26 needed), the SPEF naming of the
hand-off, the explanation of the power figures, and the diagonal line in the chip picture (records signoff-5 and
signoff-6).

Open, in `signoff/pending` with their figures (none is a sign-off check):
- `mutant_survivors`: the chip's mutants at exactly the bar (26 of 30, survivors 11, 15, 16, 22), the core's 27 of 30
  (survivors 16, 18, 23); each survivor stands in the verification plan with the test that would catch it.
- `power_workload`: the power figure comes from a run in which at most 18 of the 32 taps multiply real samples in
  its first 19 frames; a window from frame 34 gave 73.89 mW against 73.17 mW in a trial on signoff-4's database.
- `kit_liberty`: the kit's newer standard-cell Liberty (revision 0.1.4) gave -0.025 ns on one path of signoff-4 that
  the flow's revision 0.1.3, which the flow and sign-off read, passes. Closed after the tag: on signoff-6's databases
  flat timing with revision 0.1.4 passes in both modes at both corners (runs/signoff-6.rst, section After the run).
- `cells_planned`: 47,968 cells after synthesis against the requirements' about 30,000.

## RTL freeze

The RTL is frozen at commit 3d53dd6 (configuration answer register). Since then an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The scan output gates and the lane-count check came in
this way (commit 1dac341, from the review of the first sign-off).

## Status

Closed:
- Specification (`doc/`), bit-exact reference model (`model/`), case generator and cases (`tests/cases/`).
- Full RTL at LANES = 2 (`rtl/`), one module per file, with wrappers for the SRAMs, synchronizers, clock gates,
  clock muxes and scan output gates. Elaboration stops for any other lane count.
- Self-checking testbench `tb/asrc_chip_tb.sv` with dense 32-tap kernel runs and a test-mode run, bit-exact
  against the model on the RTL and on both netlists. Coverage 99.75% of lines and 99.41% of branches (signoff-6).
- `asrc_core` and `asrc_chip`: `SIGNOFF PASS` from one `make signoff` of a clean checkout (signoff-6, and before it
  signoff-5), with `--release` as well; release 1.0.
- Chip: pad ring, bond pads, power grid with ring joins to every core supply pad, routing, seal ring and fill;
  DRC, LVS, antenna, IR drop and strap currents pass.
- Hand-off: `make handoff` (views, pad list, read-slack tables), `doc/integration.rst`, `doc/floorplan.rst`.
- Own checks: scan shift simulation, four-state reset check, flat timing of both levels, floorplan check, strap
  current density (`tests/em`), strict antenna deck on the chip GDS (`tests/antenna`), each seen to fail on a bad
  input (`doc/verification.rst`, section Project checks). All pass on signoff-6.

Open (each with its figure in `signoff/pending`):
- Mutants: the chip's draw is caught at exactly the bar, 26 of 30 (survivors 11, 15, 16 and 22), the core's 27 of
  30 (survivors 16, 18 and 23). Two chip survivors cannot show in the RTL (`scan_out` is a constant there), and the
  test-mode path of ports 1 to 5 is not judged (verification plan, Not covered).
- Cell count above the requirements' 30,000 (47,968 after synthesis).
- The power workload: the dense-kernel run reaches at most 18 of the 32 taps in its first 19 frames, so its power
  figure (73.18 mW) is below that of steady dense traffic. The long dense case from frame 34, where every tap
  multiplies real samples, gives 73.90 mW for `asrc_core` on signoff-6's database, but it cannot be sign-off's power
  workload: sign-off takes `bench_cycles` from that run, and the chip's goal holds it to the requirements' 50,000
  cycles (run signoff-7 tried it and read 186,920).

Noticed, not open: with the kit's standard-cell Liberty revision 0.1.4 in place of the flow's 0.1.3, flat timing
of signoff-6 passes with only 15 ps of setup (func, slow corner, in `u_config`) and 11 ps of hold (func, fast
corner) left (runs/signoff-6.rst, section After the run).

CI (`make ci`) passed 12 of 12 from a fresh clone with an empty HOME at commits 700ac89 (19.5 minutes), cbd6e85
(23.2 minutes), 87ae3d7 (25.4 minutes, beside a running `make signoff`), the tag v1.0 (2d60c60, 13.0 minutes on
the faster machine of signoff-6) and d4e37f9 (11.8 minutes). `make handoff` passed from an empty
HOME on signoff-6's databases.

## Building and testing

The test command is `make ci`. It runs the model's self-test, regenerates the cases and compares them, the
four-state reset check, `signoff run` on `asrc_core` (`lock, design, bench, coverage, mutants`) and on `asrc_chip`
(`lock, design, bench`), the core flow through placement (`make ci-place RUN=ci`) with the floorplan check, the scan
shift simulation on the placed netlist, and the early sign-off of both levels, and ends with a `N passed, N failed`
line.

| target | what it builds |
|---|---|
| `make synth floorplan pdn place` | the core flow stages in `build/flow/main/` |
| `make final` | the core through the tree, routing, three ECO rounds and fill, its GDS, netlist, LEF and Liberty views |
| `make chip` | the chip GDS from the core's views (`flow/chip/chip.mk`); `make chip-image` its picture |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks |
| `make current-density` | strap and via currents of both levels against the technology LEF (`tests/em`) |
| `HANDOFF_RUN=NAME make handoff` | GDS, netlists, SPEF (nominal and maximum RC), LEF, Liberty, SDC and the pad list in `build/handoff`, the manifest naming run NAME |
| `bash tests/antenna/run.sh GDS TOP` | the strict antenna deck on a GDS |
| `bash tb/run_bench.sh` | the testbench on the RTL in Verilator |
| `python3 tests/cases/gen_cases.py` | the case files, from the reference model |

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD,
OpenROAD-flow-scripts (synthesis only), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit. `build/`
is a link to a cache folder and is never committed.

## Documents

- `doc/specification.rst`: the design as built, with floorplan, clocking and derived sizes
- `doc/interface.rst`: pins, formats, registers and every rule that verification needs
- `doc/units.rst`, `doc/constraints.rst`, `doc/floorplan.rst`, `doc/chip.rst`, `doc/pads.rst`
- `doc/verification.rst`, `doc/design_review.rst`, `doc/integration.rst`
- `runs/index.rst`: the table of runs and their records
