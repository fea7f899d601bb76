#!/usr/bin/env bash
# ============================================================================
# check_handoff.sh : completeness of a hand-off folder
# ============================================================================
#
# check_handoff.sh FOLDER WORK [JOBS]

set -uo pipefail

folder=$1
work=$2
jobs=${3:-4}
levels=(trg_slice saltarello_trg)
corners=(ss tt ff)
modes=(func shift)

rm -rf "$work"
mkdir -p "$work"
results=$work/results.txt
: > "$results"

config_of() {
    case $1 in
        trg_slice) echo flow/trg_slice.cfg.tcl ;;
        saltarello_trg) echo flow/top_config.tcl ;;
    esac
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

for level in "${levels[@]}"; do
    files=("$level.gds" "$level.lef" "$level.v")
    for corner in "${corners[@]}"; do
        files+=("${level}_$corner.lib" "${level}_$corner.spef")
        for mode in "${modes[@]}"; do
            files+=("${level}_${mode}_$corner.sdc")
        done
    done
    for name in "${files[@]}"; do
        path=$folder/$level/$name
        if [[ ! -e $path ]]; then
            echo "check_handoff: $level file $name FAIL, missing"
        elif [[ ! -s $path ]]; then
            echo "check_handoff: $level file $name FAIL, empty"
        else
            echo "check_handoff: $level file $name PASS"
        fi
    done >> "$results"

    netlist=$folder/$level/$level.v
    if [[ -s $netlist ]]; then
        physical=$(grep -cE '^\s*(TAPCELL|DECAP|FILLER)\w*\s' "$netlist")
        if [[ $physical -gt 0 ]]; then
            echo "check_handoff: $level netlist FAIL, $physical tap or fill cells" >> "$results"
        else
            echo "check_handoff: $level netlist PASS, no tap or fill cells" >> "$results"
        fi
    fi
done

# ----------------------------------------------------------------------------
# Liberty and SDC, one timer session each
# ----------------------------------------------------------------------------

session() {
    local level=$1 corner=$2 item=$3
    local log=$work/${level}_${corner}_$item.log
    FOLDER=$folder CONFIG=$(config_of "$level") CORNER=$corner ITEM=$item \
        sta -no_init -no_splash -threads 1 -exit scripts/check_handoff.tcl > "$log" 2>&1
    grep '^check_handoff:' "$log" \
        || echo "check_handoff: $level $item $corner FAIL, no verdict in $log"
}
export -f session config_of
export folder work

for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
        echo "$level $corner liberty"
        for mode in "${modes[@]}"; do
            echo "$level $corner $mode"
        done
    done
done | xargs -P "$jobs" -L 1 bash -c 'session "$@"' _ >> "$results"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

sort -o "$results" "$results"
cat "$results"
items=$(grep -c . "$results")
failed=$(grep -c ' FAIL' "$results")
if [[ $failed -gt 0 || $items -eq 0 ]]; then
    echo "check_handoff: FAIL, $failed of $items items in $folder"
    exit 1
fi
echo "check_handoff: PASS, $items items in $folder"
