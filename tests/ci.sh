#!/usr/bin/env bash
# Runs every check of a landing in order, counts them and ends with the pass/fail line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 25 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 model/test_model.py
step formal bash tests/formal/run.sh
step cases bash -c 'rm -rf build/ci/cases && mkdir -p build/ci/cases &&
    python3 tests/cases/gen_cases.py --out build/ci/cases &&
    for f in build/ci/cases/*.*; do cmp "$f" "tests/cases/${f##*/}" || exit 1; done' 

# LAYOUT CHECKS
# The tiled DRC run must fail on overlapping fills of two levels and pass on separate ones.
step drc_tiles bash tests/drc/selftest.sh

# FUNCTION
step reset_x bash tests/xprop/run.sh
# Sign-off's bench takes twelve runs at most, so the other cases of tb/run_bench.sh run here, on the RTL.
step bench_more env BENCH_BUILD=build/ci/bench bash tb/run_bench.sh config_drift reset_pulse1 reset_pulse2 reset_pulse3 \
    reset_power_up read_margin
step random_starts bash tests/random/run.sh
step core_function signoff run signoff/asrc_core.toml --only lock,design,bench,coverage,mutants --out build/ci/core_function
step chip_function signoff run signoff/asrc_chip.toml --only lock,design,bench --out build/ci/chip_function

# FLOW THROUGH PLACEMENT
step core_place make ci-place RUN=ci
step scan_netlist openroad -no_splash -no_init -exit flow/write_netlist.tcl
step scan_shift bash tests/scan/run.sh build/flow/ci/4_place.v build/flow/ci/logs/4_place.log
step core_early signoff run signoff/asrc_core.toml --early build/flow/ci/4_place.odb --out build/ci/core_early
step chip_netlist make chip-netlist
step chip_early signoff run signoff/asrc_chip.toml --early build/chip/asrc_chip.v --out build/ci/chip_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
