#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
out="$root/tests/cases"
if [ "${1:-}" = "--check" ]; then
    out="$build/cases"
    rm -rf "$out"
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--check]" >&2
    exit 2
fi

make -s -C "$root/model" BUILD="$build" "$build/jroi_model"
model="$build/jroi_model"

# CASES AND SEEDS
cases="smoke:1 idle_gaps:2 crc_error:3 bin_overflow:4 seeds_late:5 seeds_own_slot:6 expired:7 no_lane:8 link_drop_relock:9 relock_missed_event:10"

for entry in $cases; do
    name=${entry%%:*}
    seed=${entry#*:}
    rm -rf "$out/$name"
    "$model" case "$name" --seed "$seed" --out "$out/$name"
done

if [ "$out" = "$build/cases" ]; then
    : >"$build/cases.diff"
    status=0
    for entry in $cases; do
        name=${entry%%:*}
        if ! diff -r "$root/tests/cases/$name" "$out/$name" >>"$build/cases.diff" 2>&1; then
            echo "gen_cases: tests/cases/$name differs from the model output, see $build/cases.diff" >&2
            status=1
        fi
    done
    [ $status -eq 0 ] && echo "gen_cases: tests/cases matches the model"
    exit $status
fi
