#!/usr/bin/env bash
# ============================================================================
# handoff_faults.sh : planted faults in a copy of a hand-off folder
# ============================================================================
#
# handoff_faults.sh FOLDER

set -euo pipefail

folder=$1
slice=$folder/trg_slice
top=$folder/saltarello_trg

# The copy shares its files with the real folder by hard links, so every
# file is removed before it is written again
replace() {
    rm -f "$2"
    cp "$1" "$2"
}

# A missing abstract and an empty SPEF
rm -f "$top/saltarello_trg.lef"
rm -f "$slice/trg_slice_tt.spef"
: > "$slice/trg_slice_tt.spef"

# A fast view that is the slow one
cp "$slice/trg_slice_ss.lib" "$folder/slow.lib"
replace "$folder/slow.lib" "$slice/trg_slice_ff.lib"
rm -f "$folder/slow.lib"

# The top's own functional SDC, which needs the sign-off procedures, and an
# SDC that names a port the slice does not have
replace constraints/saltarello_trg.sdc "$top/saltarello_trg_func_tt.sdc"
replace tests/cases/unmatched_port.sdc "$slice/trg_slice_shift_ss.sdc"

# A filler left in the top's netlist
sed 's/^endmodule/  FILLER_ASAP7_75t_R planted_filler ();\nendmodule/' "$top/saltarello_trg.v" > "$folder/netlist.v"
replace "$folder/netlist.v" "$top/saltarello_trg.v"
rm -f "$folder/netlist.v"
