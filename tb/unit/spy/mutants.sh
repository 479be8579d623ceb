#!/usr/bin/env bash
# usage: tb/unit/spy/mutants.sh [FAULT ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tools/unit_bench.sh
base=build/spy/mutants

# FAULTS
# name|file|text to find|replacement|cases that must fail
faults=(
  "pad_half|spy_pkg.sv|PAD_HALF = 12'hFFF|PAD_HALF = 12'hFFE|capture"
  "no_page_split|spy_ring.sv|at_page_start <= &write_pointer[PAGE_BITS-1:0];|at_page_start <= 1'b0;|capture"
  "drive_on_read|sram_ctrl.sv|pin_release <= !(s3_valid && s3_write);|pin_release <= !s3_valid;|capture"
  "clock_not_inverted|sram_ctrl.sv|.D0(mid_load[LOAD_CLOCK]), .D1(mid_load[LOAD_CLOCK]), .Q(sram_clk)|.D0(!mid_load[LOAD_CLOCK]), .D1(!mid_load[LOAD_CLOCK]), .Q(sram_clk)|capture"
  "mask_ignored|spy_capture.sv|wire [2:0] error_event = {overflow_event, framing_event, crc_event} & freeze_mask;|wire [2:0] error_event = 3'b000;|error_freeze"
  "no_flush|spy_capture.sv|wire flush_next = out_in_reset;|wire flush_next = 1'b0;|lane_reset"
  "region_number_lost|spy_capture.sv|record_tag(header[76:65], {header[64:63], header[10:6]})|record_tag(header[76:65], {2'b00, header[10:6]})|capture"
  "not_frozen_as_bus_error|eth_pkg.sv|STATUS_NOT_FROZEN = 8'h04|STATUS_NOT_FROZEN = 8'h01|readout"
  "marker_two_cycles|spy_capture.sv|frozen && &frozen_history && !freeze_sent|frozen && &frozen_history[1:0] && !freeze_sent|freeze_link_at freeze_lane_at"
  "grace_short|spy_capture.sv|parameter int GRACE_CYCLES = 255|parameter int GRACE_CYCLES = 150|freeze_grace"
  "no_grace_close|spy_capture.sv|(frozen && grace == 8'd0)|(frozen && 1'b0)|freeze_grace"
  "marker_three_cycles|spy_capture.sv|frozen && &frozen_history && !freeze_sent|frozen && &frozen_history[2:0] && !freeze_sent|freeze_link_after1 freeze_lane_after1"
  "start_not_held|spy_capture.sv|start_enable   <= enable_next|start_enable   <= enable_next; // |freeze_link_after1 freeze_seed_after1 freeze_lane_after1"
  "start_held_long|spy_capture.sv|start_enable   <= enable_next|start_enable   <= enable_next ? 1'b1 : start_enable && !frozen_history[1]; // |freeze_link_after2 freeze_seed_after2 freeze_lane_after2"
  "seed_start_early|spy_capture.sv|seed_enable <= start_enable;|seed_enable <= capture_enable;|freeze_seed_after1"
  "no_reset_rearm|spy_capture.sv|rearm_pending <= 1'b1;      // the ring may still be frozen|rearm_pending <= 1'b0;|core_reset"
)

caught=0
missed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file find replace cases <<< "$fault"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  rtl=$base/$name/rtl
  rm -rf "$base/$name"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  if ! bench_plant "$rtl/$file" "$find" "$replace"; then
    echo "MISSED $name: text not found once in $file"
    missed=$((missed + 1))
    continue
  fi

  SPY_RTL=$rtl SPY_OUT=$base/$name/unit bash tb/unit/spy/run.sh $cases > "$base/$name/run.log" 2>&1
  if grep -q " 0 failed" "$base/$name/run.log"; then
    echo "MISSED $name: $cases passed"
    missed=$((missed + 1))
  else
    echo "CAUGHT $name: $(grep -m1 -E 'ERROR|FAIL' "$base/$name/run.log" | sed 's/^ *//')"
    caught=$((caught + 1))
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
