#!/usr/bin/env bash
# usage: tb/unit/bridge/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tools/known_misses.sh
source tools/unit_bench.sh
rtl=${BRIDGE_RTL:-rtl}
out=${BRIDGE_OUT:-build/bridge/unit}
mkdir -p "$out"

# Each case runs with the target on the core clock (_core, 80 MHz) and on the lane clock
# (_lane, 100 MHz). The regs_ cases read the core's registers through the core bridge.
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  for name in back_to_back timeout target_down reset_read short_reset master_reset board_reset clock_stop; do
    tests+=("${name}_core" "${name}_lane")
  done
  tests+=(regs_misc_back_to_back regs_misc_spaced)
fi

# BUILD
built=0
bench_build "$out/build.log" --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN --top-module tb_reg_bridge --Mdir "$out/obj" -o tb_reg_bridge \
  "$rtl/reg_bridge.sv" tb/unit/bridge/tb_reg_bridge.sv && built=1

# The core with its bridge, only when a regs_ case is asked for
regs_built=0
if printf '%s\n' "${tests[@]}" | grep -q '^regs_'; then
  core_sources=$(grep -v -E '/(eth_|spy_|sram_ctrl|jroi_top|jroi_clocks|hit_link_rx|seed_rx|lane_tx|link_align|clock_monitor)' flow/rtl.f |
                 sed "s|^rtl/|$rtl/|")
  bench_build "$out/build_regs.log" --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN --top-module tb_core_regs --Mdir "$out/regs" -o tb_core_regs \
    sim/ecp5_ram_models.sv $core_sources tb/unit/bridge/tb_core_regs.sv && regs_built=1
fi

# RUN
bench_shown='(^| )ERROR |^FAIL|^  '
bench_shown_lines=16
for name in "${tests[@]}"; do
  log=$out/$name.log
  if [[ "$name" == regs_* ]]; then
    if [ $regs_built -eq 1 ]; then
      timeout 600 "$out/regs/tb_core_regs" +test="$name" +seed=3 > "$log" 2>&1
    else
      echo "FAIL $name: build failed" > "$log"
    fi
    bench_verdict "$name" "$log" "$(known_miss_reason unit_bridge "$name")" $regs_built
    continue
  fi
  if [ $built -eq 1 ]; then
    timeout 600 "$out/obj/tb_reg_bridge" +test="$name" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  bench_verdict "$name" "$log" "$(known_miss_reason unit_bridge "$name")" $built
done

bench_summary
