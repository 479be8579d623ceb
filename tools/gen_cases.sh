#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="${MODEL_BUILD:-$root/build/model}"
out="$root/tests/cases"
mode=write
if [ "${1:-}" = "--check" ] && [ $# -eq 1 ]; then
    mode=check
    out="$build/cases"
    rm -rf "$out"
elif [ "${1:-}" = "--full-load" ] && [ $# -eq 2 ]; then
    mode=full
    out=$2
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--check | --full-load DIR]" >&2
    exit 2
fi

make -s -C "$root/model" BUILD="$build" "$build/jroi_model"
model="$build/jroi_model"

# FULL-LOAD STIMULUS
# These cases hold 1,000 events each and are not committed.
if [ $mode = full ]; then
    mkdir -p "$out"
    for entry in full_load_120:120 full_load_140:140; do
        name=${entry%%:*}
        seed=${entry#*:}
        rm -rf "$out/$name"
        "$model" case "$name" --seed "$seed" --out "$out/$name"
        for file in config link0 link1 link2 link3 seed lane0 lane1 lane2 lane3 expect events; do
            if [ ! -s "$out/$name/$file.txt" ]; then
                echo "gen_cases: $out/$name/$file.txt is missing or empty" >&2
                exit 1
            fi
        done
    done
    echo "gen_cases: full-load cases written to $out"
    exit 0
fi

# CASES AND SEEDS
cases="smoke:1 idle_gaps:2 crc_error:3 bin_overflow:4 seeds_late:5 seeds_own_slot:6 expired:7 no_lane:8 link_drop_relock:9 relock_missed_event:10"
cases="$cases dense:11 skew_deadlock:12 event_jump:13 reset_core:14 reset_link:15 reset_seed:16 reset_lane:17"
cases="$cases full_load_short:18 silent_link:19 silent_seed_link:20 reset_lane_cut:21"
cases="$cases late_held:22 jump_back:23 reset_link0:24 reset_link1:25 reset_link3:26"
cases="$cases late_held_long:27 seed_drops:28 seed_eye:29"
cases="$cases mask_start:30 mask_commit:31 mask_reset:32"
cases="$cases marker_timeout:51 bridge_clock_stop:52 spy_reset_core:53"
cases="$cases occupancy_dense:33 occupancy_clear:34 occupancy_reset_read:35"
cases="$cases own_slot_47:36"
cases="$cases lane_overload:37 lane_overload_four:38 reset_lane_header:39"
cases="$cases lane_overload_slot:40 lane_overload_slot_2:41 lane_overload_slot_3:42"
cases="$cases lane_overload_slot_full:43 lane_overload_slot_full_2:44 lane_overload_slot_full_3:45"
cases="$cases reset_board_seed:54 reset_core_seed:55"

for entry in $cases; do
    name=${entry%%:*}
    seed=${entry#*:}
    rm -rf "$out/$name"
    "$model" case "$name" --seed "$seed" --out "$out/$name"
done

# Every occupancy case must read counters, and only those cases do.
for entry in $cases; do
    name=${entry%%:*}
    case $name in
        occupancy_*) want=yes ;;
        *) want=no ;;
    esac
    have=no
    [ -s "$out/$name/occupancy.txt" ] && have=yes
    if [ $have != $want ]; then
        echo "gen_cases: $name has occupancy.txt: $have, expected: $want" >&2
        exit 1
    fi
done

if [ $mode = check ]; then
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
