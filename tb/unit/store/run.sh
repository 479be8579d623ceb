#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${STORE_RTL:-$ROOT/rtl}
OUT=${STORE_OUT:-$ROOT/build/store/tb}
HERE=$ROOT/tb/unit/store
SEED=${STORE_SEED:-1}

command -v verilator >/dev/null || { echo "0 passed, 1 failed (verilator not found)"; exit 1; }

# KNOWN MISSES
# A failing test listed as unit_store/DR-NN in tests/known_misses.txt counts as a miss when
# every error line of the run holds each backquoted fragment of its reason.
cd "$ROOT"
source tools/known_misses.sh
source tools/unit_bench.sh

bench() {
  top=$1
  shift
  mkdir -p "$OUT/$top"
  if ! bench_build "$OUT/$top/build.log" --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal \
      -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I"$HERE" --top-module "$top" -Mdir "$OUT/$top/obj" \
      -o "$top" "$RTL/jroi_pkg.sv" "$RTL/store_pkg.sv" "$RTL/store_block.sv" "$RTL/store_bins.sv" \
      "$RTL/store_base.sv" "$RTL/store_fifo.sv" "$RTL/layer_store.sv" \
      "$ROOT/sim/ecp5_ram_models.sv" "$HERE/$top.sv"; then
    echo "FAIL $top (build)"
    failed=$((failed + 1))
    return
  fi

  if ! bench_simulate "$OUT/$top/run.log" "$OUT/$top/obj/$top" +verilator+seed+"$SEED" "$@"; then
    echo "FAIL $top (simulation exit $bench_status)"
    failed=$((failed + 1))
    return
  fi

  while read -r test; do
    reason=$(known_miss_reason unit_store "$test")
    if [ -n "$reason" ] && known_miss_explained "$OUT/$top/run.log" "$reason" '^  error'; then
      echo "MISS  $test (known: $reason)"
      failed=$((failed - 1))
      missed=$((missed + 1))
    fi
  done < <(sed -n 's/^FAIL \(DR-[0-9]*\) .*/\1/p' "$OUT/$top/run.log")
}

bench tb_layer_store

# Three reads of tb_store_order meet the last slot 3 write on purpose, and each fires the
# layer store's port assertion once. A fourth error of any kind stops the run.
bench tb_store_order +verilator+error+limit+4

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
