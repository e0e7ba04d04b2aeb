#!/usr/bin/env bash
# Scan shift simulation of an asrc_core netlist in Icarus. It exits nonzero unless every chain shifts every bit and
# the scan_out gates hold the pins low outside test mode.
# Usage: tests/scan/run.sh NETLIST STAGE_LOG [CHIP_NETLIST], where the stage log holds the stitcher's "chain N: M flops"
# lines. With a chip netlist the bench drives asrc_chip at its pads around the core netlist. SCAN_OUT sets the build
# folder (build/scan by default).
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "SCAN FAIL: usage: $0 NETLIST STAGE_LOG [CHIP_NETLIST]"; exit 1; }
netlist=$1
stage_log=$2
chip_netlist=${3:-}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$netlist" "$stage_log" $chip_netlist; do
    [ -s "$file" ] || { echo "SCAN FAIL: missing $file"; exit 1; }
done

# CHAIN LAGS
lags=()
for chain in 0 1 2 3; do
    length=$(sed -n "s/^chain $chain: \([0-9]*\) flops$/\1/p" "$stage_log" | tail -1)
    [ -n "$length" ] || { echo "SCAN FAIL: no length for chain $chain in $stage_log"; exit 1; }
    lags+=("+lag$chain=$((length - 1))")
done

# CELL MODELS
# The kit's flip-flop and latch models switch Q in zero time, so behind a clock tree of buffers a flop can take its
# neighbour's new value in the same edge. A copy in the build folder gives every Q and Q_N 0.1 ns.
models="$out/sg13g2_stdcell_q_delay.v"
awk '/^module sg13g2_(s?dfr|sdfbb|dl[hl])/ {sequential = 1} /^endmodule/ {sequential = 0}
     sequential { sub(/^\tbuf \(Q, /, "\tbuf #0.1 (Q, "); sub(/^\tbuf \(Q_N, /, "\tbuf #0.1 (Q_N, ") } { print }' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models"
grep -q "buf #0.1 (Q, " "$models" || { echo "SCAN FAIL: no flip-flop output found in the cell models"; exit 1; }

# CHIP LEVEL
level=()
if [ -n "$chip_netlist" ]; then
    level=(-DCHIP_LEVEL "$chip_netlist" "$kit/sg13g2_io/verilog/sg13g2_io.v")
fi

# BUILD AND RUN
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/scan_shift" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v "${level[@]}" "$netlist" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$models" \
    2> "$out/build.log" || { grep -v "sorry: ifnone" "$out/build.log" | head -20; exit 1; }
vvp -n "$out/scan_shift" "${lags[@]}" | tee "$out/scan_shift.log"
grep -q "^SCAN PASS" "$out/scan_shift.log"
