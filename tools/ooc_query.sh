#!/usr/bin/env bash
# usage: tools/ooc_query.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
seed=${1:-1}
target_mhz=107
out=build/query/ooc/seed$seed
mkdir -p "$out"

# SYNTHESIS
sources="rtl/jroi_pkg.sv rtl/window_gen.sv rtl/fine_cut.sv rtl/query_engine.sv rtl/multicast.sv rtl/query_engines.sv"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $sources --top query_engines; \
  hierarchy -top query_engines; script flow/ecp5_map.ys; write_json $out/query.json; tee -q -o $out/stat.txt stat"

# PLACE AND ROUTE
# A miss of the target makes nextpnr exit non-zero. The check below still reads its report
# so the figures are printed, and the status decides the result.
rm -f "$out/report.json" "$out/routed.json"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/query.json" --freq "$target_mhz" --seed "$seed" --threads 2 \
  --report "$out/report.json" --write "$out/routed.json" -l "$out/nextpnr.log" -q || status=$?

# CHECK
python3 - "$out" "$target_mhz" "$status" <<'PY'
import json, re, sys
from pathlib import Path
out, target, status = Path(sys.argv[1]), float(sys.argv[2]), int(sys.argv[3])
if not (out / "report.json").exists():
    sys.exit(f"FAIL: nextpnr exited with {status} and wrote no report")
report = json.loads((out / "report.json").read_text())
stat = (out / "stat.txt").read_text()
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("FAIL: report has no fmax section")
worst = min(entry["achieved"] for entry in clocks.values())
cells = {}
for name in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "CCU2C"):
    match = re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)
    cells[name] = int(match.group(1)) if match else 0
if cells["LUT4"] == 0 or cells["TRELLIS_FF"] == 0:
    sys.exit("FAIL: stat.txt has no LUT4 or TRELLIS_FF count")
util = report.get("utilization", {})
print(f"Fmax {worst:.1f} MHz (target {target:.0f})")
for name, count in cells.items():
    print(f"{name} {count}")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    if name in util:
        print(f"placed {name} {util[name]['used']}/{util[name]['available']}")
if cells["MULT18X18D"] > 64 + 12:
    sys.exit("FAIL: more multipliers than the engines and window generator are given")
if worst < target or status != 0:
    sys.exit(f"FAIL: Fmax {worst:.1f} MHz against {target:.0f} MHz, nextpnr status {status}")
print("PASS")
PY
