#!/usr/bin/env bash
# usage: tb/unit/spy/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tools/known_misses.sh
source tools/unit_bench.sh
rtl=${SPY_RTL:-rtl}
out=${SPY_OUT:-build/spy/unit}
mkdir -p "$out"

# freeze_SOURCE_OFFSET opens one record of a link, the seed stream or a lane in a cycle
# around a host freeze.
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(capture error_freeze overflow lane_reset core_reset readout)
  for source in link seed lane; do
    for offset in before2 before1 at after1 after2 late; do
      tests+=("freeze_${source}_$offset")
    done
  done
  tests+=(freeze_grace capture_slow)

  # arm_SOURCE_OFFSET is the same with the arm bit cleared instead, crc_SHIFT a CRC error
  # SHIFT cycles from a host freeze.
  for source in link seed lane; do
    for offset in at after1 after2; do
      tests+=("arm_${source}_$offset")
    done
  done
  tests+=(arm_link_before1)
  for shift in before5 before1 at after1 after5; do
    tests+=("crc_$shift")
  done
  tests+=(rearm_write rearm_arm core_reset_capture core_reset_lanes)
fi

# BUILD
# tb_spy drives the spy alone. tb_spy_readout adds the host port and the lane bridge.
# tb_spy_slow is tb_spy with the slowest SRAM pin delays of doc/io_timing.rst, for the
# *_slow tests.
spy="$rtl/jroi_pkg.sv $rtl/spy_pkg.sv $rtl/cdc_sync.sv $rtl/cdc_fifo.sv $rtl/spy_fifo.sv $rtl/stream_slice.sv
  $rtl/spy_capture.sv $rtl/spy_ring.sv $rtl/sram_ctrl.sv $rtl/spy_unit.sv
  sim/ecp5_io_models.sv sim/ecp5_ram_models.sv tb/tb_sram.sv"
eth="$rtl/eth_pkg.sv $rtl/eth_ram.sv $rtl/eth_rgmii_rx.sv $rtl/eth_rx_frame.sv
  $rtl/eth_bus_master.sv $rtl/eth_tx_frame.sv $rtl/eth_rgmii_tx.sv $rtl/eth_host.sv
  $rtl/reg_bridge.sv"
declare -A built
for top in tb_spy tb_spy_readout tb_spy_slow; do
  built[$top]=0
  module=${top%_slow}
  sources="$spy tb/unit/spy/$module.sv"
  [ "$top" = tb_spy_readout ] && sources="$sources $eth"
  params=""
  [ "$top" = tb_spy_slow ] && params="-GBOARD_DELAY=5.0"
  bench_build "$out/$top.build.log" --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
    -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY --top-module $module $params \
    --Mdir "$out/$top" -o $top $sources && built[$top]=1
done

# RUN
# A collision is never explained by a listed miss.
bench_errors='ERROR|collision'
bench_shown='ERROR|^FAIL|collision'
bench_explained() {
  grep -q "collision" "$1" && return 1
  known_miss_explained "$1" "$2" 'ERROR'
}

for name in "${tests[@]}"; do
  log=$out/$name.log
  top=tb_spy
  [ "$name" = readout ] && top=tb_spy_readout
  [ "${name%_slow}" != "$name" ] && top=tb_spy_slow
  if [ "${built[$top]}" -eq 1 ]; then
    timeout 600 "$out/$top/$top" +test="${name%_slow}" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build of $top failed" > "$log"
  fi
  bench_verdict "$name" "$log" "$(known_miss_reason unit_spy "$name")" "${built[$top]}" "${name%_slow}"
done

bench_summary
