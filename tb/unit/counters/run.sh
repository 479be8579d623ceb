#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${COUNTERS_RTL:-$ROOT/rtl}
OUT=${COUNTERS_OUT:-$ROOT/build/counters/tb}
HERE=$ROOT/tb/unit/counters
SEED=${COUNTERS_SEED:-1}
CONFIGS=${COUNTERS_CONFIGS:-"19:0 19:1 4:0 4:1 32:0"}
DEFINES=${COUNTERS_DEFINES:-}

command -v verilator >/dev/null || { echo "0 passed, 1 failed (verilator not found)"; exit 1; }
mkdir -p "$OUT"

# HIT_BITS 19 is the width synthesis uses, 4 saturates the hit count within a test,
# and 32 leaves the overflow count 4 bits.
passed=0
failed=0
for config in $CONFIGS; do
  hit_bits=${config%:*}
  far=${config#*:}
  name=hit${hit_bits}_far${far}
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique $DEFINES \
    --top-module tb_bin_counters -GHIT_BITS=$hit_bits -GFAR=$far \
    -Mdir "$OUT/$name" -o tb_bin_counters \
    "$RTL/bin_counters.sv" "$HERE/tb_bin_counters.sv" > "$OUT/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$OUT/$name.build.log"
    echo "FAIL $name/build"
    failed=$((failed + 1))
    continue
  fi

  # random initial RAM contents, so the reset sweep has something to clear
  timeout 1200 "$OUT/$name/tb_bin_counters" +verilator+seed+"$SEED" +verilator+rand+reset+2 \
    > "$OUT/$name.run.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)|^  " "$OUT/$name.run.log"
  last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/$name.run.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$last" ]; then
    tail -5 "$OUT/$name.run.log"
    echo "FAIL $name/simulation (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${last%% passed*}))
  rest=${last#* passed, }
  failed=$((failed + ${rest%% failed}))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
