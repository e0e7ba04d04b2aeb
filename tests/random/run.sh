#!/usr/bin/env bash
# Runs the bench's exit run on the RTL from random register states, where a register reached by no clock edge
# during reset keeps its random value.
set -euo pipefail
cd "$(dirname "$0")/../.."
seeds=${RANDOM_SEEDS:-1 2 3 4 5 6 7 8}
export BENCH_BUILD=${BENCH_BUILD:-build/random}
failed=0
for seed in $seeds; do
    echo "seed $seed"
    BENCH_ARGS="+verilator+rand+reset+2 +verilator+seed+$seed" bash tb/run_bench.sh workload || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "RANDOM FAIL"
    exit 1
fi
echo "RANDOM PASS"
