#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

freq=${OOC_FREQ:-107}
seed=${OOC_SEED:-1}
paths=${OOC_PATHS:-20}
out="$root/build/front/ooc-router/seed$seed"
mkdir -p "$out"
rtl="$root/rtl"

for tool in yosys nextpnr-ecp5 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# SYNTHESIS
yosys -l "$out/hit_router.yosys.log" -q -p "
  read_slang $rtl/jroi_pkg.sv $rtl/hit_router.sv $rtl/router_skid.sv $rtl/router_input.sv --top hit_router
  hierarchy -top hit_router
  hierarchy -top hit_router; script $root/flow/ecp5_map.ys; write_json $out/hit_router.json
  tee -o $out/hit_router.stat stat" > /dev/null

# PLACE AND ROUTE
# nextpnr exits with an error when the clock fails, so the log decides.
route_status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/hit_router.json" --write "$out/hit_router.routed.json" \
  --freq "$freq" --seed "$seed" --threads 1 \
  --log "$out/hit_router.nextpnr.log" > /dev/null 2>&1 || route_status=$?

# RESULTS
fmax=$(grep -E "Max frequency for clock +'clk'" "$out/hit_router.nextpnr.log" | tail -1 \
       | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
comb=$(sed -nE 's/^Info:[[:space:]]+TRELLIS_COMB:[[:space:]]+([0-9]+)\/.*/\1/p' "$out/hit_router.nextpnr.log" | tail -1)
ff=$(sed -nE 's/^Info:[[:space:]]+TRELLIS_FF:[[:space:]]+([0-9]+)\/.*/\1/p' "$out/hit_router.nextpnr.log" | tail -1)
if [ -z "$fmax" ] || [ -z "$comb" ] || [ -z "$ff" ]; then
  echo "FAIL no Fmax or utilisation line in $out/hit_router.nextpnr.log"
  exit 1
fi

# LOGIC LEVELS
# The placed-path estimate lists the worst paths with their LUT levels.
python3 "$root/tools/place_timing.py" "$out/hit_router.routed.json" --clock clk --paths "$paths" \
  > "$out/hit_router.paths"
grep -E '^ +[0-9.]+ ns' "$out/hit_router.paths" | head -"$paths"

result=PASS
if [ "$route_status" -ne 0 ] || ! awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
  result=FAIL
fi
printf '%-12s %8s %6s %6s %s\n' unit fmax_mhz comb ff result
printf '%-12s %8s %6s %6s %s\n' hit_router "$fmax" "$comb" "$ff" "$result"
[ "$result" = PASS ]
