#!/usr/bin/env bash
# usage: tb/unit/spy/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
rtl=${SPY_RTL:-rtl}
out=${SPY_OUT:-build/spy/unit}
mkdir -p "$out"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(capture error_freeze overflow lane_reset readout)

# BUILD
# tb_spy drives the spy alone. tb_spy_readout adds the host port and the lane bridge.
spy="$rtl/jroi_pkg.sv $rtl/spy_pkg.sv $rtl/cdc_sync.sv $rtl/cdc_fifo.sv $rtl/spy_fifo.sv $rtl/stream_slice.sv
  $rtl/spy_capture.sv $rtl/spy_ring.sv $rtl/sram_ctrl.sv $rtl/spy_unit.sv
  sim/ecp5_io_models.sv sim/ecp5_ram_models.sv tb/tb_sram.sv"
eth="$rtl/eth_pkg.sv $rtl/eth_ram.sv $rtl/eth_rgmii_rx.sv $rtl/eth_rx_frame.sv
  $rtl/eth_bus_master.sv $rtl/eth_tx_frame.sv $rtl/eth_rgmii_tx.sv $rtl/eth_host.sv
  $rtl/reg_bridge.sv"
declare -A built
for top in tb_spy tb_spy_readout; do
  built[$top]=0
  sources="$spy tb/unit/spy/$top.sv"
  [ "$top" = tb_spy_readout ] && sources="$sources $eth"
  if ! command -v verilator > /dev/null; then
    echo "verilator not found" > "$out/$top.build.log"
  elif verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-INITIALDLY --top-module $top --Mdir "$out/$top" -o $top \
      $sources > "$out/$top.build.log" 2>&1; then
    built[$top]=1
  else
    tail -n 20 "$out/$top.build.log"
  fi
done

# RUN
passed=0
failed=0
for name in "${tests[@]}"; do
  log=$out/$name.log
  top=tb_spy
  [ "$name" = readout ] && top=tb_spy_readout
  if [ "${built[$top]}" -eq 1 ]; then
    timeout 600 "$out/$top/$top" +test="$name" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build of $top failed" > "$log"
  fi
  if grep -q "^PASS $name\$" "$log" && ! grep -qE "ERROR|collision" "$log"; then
    echo "PASS  $name"
    grep "^  " "$log"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    grep -E "ERROR|^FAIL|collision" "$log" | head -n 12 | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
