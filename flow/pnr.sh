#!/usr/bin/env bash
# usage: flow/pnr.sh NETLIST_JSON OUT_DIR SEED
set -euo pipefail
netlist=$1
out=$2
seed=$3
mkdir -p "$out"

# PLACE AND ROUTE
# router2 stalls on this design with 14,000 to 18,000 overused wires, with either set of
# weights, while router1 completes (runs/pnr-08-layer-boxes.md). A seed whose placement does
# not legalise or whose routing does not converge ends at the time limit and counts as failed.
status=0
timeout "${PNR_TIME_LIMIT:-3h}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/jroi.lpf \
  --seed "$seed" --placer static --router router1 --threads 1 \
  --pre-place flow/regions.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/jroi.config" \
  -l "$out/nextpnr.log" -q || status=$?
echo "$status" > "$out/nextpnr.status"

# PACK
if [ -s "$out/jroi.config" ]; then
  ecppack --compress "$out/jroi.config" "$out/jroi.bit"
fi
exit "$status"
