#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${STORE_RTL:-$ROOT/rtl}
OUT=${STORE_OUT:-$ROOT/build/store/tb}
HERE=$ROOT/tb/unit/store
SEED=${STORE_SEED:-1}

command -v verilator >/dev/null || { echo "0 passed, 1 failed (verilator not found)"; exit 1; }
mkdir -p "$OUT"

verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_layer_store -Mdir "$OUT/obj" -o tb_layer_store \
  "$RTL/jroi_pkg.sv" "$RTL/store_pkg.sv" "$RTL/store_block.sv" "$RTL/store_bins.sv" \
  "$RTL/store_base.sv" "$RTL/store_fifo.sv" "$RTL/layer_store.sv" \
  "$ROOT/sim/ecp5_ram_models.sv" "$HERE/tb_layer_store.sv" > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$OUT/build.log"
  echo "0 passed, 1 failed (build)"
  exit 1
fi

timeout 1200 "$OUT/obj/tb_layer_store" +verilator+seed+"$SEED" > "$OUT/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)|^  " "$OUT/run.log"
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  tail -5 "$OUT/run.log"
  echo "0 passed, 1 failed (simulation exit $status)"
  exit 1
fi
echo "$last"
case "$last" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
