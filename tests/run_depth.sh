#!/usr/bin/env bash
# Slice throughput at prefetch depths 2, 3 and 4
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=${DEPTH_FOLDER:-build/bench/depth}
compile=${SIM_COMPILE:-verilator}
flags=${SIM_COMPILE_FLAGS:---binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4}
files="rtl/common/*.sv rtl/slice/*.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/mdf_slice_depth_tb.sv"
mkdir -p "$folder"

# Expected cycles per entry at each depth
declare -A expected=([2]=3.0 [3]=2.0 [4]=2.0)
status=0

for depth in 2 3 4; do
    echo "depth $depth: building"
    # shellcheck disable=SC2086
    if ! $compile $flags -GPREFETCH_DEPTH=$depth --top-module mdf_slice_depth_tb \
            -Mdir "$folder/depth$depth" -o mdf_slice_depth_tb $files > "$folder/build$depth.log" 2>&1; then
        tail -20 "$folder/build$depth.log"
        echo "depth $depth: FAIL, the build failed"
        status=1
        continue
    fi

    echo "depth $depth: running"
    "$folder/depth$depth/mdf_slice_depth_tb" > "$folder/run$depth.log" 2>&1 || true
    measured=$(sed -n "s/^DEPTH $depth cycles_per_entry \([0-9.]*\)\$/\1/p" "$folder/run$depth.log")
    if [ -z "$measured" ] || ! grep -qx "BENCH PASS" "$folder/run$depth.log"; then
        grep -m 5 "ERROR" "$folder/run$depth.log" || true
        echo "depth $depth: FAIL, no result or a failed check"
        status=1
        continue
    fi

    # Accept 2% either side
    if awk -v m="$measured" -v e="${expected[$depth]}" 'BEGIN { exit !(m >= 0.98 * e && m <= 1.02 * e) }'; then
        echo "depth $depth: $measured cycles per entry, expected ${expected[$depth]}: PASS"
    else
        echo "depth $depth: $measured cycles per entry, expected ${expected[$depth]}: FAIL"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then echo "DEPTH RUNS PASS"; else echo "DEPTH RUNS FAIL"; fi
exit "$status"
