#!/usr/bin/env bash
# usage: flow/pnr.sh NETLIST_JSON OUT_DIR SEED
set -euo pipefail
netlist=$1
out=$2
seed=$3
mkdir -p "$out"

# PLACE AND ROUTE
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/jroi.lpf \
  --seed "$seed" --placer static --router router2 --threads 1 \
  --pre-place flow/regions.py \
  --report "$out/report.json" --detailed-timing-report \
  --router2-heatmap "$out/congestion" \
  --write "$out/routed.json" --textcfg "$out/jroi.config" \
  -l "$out/nextpnr.log" -q || status=$?
echo "$status" > "$out/nextpnr.status"

# PACK
if [ -s "$out/jroi.config" ]; then
  ecppack --compress "$out/jroi.config" "$out/jroi.bit"
fi
exit "$status"
