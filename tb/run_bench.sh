#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# BUILD
# The kit's pad models declare their pad pin inout while the chip's pins are inputs, hence -Wno-ASSIGNIN.
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module asrc_chip_tb -o bench --Mdir "$build/obj" -j 4 -CFLAGS -O1 \
  "$root"/rtl/*.v \
  "$root/tb/sram_512x64.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$root/tb/asrc_chip_tb.sv" > "$build/build.log" 2>&1 || { grep -m 20 "%Error" "$build/build.log"; exit 1; }

# RUNS
# Extra plusargs come from BENCH_ARGS, for example +verilator+rand+reset+2
# +verilator+seed+5 for a random start like the gate-level runs.
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(workload config config_drift reset_core reset_pulse1 reset_pulse2 reset_pulse3
  reset_power_up soft_reset stop_restart skew gains read_margin dense dense_soft_reset dense_stop_restart
  dense_workload test_mode)
failed=0
cd "$root"
for name in "${cases[@]}"; do
  log=$build/run.$name.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 ${BENCH_ARGS:-} +case="$name" +period_ns=8.138 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf "%-19s %6.2f s  %s\n" "$name" "$seconds" "${verdict:-no verdict, see $log}"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
