#!/bin/sh
# Protocol model run

set -u

# EXPECT is "pass", or the message that a planted fault must trip
name=$1
source=$2
expect=$3
shift 3

dir=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$dir"

# Set the constants of this run
cp "$source" "$dir/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant : " "$dir/$name.m" || { echo "$name: no constant $constant"; exit 2; }
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$dir/$name.m"
done

# Generate and compile the verifier
echo "$name: generating ($*)"
rumur --threads "$threads" --value-type int32_t --deadlock-detection off \
    --output "$dir/$name.c" "$dir/$name.m" > "$dir/$name.rumur.log" 2>&1 || {
    cat "$dir/$name.rumur.log"; echo "$name: FAIL, rumur"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread || {
    echo "$name: FAIL, compile"; exit 1; }

# Run it under the time limit
echo "$name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" stdbuf -oL "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "states, .* rules fired" "$dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, ran past $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
        echo "$name: PASS, $summary ($seconds s)"
        exit 0
    fi
    grep -A2 "error trace for the error" "$dir/$name.log" | tail -1
    echo "$name: FAIL, counterexample in $dir/$name.log"
    exit 1
fi

# A planted fault must be caught with its own message
if [ "$status" -ne 0 ] && grep -q "$expect" "$dir/$name.log"; then
    echo "$name: PASS, fault caught ($expect), $summary ($seconds s)"
    echo "$name: counterexample in $dir/$name.log"
    exit 0
fi
echo "$name: FAIL, fault not caught ($expect)"
exit 1
