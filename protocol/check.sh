#!/bin/bash
# Usage: check.sh BUILD NAME MODEL EXPECT [SED EXPRESSION...]
# EXPECT is "pass" or the start of the error that the run must stop on.
set -u
build=$1 name=$2 model=$3 expect=$4
shift 4
threads=${THREADS:-2}
limit=${LIMIT:-300}

mkdir -p "$build" || exit 1
source=$build/$name.m
cp "$model" "$source" || exit 1

# CONFIGURATION
for expression in "$@"; do
    before=$(md5sum < "$source")
    sed -i -e "$expression" "$source"
    if [ "$before" = "$(md5sum < "$source")" ]; then
        echo "FAIL $name: '$expression' does not apply to $model"
        exit 1
    fi
done

# VERIFIER
if ! rumur --threads "$threads" "$source" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "FAIL $name: rumur failed"
    exit 1
fi
if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    cat "$build/$name.gcc.log"
    echo "FAIL $name: gcc failed"
    exit 1
fi

# RUN
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -1)
covers=$(grep "cover \"" "$build/$name.log" | sed 's/^[[:space:]]*//' | tr '\n' ';')
error=$(grep -A2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    exit 1
fi
if [ -z "$states" ]; then
    tail -5 "$build/$name.log"
    echo "FAIL $name: no state count in the verifier output"
    exit 1
fi
if [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $name: $states in $seconds s ${covers:+($covers)}"
        exit 0
    fi
    echo "FAIL $name: $error ${covers:+($covers)}"
    exit 1
fi
if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -qF -- "$expect"; then
    echo "PASS $name: stops on \"$expect\" after $states"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", got \"${error:-no error}\""
exit 1
