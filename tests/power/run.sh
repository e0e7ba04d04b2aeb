#!/usr/bin/env bash
# Counts each register group's load enable over the power window of the dense case; exits 0 only on a complete table.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ACTIVITY_BUILD:-$root/build/power}
case_name=${ACTIVITY_CASE:-dense}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

fail() {
    echo "ACTIVITY FAIL: $*"
    exit 1
}

# BUILD
# The bench is compiled as the bench's own script builds it, with the monitor as the new top around it. A name that the
# monitor reaches for and the RTL lacks stops the build.
command -v verilator > /dev/null || fail "missing tool verilator"
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wwarn-WIDTH \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module enable_activity -o activity --Mdir "$out/obj" -j 4 -CFLAGS -O1 \
  "$root"/rtl/*.v \
  "$root/tb/sram_512x64.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$root/tb/asrc_chip_tb.sv" \
  "$root/tests/power/enable_counter.sv" \
  "$root/tests/power/enable_activity.sv" > "$out/build.log" 2>&1 || {
    grep -m 20 "%Error" "$out/build.log"
    fail "build, see $out/build.log"
}

# A group wider or narrower than its registers would be cut or padded without a word.
if grep -A2 "%Warning-WIDTH" "$out/build.log" | grep -q "tests/power/"; then
    grep -A2 "%Warning-WIDTH" "$out/build.log" | grep -B1 "tests/power/" | head -n 20
    fail "width mismatch in the monitor"
fi

# RUN
cd "$root"
log=$out/run.$case_name.log
"$out/obj/activity" +verilator+seed+1 +case="$case_name" +period_ns=8.138 ${ACTIVITY_ARGS:-} > "$log" 2>&1 || true

grep -q "^BENCH PASS" "$log" || fail "the bench did not pass $case_name, see $log"
grep -q "^ACTIVITY FAIL" "$log" && fail "$(grep -m1 '^ACTIVITY FAIL' "$log")"
window=$(grep "^ACTIVITY WINDOW" "$log") || fail "no window line in $log"
cycles=$(echo "$window" | sed -n 's/.*, \([0-9]*\) clk cycles$/\1/p')
[ -n "$cycles" ] && [ "$cycles" -gt 0 ] || fail "empty window: $window"

# TABLE
rows=$(grep -c "^ACTIVITY  *[0-9]" "$log" || true)
[ "$rows" -gt 0 ] || fail "no group rows in $log"
grep "^ACTIVITY  *[0-9]" "$log" | awk -v cycles="$cycles" '$6 != cycles { bad = 1 } END { exit bad }' ||
    fail "a group counted other than the window's $cycles cycles"

echo "case $case_name, ${window#ACTIVITY WINDOW }"
printf "%-15s %-20s %6s %9s %9s\n" unit group flops enabled changed
grep "^ACTIVITY  *[0-9]" "$log" | sort -n -k2 |
    awk '{ printf "%-15s %-20s %6d %9.5f %9.5f\n", $3, $4, $5, $7 / $6, $8 / $6 }'
echo "ACTIVITY PASS $rows groups"
