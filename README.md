# Samarinda-ASRC

Samarinda-ASRC is a six-port TDM16 audio router and asynchronous sample-rate converter for IHP SG13G2. Six receive
ports, each on its own 24.576 MHz bit clock within ±500 ppm, are resampled to the core's 48 kHz frame by one ratio
tracker per port and a 32-tap polyphase filter on two MAC lanes, routed by a 96-entry table, and sent on six transmit
ports that the chip clocks at core/5. The core runs at 122.88 MHz and holds eight SRAMs (six history banks, a
coefficient table and a transmit buffer). Slot 15 of port 0 carries CRC-checked configuration packets both ways. The
die has two levels: `asrc_chip` (66 pads, seal ring, fill) around the hardened partition `asrc_core`.

<img src="runs/route-3.png" width="320" alt="asrc_core routed (run route-3)">

*asrc_core routed, run route-3: banks 0 to 3 in the north rows, banks 4 and 5, the coefficient table and the
transmit buffer in the south rows, logic in the centre band, metal fill in the free areas. The chip around it is
in runs/chip-route-3.png.*

**The design is not signed off.** Both levels are built to GDS and have a complete sign-off run from one commit
(signoff-3). `asrc_core` passes 28 of its checks, setup and hold in both modes at every corner, DRC and LVS among
them, and stays open on one load 0.3 fF over its limit (SIGNOFF OPEN). The chip passes 25, LVS among them, and stays
open on its status-output budget, its share of the IR-drop limit, the metal density over the partition, the
antenna check that cannot run at the chip, and the partition's own verdict. Every miss is listed with its figure in
`signoff/pending`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 8.138 ns at 1.08 V, 125 C, 250 ps uncertainty, 5% derate | asrc_core WNS +0.137 ns at sign-off (maximum RC); flow -0.051 ns at 1.17 times the capacitance | signoff-3; route-3 |
| hold | 50 ps uncertainty, fast corner too | asrc_core +0.015 ns worst over both modes and all corners; flat across both levels -0.013 ns in shift at the fast corner | signoff-3 |
| transmit outputs | 0 to 8 ns after BCLK falling, into 10 pF | met at the chip pins in sign-off at every corner | signoff-3 |
| status outputs | our budget: settle within one core period at the pin | missed by up to 2.425 ns at the slow corner (irq, lock, scan_out; the 30 mA pad takes 4.3 ns into 10 pF) | signoff-3 |
| size | about 30,000 cells, eight SRAMs | 47,968 cells after synthesis (43,749 without its buffers), 55,819 routed; eight SRAMs | route-3 |
| bank read, request to lane | at most 5 cycles, equal on all six banks | 5 cycles on every bank (RTL assertion, bit-exact bench, gate-level runs) | signoff-3 |
| lane work per frame | at most 1,536 of 2,560 cycles | 1,536 (`COMPUTE_CYCLES` read back) | bench workload |
| exit run length | at most 50,000 core cycles | 48,680, all 95 channels bit-exact after lock | bench workload |
| latency | two frames plus the filter's 16-sample delay | 1.775 frames FSYNC to FSYNC plus the filter delay (derived in the specification; held by the bit-exact match) | bench workload |
| starting utilization | 53%, square core | 52.2% at floorplan, core 1,905.12 um square; 57.0% routed | place-4; route-3 |
| static IR drop | 3% per rail, shared 2% core and 1% chip | core 0.2% at 78.07 mW; chip VDD 1.235% (miss), VSS within 1% | signoff-3 |
| strap currents | within the LEF's DCCURRENTDENSITY | core: Metal1 rails at 26% of the limit; chip: two via landings over (see signoff/pending) | signoff-3 |
| DRC, LVS | clean, no waivers | asrc_core: kit DRC (with its metal fill) and LVS clean, antennas clean; chip: LVS clean, DRC misses only the 800 um density windows over the partition on Metal1 to Metal4 | signoff-3 |
| gate level | same read latency on every bank | every bench run passes on the synthesized and routed netlists from random and all-ones starts | signoff-3 |
| pads | 66, receive west, transmit east | 66 in the RTL and the chip flow | |

## RTL freeze

The RTL is frozen at commit 3d53dd6 (configuration answer register). Since then an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Later commits changed the model, the cases, the testbench
list, constraints, flow scripts and documents, not `rtl/`.

## Status

Closed:
- Specification (`doc/`), bit-exact reference model (`model/`), case generator and seven cases (`tests/cases/`).
- Full RTL at LANES = 2 (`rtl/`), one module per file, with wrappers for the SRAMs, synchronizers, clock gates and
  clock muxes.
- Self-checking testbench `tb/asrc_chip_tb.sv`: seven runs, all bit-exact against the model on the RTL and on both
  netlists.
- Coverage in CI (lines 99.75%, branches 99.21% in signoff-3), mutants, equivalence and crossings pass.
- Back end of `asrc_core`: scan chains, clock trees with the SRAMs and the receive clock muxes tapped from the tree,
  routing on Metal2 to Metal5, two ECO rounds on the extracted database, metal fill, GDS, LEF and a Liberty view
  per corner. Shift-mode clock skew and hold now pass.
- Chip: pad ring, bond pads, power grid, routing, seal ring and fill; GDS.
- Own checks: scan shift simulation, four-state reset check, flat timing of both levels, floorplan check, strap
  current density (`tests/em`), strict antenna deck on the chip GDS (`tests/antenna`), each seen to fail on a bad
  input (`doc/verification.rst`, section Project checks).

Open (each with its figure in `signoff/pending`):
- asrc_core: one output load of 300.3 fF against 300 fF.
- Chip: status outputs miss their one-period budget by up to 2.425 ns; VDD drop 1.235% against 1%; metal density
  over the partition (Metal2 18.8% against 25% in the flat GDS); the chip antenna check cannot run (`tool:` row; the
  strict deck stands in and marks three gates inside the partition at ratios up to 261); flat shift hold -0.013 ns;
  two via landings over the current limit in the chip's current file.
- Cell count above the requirements' 30,000 (47,968 after synthesis).
- A dense 32-tap kernel run (second review case 3), and a visible effect of the depth rule (case 5).

## Building and testing

The test command is `make ci`. It runs the model's self-test, regenerates the cases and compares them, the
four-state reset check, `signoff run` on `asrc_core` (`lock, design, bench, coverage, mutants`) and on `asrc_chip`
(`lock, design, bench`), the core flow through placement (`make ci-place RUN=ci`) with the floorplan check, the scan
shift simulation on the placed netlist, and the early sign-off of both levels, and ends with a `N passed, N failed`
line.

| target | what it builds |
|---|---|
| `make synth floorplan pdn place` | the core flow stages in `build/flow/main/` |
| `make final` | the core through the tree, routing, two ECO rounds and fill, its GDS, netlist, LEF and Liberty views |
| `make chip` | the chip GDS from the core's views (`flow/chip/chip.mk`); `make chip-image` its picture |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks |
| `make current-density` | strap and via currents of both levels against the technology LEF (`tests/em`) |
| `make handoff` | GDS, netlists, SPEF (nominal and maximum RC), LEF, Liberty, SDC and the pad list in `build/handoff` |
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
