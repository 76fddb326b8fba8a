#!/bin/bash
# Whole sign-off of one level
#
# Usage: signoff_level.sh CONFIG OUT JOBS [FLAGS...]
# The run is skipped when the committed sources, the built files that the
# configuration names and the flags are the same as at the last run that ended
# in SIGNOFF PASS. Any other verdict fails.
set -euo pipefail

config=$1
out=$2
jobs=$3
shift 3
flags=("$@")
key_file=$out.key
log=$out.log

[ -f "$config" ] || { echo "signoff: no configuration $config"; exit 1; }

# Key the run by content, never by dates
inputs=$(python3 scripts/signoff_inputs.py "$config") || exit 1
for file in $inputs; do
    [ -s "$file" ] || { echo "signoff: $file is missing or empty"; exit 1; }
done
key=$({
    git ls-files -z -- . ':!runs' ':!doc' ':!README.md' ':!.ci' | xargs -0 sha256sum
    for file in $inputs; do
        sha256sum "$file"
    done
    echo "flags ${flags[*]}"
} | sha256sum | cut -d' ' -f1)
[ -n "$key" ] || exit 1

if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ] && [ -f "$log" ] \
        && tail -n 1 "$log" | grep -q "^SIGNOFF PASS"; then
    echo "signoff: $config unchanged since its pass, $(tail -n 1 "$log" | cut -c1-60)"
    exit 0
fi

# Run it whole; only SIGNOFF PASS counts
rm -f "$key_file"
echo "signoff: $config with -j $jobs ${flags[*]}, log $log"
status=0
signoff run "$config" -j "$jobs" --out "$out" "${flags[@]}" > "$log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) " "$log" | cut -c1-100 || true
verdict=$(tail -n 1 "$log")
echo "$verdict" | cut -c1-200
if [ "$status" -ne 0 ] || ! echo "$verdict" | grep -q "^SIGNOFF PASS"; then
    echo "signoff: $config did not pass (exit $status)"
    exit 1
fi
echo "$key" > "$key_file"
