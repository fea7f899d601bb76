#!/usr/bin/env bash
# ============================================================================
# reset_split.sh : register crossing with a reset view per register
# ============================================================================

# Usage: scripts/reset_split.sh WORK RTL_FILE...
set -euo pipefail

work=$1
shift
mkdir -p "$work"
report=$work/report.txt
: > "$report"

fail() {
    echo "reset_split: FAIL, $*" | tee -a "$report"
    exit 1
}

# Every source must exist, so that a renamed file fails here
sources=("$@" tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv scripts/reset_split_gate.sv)
for file in "${sources[@]}" scripts/reset_split_netlist.tcl scripts/reset_split_views.py scripts/reset_split_tb.sv; do
    [[ -f $file ]] || fail "missing source $file"
done

# ----------------------------------------------------------------------------
# Netlist of the crossing
# ----------------------------------------------------------------------------

rm -f "$work/crossing.json" "$work/views.json" "$work/views.v" "$work/reset_split_views.svh" \
      "$work/bench.vvp" "$work/run.log"
RTL_FILES="${sources[*]}" OUT=$work/crossing.json \
    yosys -q -l "$work/netlist.log" -c scripts/reset_split_netlist.tcl > /dev/null 2>&1 \
    || fail "synthesis stopped, see $work/netlist.log"
[[ -s $work/crossing.json ]] || fail "synthesis wrote no netlist"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

python3 scripts/reset_split_views.py --netlist "$work/crossing.json" --out "$work/views.json" \
    --header "$work/reset_split_views.svh" --report "$work/views.txt" \
    --clock clk_smp --clock clk_reg --reset rst_smp_n --reset rst_reg_n \
    --probe req_level --probe u_reg_front.acknowledged --probe u_reg_front.hold_clk \
    --probe u_reg_front.rdata_clk --probe u_reg_front.rst \
    > "$work/views.log" 2>&1 || { cat "$work/views.log" >> "$report"; fail "no views, see $work/views.log"; }

yosys -q -l "$work/write.log" -p "read_json $work/views.json; write_verilog -noattr $work/views.v" \
    > /dev/null 2>&1 || fail "netlist with views not written, see $work/write.log"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

status=0
iverilog -g2012 -I "$work" -o "$work/bench.vvp" -s reset_split_tb "$work/views.v" scripts/reset_split_tb.sv \
    > "$work/compile.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || fail "compilation stopped (exit $status), see $work/compile.log"

status=0
timeout 240 vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

{
    echo "Register crossing of saltarello_trg, one reset view per deciding register"
    echo "Sources: $*"
    echo
    cat "$work/views.txt"
    echo
    grep -E "^(reference|rst_smp_n|rst_reg_n) " "$work/run.log" || true
    echo
    grep -E "^RESET_SPLIT FAIL" "$work/run.log" | head -20 || true
} >> "$report"

[[ $status -eq 0 ]] || fail "simulator exit $status"
grep -q "^RESET_SPLIT \(PASS\|FAIL\)" "$work/run.log" || fail "no verdict in $work/run.log"
grep -q "^RESET_SPLIT FAIL" "$work/run.log" && fail "$(grep "^RESET_SPLIT FAIL [0-9]* of" "$work/run.log" | sed 's/^RESET_SPLIT FAIL //') failed"
grep -q "^RESET_SPLIT PASS" "$work/run.log" || fail "no verdict in $work/run.log"
echo "reset_split: PASS, $(grep "^RESET_SPLIT PASS" "$work/run.log" | sed 's/^RESET_SPLIT PASS //')" | tee -a "$report"
