#!/usr/bin/env bash
# ============================================================================
# xprop.sh : compile and run the four-state reset test
# ============================================================================

# Usage: scripts/xprop.sh REPORT RTL_FILE...
set -euo pipefail

report=$1
shift
work=${report%.txt}
mkdir -p "$work"
log=$work/run.log

# Every source must exist, so that a renamed file fails here
sources=("$@" tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv
         scripts/ICGx1_ASAP7_75t_L.sv scripts/xprop_tb.sv)
for file in "${sources[@]}"; do
    if [[ ! -f $file ]]; then
        echo "xprop: FAIL, missing source $file" | tee "$report"
        exit 1
    fi
done

# Icarus reports sensitivity lists that it widens as "sorry", which is no error
status=0
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "${sources[@]}" > "$work/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 ]] || grep -v "sorry: constant selects" "$work/compile.log" | grep -qi "error"; then
    { echo "xprop: FAIL, compilation stopped (exit $status)"; grep -v "sorry: constant selects" "$work/compile.log" | head -20; } | tee "$report"
    exit 1
fi

status=0
timeout 300 vvp -n "$work/xprop.vvp" > "$log" 2>&1 || status=$?

{
    echo "Four-state reset test of saltarello_trg (Icarus, all state and memory X at start)"
    echo "Sources: $*"
    echo
    grep -E "^(xprop:|FIGURE|XPROP)" "$log" || true
    echo
} > "$report"

if [[ $status -ne 0 ]]; then
    echo "xprop: FAIL, simulator exit $status" | tee -a "$report"
    exit 1
fi
if ! grep -q "^XPROP PASS$" "$log" || grep -q "XPROP FAIL" "$log"; then
    echo "xprop: FAIL" | tee -a "$report"
    exit 1
fi
echo "xprop: PASS" | tee -a "$report"
