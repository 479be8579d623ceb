#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

freq=${OOC_FREQ:-107}
seed=${OOC_SEED:-1}
out="$root/build/front/ooc/seed$seed"
mkdir -p "$out"
rtl="$root/rtl"
units=${OOC_UNITS:-"l2g_converter hit_router"}
status=0

for tool in yosys nextpnr-ecp5; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

# SYNTHESIS
synthesize() {
  local unit=$1
  local sources="$rtl/jroi_pkg.sv $rtl/$unit.sv"
  for file in "$rtl"/router_*.sv "$rtl"/convert_*.sv; do
    [ -e "$file" ] && sources="$sources $file"
  done
  yosys -l "$out/$unit.yosys.log" -q -p "
    read_slang $sources --top $unit
    hierarchy -top $unit
    hierarchy -top $unit; script $root/flow/ecp5_map.ys; write_json $out/$unit.json
    tee -o $out/$unit.stat stat" > /dev/null
}

utilisation() {
  local cell=$1 file=$2
  sed -nE "s/^Info:[[:space:]]+$cell:[[:space:]]+([0-9]+)\/.*/\1/p" "$file" | tail -1
}

printf '%-22s %8s %6s %6s %7s %10s %s\n' unit fmax_mhz comb ff dp16kd mult18x18d result
for unit in $units; do
  if ! synthesize "$unit"; then
    echo "FAIL $unit synthesis, see $out/$unit.yosys.log"
    status=1
    continue
  fi

  # PLACE AND ROUTE
  # nextpnr exits with an error when the clock fails, so the log decides.
  route_status=0
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --json "$out/$unit.json" --freq "$freq" --seed "$seed" --threads 1 \
    --log "$out/$unit.nextpnr.log" > /dev/null 2>&1 || route_status=$?

  # RESULTS
  fmax=$(grep -E "Max frequency for clock +'clk'" "$out/$unit.nextpnr.log" 2> /dev/null | tail -1 \
         | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "FAIL $unit place and route, no Fmax line for clk in $out/$unit.nextpnr.log"
    status=1
    continue
  fi
  comb=$(utilisation TRELLIS_COMB "$out/$unit.nextpnr.log")
  ff=$(utilisation TRELLIS_FF "$out/$unit.nextpnr.log")
  ram=$(utilisation DP16KD "$out/$unit.nextpnr.log")
  mult=$(utilisation MULT18X18D "$out/$unit.nextpnr.log")
  if [ -z "$comb" ] || [ -z "$ff" ] || [ -z "$ram" ] || [ -z "$mult" ]; then
    echo "FAIL $unit utilisation missing from $out/$unit.nextpnr.log"
    status=1
    continue
  fi
  result=PASS
  if [ "$route_status" -ne 0 ] || ! awk -v f="$fmax" -v t="$freq" 'BEGIN { exit !(f >= t) }'; then
    result=FAIL
    status=1
  fi
  printf '%-22s %8s %6s %6s %7s %10s %s\n' "$unit" "$fmax" "$comb" "$ff" "$ram" "$mult" "$result"
done

exit $status
