#!/usr/bin/env bash
# usage: tools/ooc_eth.sh [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
seed=${1:-1}
rtl=${ETH_RTL:-rtl}
out=${ETH_OOC_OUT:-build/eth/ooc}/seed$seed
target_mhz=166.67
mkdir -p "$out"
rm -f "$out/report.json" "$out/nextpnr.log"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SYNTHESIS
# ETH_FABRIC_DDR replaces the DDR I/O cells with flip-flops, because an out-of-context
# design has no I/O sites to place them in.
sources=""
for unit in eth_pkg cdc_sync cdc_fifo eth_ram eth_rgmii_rx eth_rx_frame eth_bus_master eth_tx_frame \
    eth_rgmii_tx eth_host; do
  sources="$sources $rtl/$unit.sv"
done
# The DP16KD declaration comes from the project's model and is blackboxed, because
# read_slang does not see the parameters of Yosys's own library cells.
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -D ETH_FABRIC_DDR --blackboxed-module DP16KD \
  sim/ecp5_ram_models.sv $sources --top eth_host; hierarchy -check -top eth_host; \
  hierarchy -top eth_host; script flow/ecp5_map.ys; write_json $out/eth_host.json; tee -q -o $out/stat.txt stat"

# PLACE AND ROUTE
# nextpnr exits with an error when a clock misses the target, so the report decides.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/eth_host.json" --freq "$target_mhz" --seed "$seed" --threads 2 \
  --report "$out/report.json" -l "$out/nextpnr.log" -q || true

# CHECK
python3 - "$out" "$target_mhz" <<'PY'
import json, re, sys
from pathlib import Path
out, target = Path(sys.argv[1]), float(sys.argv[2])
if not (out / "report.json").exists():
    sys.exit("FAIL: nextpnr wrote no report, see " + str(out / "nextpnr.log"))
report = json.loads((out / "report.json").read_text())
clocks = report.get("fmax", {})
wanted = {"eth_clk": None, "rgmii_rxc": None}
for name, entry in clocks.items():
    for clock in wanted:
        if re.fullmatch(rf"\$?glbnet\$?{clock}|{clock}(\$TRELLIS_IO_IN)?|{clock}", name):
            wanted[clock] = entry["achieved"]
missing = [clock for clock, fmax in wanted.items() if fmax is None]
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
for clock, fmax in wanted.items():
    verdict = "pass" if fmax >= target else "FAIL"
    print(f"{clock}: Fmax {fmax:.2f} MHz, target {target:.2f} MHz, {verdict}")
    status |= fmax < target
print(", ".join(f"{name} {count}" for name, count in cells.items()))
util = report.get("utilization", {})
print(", ".join(f"placed {name} {util[name]['used']}" for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")
                if name in util))
if cells["DP16KD"] + cells["PDPW16KD"] > 6:
    print("FAIL: more than the 6 block RAMs given to the host port")
    status = 1
print("FAIL" if status else "PASS")
sys.exit(status)
PY
