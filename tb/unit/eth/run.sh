#!/usr/bin/env bash
# usage: tb/unit/eth/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
rtl=${ETH_RTL:-rtl}
out=${ETH_OUT:-build/eth/unit}
mkdir -p "$out"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(arp read_write bad_fcs other_address bus_error watchdog
                                 domain_reset back_to_back limit port_reset rx_reset)

# BUILD
sources="$rtl/eth_pkg.sv $rtl/cdc_sync.sv $rtl/cdc_fifo.sv $rtl/eth_ram.sv $rtl/eth_rgmii_rx.sv
  $rtl/eth_rx_frame.sv $rtl/eth_bus_master.sv $rtl/eth_tx_frame.sv $rtl/eth_rgmii_tx.sv
  $rtl/eth_host.sv sim/ecp5_io_models.sv sim/ecp5_ram_models.sv tb/unit/eth/tb_eth_host.sv"
built=0
if ! command -v verilator > /dev/null; then
  echo "verilator not found" > "$out/build.log"
elif verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top-module tb_eth_host --Mdir "$out/obj" -o tb_eth_host \
    $sources > "$out/build.log" 2>&1; then
  built=1
else
  tail -n 20 "$out/build.log"
fi

# RUN
passed=0
failed=0
for name in "${tests[@]}"; do
  log=$out/$name.log
  if [ $built -eq 1 ]; then
    timeout 600 "$out/obj/tb_eth_host" +test="$name" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  # A block RAM collision is a failure, because the device returns undefined data.
  if grep -q "^PASS $name\$" "$log" && ! grep -qE "(^| )ERROR |collision" "$log"; then
    echo "PASS  $name"
    grep "^  " "$log"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    grep -E "(^| )ERROR |^FAIL|collision" "$log" | head -n 12 | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
