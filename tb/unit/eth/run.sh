#!/usr/bin/env bash
# usage: tb/unit/eth/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tools/unit_bench.sh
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
bench_build "$out/build.log" --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN --top-module tb_eth_host --Mdir "$out/obj" -o tb_eth_host \
  $sources && built=1

# RUN
# A block RAM collision is a failure, because the device returns undefined data.
bench_errors='(^| )ERROR |collision'
bench_shown='(^| )ERROR |^FAIL|collision'
for name in "${tests[@]}"; do
  log=$out/$name.log
  if [ $built -eq 1 ]; then
    timeout 600 "$out/obj/tb_eth_host" +test="$name" +verilator+seed+7 > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  bench_verdict "$name" "$log" "" $built
done

bench_summary
