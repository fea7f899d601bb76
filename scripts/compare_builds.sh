#!/usr/bin/env bash
# ============================================================================
# compare_builds.sh : stage by stage comparison of two build folders
# ============================================================================
#
# compare_builds.sh BUILD_A BUILD_B
#
# Lists, for both levels in stage order, every netlist, DEF, parasitics
# file and slice view of BUILD_A with "same", "differs" or "missing"
# against BUILD_B, and names the first that differs. These are the layout
# and its views; the exit status is 0 only when each is in both folders
# and equal, and when BUILD_A holds at least one of them.
#
# The stage databases (.odb) are listed too, marked "(database)", but do
# not decide the status: a database also holds the router's pin access
# points, whose lists of instance pins can come out in another order with
# the same placement, guides and wires (seen in the slice's global route
# stage). The SPEF's *DATE line is left out of the comparison, since it is
# the time of writing. GDS files are not compared (their header carries
# the time of writing), nor are reports and logs.

set -uo pipefail

if [[ $# -ne 2 || ! -d $1 || ! -d $2 ]]; then
    echo "usage: compare_builds.sh BUILD_A BUILD_B (two build folders)" >&2
    exit 2
fi
a=$1
b=$2

digest() {
    case $1 in
        *.spef) grep -v '^\*DATE ' -- "$1" | sha256sum | cut -d' ' -f1 ;;
        *)      sha256sum -- "$1" | cut -d' ' -f1 ;;
    esac
}

compared=0
failed=0
first=""
for level in trg_slice saltarello_trg; do
    [[ -d $a/$level ]] || continue
    while IFS= read -r file; do
        rel=${file#"$a"/}
        if [[ ! -f $b/$rel ]]; then
            state=missing
        elif [[ $(digest "$a/$rel") == "$(digest "$b/$rel")" ]]; then
            state=same
        else
            state=differs
        fi
        if [[ $rel == *.odb ]]; then
            printf '%-8s %s (database)\n' "$state" "$rel"
            continue
        fi
        compared=$((compared + 1))
        if [[ $state != same ]]; then
            failed=$((failed + 1))
            [[ -n $first ]] || first=$rel
        fi
        printf '%-8s %s\n' "$state" "$rel"
    done < <(find "$a/$level" -maxdepth 2 -type f \
                 \( -name '*.odb' -o -name '*.v' -o -name '*.def' \
                    -o -name '*.spef' -o -name '*.lib' -o -name '*.lef' \) \
                 -not -path '*/reports/*' -not -path '*/logs/*' | LC_ALL=C sort)
done

if [[ $compared -eq 0 ]]; then
    echo "compare_builds: FAIL, no netlist, DEF, SPEF or view in $a"
    exit 1
fi
if [[ $failed -gt 0 ]]; then
    echo "compare_builds: FAIL, $failed of $compared files differ or are missing; first: $first"
    exit 1
fi
echo "compare_builds: PASS, $compared files equal"
