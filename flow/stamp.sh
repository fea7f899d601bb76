#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a flow stage's inputs
# ============================================================================
#
# stamp.sh STAMP FILE... [-- SETTING...]
#
# The stamp is rewritten only when the hash of a listed file or a setting
# changes, so make reruns a stage on new content and never on new dates.

set -euo pipefail

stamp=$1
shift

files=()
while [[ $# -gt 0 && $1 != -- ]]; do
    files+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift

manifest=$(sha256sum -- "${files[@]}")
for setting in "$@"; do
    manifest+=$'\n'"setting $setting"
done

if [[ -f $stamp && "$(cat "$stamp")" == "$manifest" ]]; then
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$manifest" > "$stamp.new"
mv "$stamp.new" "$stamp"
echo "stamp: $stamp changed"
