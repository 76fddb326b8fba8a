#!/usr/bin/env bash
# Survivor mutants against the testbenches
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
list=${SURVIVOR_LIST:-tests/survivors/survivors.txt}
folder=${SURVIVOR_FOLDER:-${BUILD:-build}/survivors}
seconds=${SURVIVOR_SECONDS:-1800}
patches=${SURVIVOR_PATCHES:-tests/survivors}
make_files=(-f Makefile -f tests/wrap_bench.mk)

# Names to run, then make settings for every build and run after --
declare -a wanted=() extra=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        extra=("$@")
        break
    fi
    wanted+=("$1")
    shift
done

fail() {
    echo "$1"
    echo "SURVIVOR RUNS FAIL"
    exit 2
}

[ -r "$list" ] || fail "survivor list $list not found"

# Read the list, keeping only the names asked for
declare -a names=() benches=() runs=()
while read -r name bench run_list rest; do
    case "$name" in ''|'#'*) continue ;; esac
    if [ -z "$run_list" ] || [ -n "$rest" ] || { [ "$bench" != wrap ] && [ "$bench" != main ]; }; then
        fail "$list: cannot read the line for $name"
    fi
    if [ ${#wanted[@]} -gt 0 ] && ! printf '%s\n' "${wanted[@]}" | grep -qx "$name"; then continue; fi
    names+=("$name")
    benches+=("$bench")
    runs+=("$run_list")
done < "$list"

for name in "${wanted[@]}"; do
    printf '%s\n' "${names[@]}" | grep -qx "$name" || fail "$name is not in $list"
done
[ ${#names[@]} -gt 0 ] || fail "no survivors listed in $list"

# Copy the RTL, apply a patch if one is given, build the bench and run it.
# Without a patch the bench builds and runs in its own folder on the RTL in
# place, so that a build that the bench's own target made is not made again.
# Sets verdict to SURVIVED (every run passed), KILLED or ERROR.
try_copy() {
    local name=$1 bench=$2 run_list=$3 patch_file=$4
    local copy=$folder/$name
    local files build_target run_target status start
    local -a settings=()

    verdict=ERROR
    rm -rf "$copy"
    mkdir -p "$copy"

    # Apply the mutation
    if [ -n "$patch_file" ]; then
        cp -r rtl "$copy/rtl"
        if [ ! -s "$patch_file" ] || ! head -n 1 "$patch_file" | grep -q "^Deliberate test mutation"; then
            echo "$name: $patch_file is missing, empty or not marked as a deliberate test mutation"
            return
        fi
        if ! patch -p1 --batch --forward -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1; then
            cat "$copy/patch.log"
            echo "$name: the patch does not apply"
            return
        fi
        if diff -rq rtl "$copy/rtl" > /dev/null; then
            echo "$name: the patch changes nothing"
            return
        fi

        # Build the bench on the copy
        files=$(ls "$copy"/rtl/common/*.sv "$copy"/rtl/slice/*.sv "$copy"/rtl/top/*.sv | tr '\n' ' ')
        if [ "$bench" = wrap ]; then
            settings=(WRAP_FOLDER="$copy/bench" WRAP_RTL="$files")
        else
            settings=(BENCH_FOLDER="$copy/bench" BENCH_RTL="$files")
        fi
    fi

    if [ "$bench" = wrap ]; then
        build_target=wrap-bench-build
        run_target=wrap-bench
        [ "$run_list" != all ] && settings+=(WRAP_RUNS="${run_list//;/ }")
    else
        build_target=bench-build
        run_target=bench
        [ "$run_list" != all ] && settings+=(BENCH_RUNS="${run_list//;/ }")
    fi
    settings+=("${extra[@]}")
    echo "$name: building the $bench bench"
    start=$(date +%s)
    if ! make -s "${make_files[@]}" "$build_target" "${settings[@]}" > "$copy/build.log" 2>&1; then
        tail -20 "$copy/build.log"
        echo "$name: the build failed"
        return
    fi
    echo "$name: built in $(( $(date +%s) - start )) s, running"

    # Run; a failing or hanging run kills the mutant
    timeout "$seconds" make -s "${make_files[@]}" "$run_target" "${settings[@]}" > "$copy/runs.log" 2>&1
    status=$?
    grep -E ' (PASS|FAIL) ' "$copy/runs.log" | sed "s/^/$name:   /"
    if [ $status -eq 124 ]; then
        echo "$name: runs stopped after $seconds s"
        verdict=KILLED
    elif [ $status -eq 0 ] && grep -qE '^(BENCH RUNS|WRAP BENCH) PASS$' "$copy/runs.log"; then
        verdict=SURVIVED
    elif grep -qE '^(BENCH RUNS|WRAP BENCH) FAIL$' "$copy/runs.log"; then
        verdict=KILLED
    else
        tail -20 "$copy/runs.log"
        echo "$name: the runs gave no verdict"
    fi
}

# Check that every bench passes on the unchanged RTL first
for bench in wrap main; do
    for index in "${!names[@]}"; do
        [ "${benches[$index]}" = "$bench" ] || continue
        echo "== baseline_$bench: unchanged RTL, runs ${runs[$index]}"
        try_copy "baseline_$bench" "$bench" "${runs[$index]}" ""
        [ "$verdict" = SURVIVED ] || fail "baseline_$bench: the $bench bench does not pass on the unchanged RTL"
        echo "baseline_$bench: every run passes"
        break
    done
done

declare -a verdicts=()
broken=0
survived=0

for index in "${!names[@]}"; do
    echo "== ${names[$index]}: ${benches[$index]} bench, runs ${runs[$index]}"
    try_copy "${names[$index]}" "${benches[$index]}" "${runs[$index]}" "$patches/${names[$index]}.patch"
    echo "${names[$index]}: $verdict"
    verdicts+=("$verdict")
    case "$verdict" in
        SURVIVED) survived=1 ;;
        KILLED) ;;
        *) broken=1 ;;
    esac
done

[ ${#verdicts[@]} -eq ${#names[@]} ] || fail "only ${#verdicts[@]} of ${#names[@]} survivors have a verdict"

echo
echo "Survivor verdicts"
for index in "${!names[@]}"; do
    printf '  %-28s %-5s %s\n' "${names[$index]}" "${benches[$index]}" "${verdicts[$index]}"
done
if [ $broken -ne 0 ]; then
    echo "SURVIVOR RUNS FAIL"
    exit 2
fi
if [ $survived -ne 0 ]; then
    echo "SURVIVOR RUNS FAIL"
    exit 1
fi
echo "SURVIVOR RUNS PASS"
