#!/usr/bin/env bash
# usage: tb/unit/eth/mutants.sh [NAME ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/eth/mutants
mkdir -p "$out"

# FAULTS
# name | file | original text | planted text | tests that must catch it
faults=(
  "fcs_ignored|eth_rgmii_rx.sv|!receive_error \&\& crc == CRC_RESIDUE|!receive_error|bad_fcs"
  "ip_not_checked|eth_rx_frame.sv|\&\& {hb\[30\], hb\[31\], hb\[32\], hb\[33\]} == OWN_IP|\&\& 1'b1|other_address"
  "queue_unbounded|eth_rx_frame.sv|if (fill_ok \&\& !request_valid) begin|if (fill_ok) begin|back_to_back"
  "limit_65|eth_rx_frame.sv|op_count <= 16'(MAX_OPS)|op_count <= 16'(MAX_OPS + 1)|limit"
  "bus_error_done|eth_bus_master.sv|status          <= STATUS_BUS_ERROR;|status          <= STATUS_DONE;|bus_error domain_reset"
  "rx_reset_uncounted|eth_rgmii_rx.sv|overrun    <= frame_open \&\& !cut;|overrun    <= 1'b0;|rx_reset"
  "checksum_short|eth_tx_frame.sv|sum_b <= reply.ip\[31:16\] + reply.ip\[15:0\];|sum_b <= reply.ip[31:16];|read_write"
)

caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name file original planted tests <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "s|$original|$planted|" "$copy/rtl/$file"
  if cmp -s "rtl/$file" "$copy/rtl/$file"; then
    echo "MISSED $name: the fault did not apply to $file"
    missed=$((missed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  if ETH_RTL=$copy/rtl ETH_OUT=$copy/unit bash tb/unit/eth/run.sh $tests > "$copy/run.log" 2>&1; then
    echo "MISSED $name: $tests passed"
    missed=$((missed + 1))
  else
    echo "CAUGHT $name: $(tail -n 1 "$copy/run.log")"
    caught=$((caught + 1))
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
