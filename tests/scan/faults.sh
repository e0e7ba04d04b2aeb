#!/usr/bin/env bash
# Usage: tests/scan/faults.sh CORE_NETLIST STAGE_LOG CHIP_NETLIST
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 3 ] || { echo "FAULTS FAIL: usage: $0 CORE_NETLIST STAGE_LOG CHIP_NETLIST"; exit 1; }
core_netlist=$1
stage_log=$2
chip_netlist=$3
for file in "$core_netlist" "$stage_log" "$chip_netlist"; do
    [ -s "$file" ] || { echo "FAULTS FAIL: missing $file"; exit 1; }
done
out=${SCAN_OUT:-build/scan}/faults
rm -rf "$out"
mkdir -p "$out"

# tie_pin INPUT OUTPUT INSTANCE PIN VALUE
# The instance must occur exactly once and the pin must not already carry the value.
tie_pin() {
    INSTANCE=$3 PIN=$4 VALUE=$5 perl -0777 -ne '
        my $instance = qr/(?<=\s)\Q$ENV{INSTANCE}\E\s+\(/;
        my $count = () = /$instance/g;
        $count == 1 or die "FAULTS FAIL: $ENV{INSTANCE} found $count times in $ARGV\n";
        s/($instance[^;]*?\.\Q$ENV{PIN}\E\()([^()]*)(\))/$1$ENV{VALUE}$3/
            or die "FAULTS FAIL: no pin $ENV{PIN} on $ENV{INSTANCE} in $ARGV\n";
        my $old = $2;
        $old =~ s/\s+$//;
        $old ne $ENV{VALUE} or die "FAULTS FAIL: $ENV{INSTANCE} $ENV{PIN} is already $ENV{VALUE}\n";
        print STDERR "$ENV{INSTANCE} $ENV{PIN}: $old -> $ENV{VALUE}\n";
        print;' "$1" > "$2"
}

# FAULTED COPIES
tie_pin "$core_netlist" "$out/core_chain3_b_high.v" '\g_scan_out[3].u_gate/u_and' B "1'b1"
tie_pin "$core_netlist" "$out/core_chain0_b_high.v" '\g_scan_out[0].u_gate/u_and' B "1'b1"
tie_pin "$chip_netlist" "$out/chip_scan_out3_low.v" u_pad_scan_out3 c2p "1'b0"

# run_case NAME EXPECTED DESCRIPTION RUN_ARGUMENTS...
# A faulted copy counts as caught only on the bench's own failing verdict, never on a build error or a crash.
failures=0
bench_fail='^SCAN FAIL: [0-9] of 5 checks$'
run_case() {
    local name=$1 expected=$2 description=$3
    shift 3
    local start=$SECONDS status=0 verdict
    SCAN_OUT="$out/$name" bash tests/scan/run.sh "$@" > "$out/$name.log" 2>&1 || status=$?
    verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/$name.log" | tail -1 || true)
    local result
    if [ "$expected" = pass ]; then
        result=FAILED
        [ "$status" -eq 0 ] && [ "$verdict" = "SCAN PASS" ] && result=passes
    else
        result=MISSED
        [ "$status" -ne 0 ] && [[ $verdict =~ $bench_fail ]] && result=caught
    fi
    [ "$result" = passes ] || [ "$result" = caught ] || failures=$((failures + 1))
    printf '%-8s %-12s %-42s %-24s %4d s  %s\n' "$result" "$name" "$description" "${verdict:-no verdict}" \
        $((SECONDS - start)) "$(grep -m1 -E '^(gate|chain [0-3]): .*expected' "$out/$name.log" || true)"
}

# CASES
run_case core pass "unfaulted, core level" "$core_netlist" "$stage_log"
run_case chip pass "unfaulted, chip level" "$core_netlist" "$stage_log" "$chip_netlist"
run_case core_23 fail "chain 3 gate B tied high, core level" "$out/core_chain3_b_high.v" "$stage_log"
run_case chip_22 fail "chain 0 gate B tied high, chip level" "$out/core_chain0_b_high.v" "$stage_log" \
    "$chip_netlist"
run_case chip_11 fail "scan_out[3] pad c2p tied low, chip level" "$core_netlist" "$stage_log" \
    "$out/chip_scan_out3_low.v"

if [ "$failures" -eq 0 ]; then
    echo "FAULTS PASS: every fault caught, both unfaulted netlists pass"
else
    echo "FAULTS FAIL: $failures cases"
    exit 1
fi
