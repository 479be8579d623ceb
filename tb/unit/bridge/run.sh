#!/usr/bin/env bash
# usage: tb/unit/bridge/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
rtl=${BRIDGE_RTL:-rtl}
out=${BRIDGE_OUT:-build/bridge/unit}
mkdir -p "$out"

# Each case runs with the target on the core clock (_core, 80 MHz) and on the lane clock
# (_lane, 100 MHz).
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  for name in back_to_back timeout target_down reset_read short_reset master_reset board_reset; do
    tests+=("${name}_core" "${name}_lane")
  done
fi

# BUILD
built=0
if ! command -v verilator > /dev/null; then
  echo "verilator not found" > "$out/build.log"
elif verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top-module tb_reg_bridge --Mdir "$out/obj" -o tb_reg_bridge \
    "$rtl/reg_bridge.sv" tb/unit/bridge/tb_reg_bridge.sv > "$out/build.log" 2>&1; then
  built=1
else
  tail -n 20 "$out/build.log"
fi

# KNOWN MISSES
source tools/known_misses.sh

reason_of() {
  known_miss_reason unit_bridge "$1"
}

explained() {
  known_miss_explained "$1" "$2" '(^| )ERROR '
}

# RUN
passed=0
failed=0
missed=0
for name in "${tests[@]}"; do
  log=$out/$name.log
  if [ $built -eq 1 ]; then
    timeout 600 "$out/obj/tb_reg_bridge" +test="$name" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  reason=$(reason_of "$name")
  if grep -q "^PASS $name\$" "$log" && ! grep -qE "(^| )ERROR " "$log"; then
    echo "PASS  $name${reason:+, listed as a known miss}"
    grep "^  " "$log"
    passed=$((passed + 1))
  elif [ -n "$reason" ] && [ $built -eq 1 ] && explained "$log" "$reason"; then
    echo "MISS  $name ($(grep -cE "(^| )ERROR " "$log") errors, known: $reason)"
    missed=$((missed + 1))
  else
    echo "FAIL  $name${reason:+, and not only the known miss}"
    grep -E "(^| )ERROR |^FAIL|^  " "$log" | head -n 16 | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
done

[ "$missed" -gt 0 ] && echo "known misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
