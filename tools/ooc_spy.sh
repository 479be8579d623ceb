#!/usr/bin/env bash
# usage: tools/ooc_spy.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
seed=${1:-1}
rtl=${SPY_RTL:-rtl}
out=${SPY_OOC_OUT:-build/spy/ooc}/seed$seed
core_mhz=107
lane_mhz=133.33
fast_mhz=200
mkdir -p "$out"
rm -f "$out/report.json" "$out/nextpnr.log" "$out/stat.txt"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SYNTHESIS
# SPY_FABRIC_IO puts fabric flip-flops in place of the I/O registers, because an
# out-of-context design has no I/O sites.
sources=""
for unit in jroi_pkg spy_pkg cdc_sync cdc_fifo spy_fifo stream_slice spy_capture spy_ring sram_ctrl spy_unit; do
  sources="$sources $rtl/$unit.sv"
done
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -D SPY_FABRIC_IO $sources --top spy_unit; \
  hierarchy -check -top spy_unit; script flow/ecp5_map.ys; write_json $out/spy_unit.json; \
  tee -q -o $out/stat.txt stat"

# PLACE AND ROUTE
# The core-side taps are timed at 107 MHz and the lane side a third above 100 MHz. The SRAM
# pin registers are timed at their own 200 MHz only, because the fabric stand-ins for the I/O
# cells join the data enable to the falling-edge input register through a LUT, a half-period
# path that the pads break in the device.
# nextpnr exits with an error when a clock misses its target, so the report decides.
cat > "$out/clocks.py" <<PY
ctx.addClock("clk_core", $core_mhz)
ctx.addClock("clk_lane", $lane_mhz)
ctx.addClock("clk_fast", $fast_mhz)
PY
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/spy_unit.json" --pre-pack "$out/clocks.py" --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q || true

# CHECK
python3 - "$out" "$core_mhz" "$lane_mhz" "$fast_mhz" <<'PY'
import json, re, sys
from pathlib import Path
out = Path(sys.argv[1])
targets = {"clk_core": float(sys.argv[2]), "clk_lane": float(sys.argv[3]), "clk_fast": float(sys.argv[4])}
if not (out / "report.json").exists():
    sys.exit("FAIL: nextpnr wrote no report, see " + str(out / "nextpnr.log"))
report = json.loads((out / "report.json").read_text())
clocks = report.get("fmax", {})
achieved = {}
for name, entry in clocks.items():
    for clock in targets:
        if re.fullmatch(rf"\$?glbnet\$?{clock}|{clock}", name):
            achieved[clock] = entry["achieved"]
missing = [clock for clock in targets if clock not in achieved]
if missing:
    sys.exit(f"FAIL: no Fmax for {', '.join(missing)} in the report (clocks: {', '.join(clocks)})")
stat = (out / "stat.txt").read_text()
cells = {}
for name in ("LUT4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "CCU2C"):
    match = re.findall(rf"^\s+(\d+)\s+{name}\s*$|^\s+{name}\s+(\d+)\s*$", stat, re.M)
    cells[name] = int("".join(match[-1])) if match else 0
if cells["LUT4"] == 0 or cells["TRELLIS_FF"] == 0:
    sys.exit("FAIL: stat.txt has no LUT4 or TRELLIS_FF count")
status = 0
for clock, target in targets.items():
    verdict = "pass" if achieved[clock] >= target else "FAIL"
    print(f"{clock}: Fmax {achieved[clock]:.2f} MHz, target {target:.2f} MHz, {verdict}")
    status |= achieved[clock] < target
print(", ".join(f"{name} {count}" for name, count in cells.items()))
util = report.get("utilization", {})
print(", ".join(f"placed {name} {util[name]['used']}" for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")
                if name in util))
if cells["DP16KD"] + cells["PDPW16KD"] > 2:
    print("FAIL: more than the 2 block RAMs given to the spy")
    status = 1
print("FAIL" if status else "PASS")
sys.exit(status)
PY
