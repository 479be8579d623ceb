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
# The release 1.1 netlist routed in 6,550 to 9,482 s on five seeds of run 32 and its sixth
# reached the former 3-hour limit, so the limit is 5 hours.
#
# The static placer's strict legalisation loops without end when a cell finds no legal
# site in its region (doc/floorplan.rst), so a watchdog stops a seed whose second, logic
# legalisation has not ended after PNR_LEGALISE_LIMIT seconds (about two minutes when it
# succeeds) and records it in stalled.txt.
status=0
rm -f "$out/stalled.txt"
timeout "${PNR_TIME_LIMIT:-5h}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/jroi.lpf \
  --seed "$seed" --placer static --router router1 --threads 1 \
  --pre-place flow/regions.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/jroi.config" \
  -l "$out/nextpnr.log" -q &
pnr=$!
limit=${PNR_LEGALISE_LIMIT:-1200}
started=""
while kill -0 "$pnr" 2> /dev/null; do
  sleep 20
  begun=$(grep -c "Strict legalising" "$out/nextpnr.log" 2> /dev/null || true)
  ended=$(grep -c "HPWL after legalise" "$out/nextpnr.log" 2> /dev/null || true)
  if [ "${begun:-0}" -ge 2 ] && [ "${ended:-0}" -lt 2 ]; then
    started=${started:-$(date +%s)}
    if [ $(( $(date +%s) - started )) -gt "$limit" ]; then
      echo "strict legalisation of the logic cells did not end within $limit s" > "$out/stalled.txt"
      kill "$pnr" 2> /dev/null || true
    fi
  fi
done
wait "$pnr" || status=$?
echo "$status" > "$out/nextpnr.status"

# PACK
if [ -s "$out/jroi.config" ]; then
  ecppack --compress "$out/jroi.config" "$out/jroi.bit"
fi
exit "$status"
