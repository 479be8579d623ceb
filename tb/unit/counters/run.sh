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
. "$ROOT/tools/unit_bench.sh"

# HIT_BITS 19 is the width synthesis uses, 4 saturates the hit count within a test,
# and 32 leaves the overflow count 4 bits.
for config in $CONFIGS; do
  hit_bits=${config%:*}
  far=${config#*:}
  name=hit${hit_bits}_far${far}
  if ! bench_build "$OUT/$name.build.log" --binary --timing --assert --timescale 1ns/1ps -j 2 \
      -Wno-fatal -Wno-lint -Wno-style -I"$ROOT/tb/unit" --x-assign unique --x-initial unique $DEFINES \
      --top-module tb_bin_counters -GHIT_BITS=$hit_bits -GFAR=$far \
      -Mdir "$OUT/$name" -o tb_bin_counters \
      "$RTL/bin_counters.sv" "$HERE/tb_bin_counters.sv"; then
    echo "FAIL $name/build"
    failed=$((failed + 1))
    continue
  fi

  # random initial RAM contents, so the reset sweep has something to clear
  if ! bench_simulate "$OUT/$name.run.log" "$OUT/$name/tb_bin_counters" +verilator+seed+"$SEED" \
      +verilator+rand+reset+2; then
    echo "FAIL $name/simulation (exit $bench_status)"
    failed=$((failed + 1))
  fi
done

bench_summary
