#!/usr/bin/env bash
# ============================================================================
# check_latency.sh : trigger latency figure of the testbench
# ============================================================================

# Usage: scripts/check_latency.sh BENCH_LOG LIMIT_CYCLES
set -euo pipefail

log=$1
limit=$2
if [[ ! -f $log ]]; then
    echo "latency FAIL no bench log $log"
    exit 1
fi

# The workload run prints exactly one figure
figures=$(grep -c "^FIGURE latency_cycles " "$log" || true)
if [[ $figures -ne 1 ]]; then
    echo "latency FAIL $figures latency figures in $log"
    exit 1
fi
cycles=$(awk '/^FIGURE latency_cycles /{print $3}' "$log")
if ! [[ $cycles =~ ^[0-9]+$ ]]; then
    echo "latency FAIL unreadable figure '$cycles' in $log"
    exit 1
fi
if (( cycles > limit )); then
    echo "latency FAIL $cycles cycles, limit $limit ($log)"
    exit 1
fi
echo "latency PASS $cycles cycles, limit $limit ($log)"
