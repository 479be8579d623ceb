#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL=${STORE_RTL:-$ROOT/rtl}
OUT=${STORE_OUT:-$ROOT/build/store/ooc}
SEEDS=${STORE_SEEDS:-"1 2"}
FREQ=107
export TMPDIR=/tmp

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "$SEEDS" ] || { echo "FAIL: no seed given"; exit 1; }
mkdir -p "$OUT"

# SYNTHESIS
# The store is timed with its occupancy counters, connected as in the core, unless
# STORE_TOP=layer_store asks for the store alone. The DP16KD declaration is taken from
# the project's simulation model and blackboxed, because read_slang does not see Yosys's
# own library cells.
TOP=${STORE_TOP:-store_counters}
SOURCES="$RTL/jroi_pkg.sv $RTL/store_pkg.sv $RTL/store_block.sv $RTL/store_bins.sv \
  $RTL/store_base.sv $RTL/store_fifo.sv $RTL/layer_store.sv $RTL/bin_counters.sv"
cat > "$OUT/store_counters.sv" <<'EOF'
module store_counters
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  layer_word_t  in_word,
  input  logic         in_valid,
  output logic         in_ready,
  output logic         filed,
  output logic [EVENT_BITS-1:0] filed_event,
  input  logic         full_scrub,
  output logic         scrub_busy,
  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  output logic         read_slot,
  input  logic         rd_en   [NUM_ENGINES],
  input  logic [8:0]   rd_bin  [NUM_ENGINES],
  input  logic [1:0]   rd_column [NUM_ENGINES],
  output logic         rd_valid [NUM_ENGINES],
  output slot_word_t   rd_words [NUM_ENGINES][NUM_SLOTS],
  output bin_base_t    rd_base  [NUM_ENGINES],
  input  logic         tbl_we,
  input  logic [8:0]   tbl_addr,
  input  logic [44:0]  tbl_wdata,
  output logic [44:0]  tbl_rdata,
  output logic         cnt_hit,
  output logic         cnt_overflow,
  output logic         cnt_scrub,
  output logic         cnt_range_error,
  input  logic         host_read,
  input  logic         host_word,
  input  logic [8:0]   host_bin,
  output logic         host_valid,
  output logic [31:0]  host_data,
  input  logic         clear,
  output logic         sweeping
);

  logic       occupancy_valid, occupancy_overflow;
  logic [8:0] occupancy_bin;

  layer_store u_store (.*);

  bin_counters u_counters (
    .clk,
    .rst,
    .count_valid   (occupancy_valid),
    .count_bin     (occupancy_bin),
    .count_overflow(occupancy_overflow),
    .host_read,
    .host_word,
    .host_bin,
    .host_valid,
    .host_data,
    .clear,
    .sweeping
  );

endmodule
EOF
[ "$TOP" = layer_store ] || SOURCES="$SOURCES $OUT/store_counters.sv"
yosys -q -l "$OUT/synth.log" -p "
  read_slang --blackboxed-module DP16KD $ROOT/sim/ecp5_ram_models.sv $SOURCES --top $TOP
  hierarchy -top $TOP; script $ROOT/flow/ecp5_map.ys; write_json $OUT/$TOP.json
  tee -q -o $OUT/stat.txt stat"

# BLOCK RAM CHECK
python3 - "$OUT/$TOP.json" "$TOP" <<'EOF'
import json, sys
top = sys.argv[2]
cells = json.load(open(sys.argv[1]))["modules"][top]["cells"]
prefix = "" if top == "layer_store" else "u_store."
def width(cell, name):
    return int(cell["parameters"].get(name, "0"), 2)
bins = [c for n, c in cells.items() if c["type"] == "DP16KD" and n.startswith(prefix + "u_bins.")]
good = [c for c in bins if c["parameters"].get("WRITEMODE_A") == "READBEFOREWRITE"
        and width(c, "DATA_WIDTH_A") == 18 and width(c, "DATA_WIDTH_B") == 18]
counters = [n for n, c in cells.items() if c["type"] in ("DP16KD", "PDPW16KD") and n.startswith("u_counters.")]
rams = {}
for c in cells.values():
    if c["type"] in ("DP16KD", "PDPW16KD"):
        rams[c["type"]] = rams.get(c["type"], 0) + 1
print("bin slot DP16KD: %d, x18 READBEFOREWRITE: %d, counter block RAMs: %d, all block RAMs: %s"
      % (len(bins), len(good), len(counters), rams))
for name in counters:
    print("counter RAM %s (%s)" % (name, cells[name]["type"]))
status = 0
if len(bins) != 16 or len(good) != 16:
    print("FAIL: the bin slots must be exactly 16 DP16KD, x18, READBEFOREWRITE on port A")
    status = 1
if top != "layer_store" and len(counters) != 1:
    print("FAIL: the occupancy counters must be exactly one block RAM")
    status = 1
sys.exit(status)
EOF

# LOGIC DEPTH
# LUT4 and CCU2C cells count one level each and a carry input none. Paths
# start at registers, block RAM outputs and input ports, so a port that reaches
# decision logic before a register shows up here.
LEVELS=6
python3 - "$OUT/$TOP.json" $LEVELS $TOP > "$OUT/levels.txt" <<'EOF' || { cat "$OUT/levels.txt"; exit 1; }
import json, sys
from collections import defaultdict
module = json.load(open(sys.argv[1]))["modules"][sys.argv[3]]
limit = int(sys.argv[2])
lut = {"A": "Z", "B": "Z", "C": "Z", "D": "Z"}
carry = {p + n: "S0 S1 COUT" for p in "ABCD" for n in "01"}
through = {"LUT4": lut, "CCU2C": carry, "TRELLIS_DPR16X4": {"RAD": "DO"}}
sinks = defaultdict(list)
depth, start = {}, {}
for name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions.get(port) != "output":
                sinks[bit].append((name, port))
            elif cell["type"] in ("TRELLIS_FF", "DP16KD", "PDPW16KD"):
                depth[bit], start[bit] = 0, name.split("_TRELLIS_FF")[0]
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            if isinstance(bit, int):
                depth[bit], start[bit] = 0, "port " + name
work = list(depth)
ends = {}
while work:
    bit = work.pop()
    for name, port in sinks[bit]:
        cell = module["cells"][name]
        kind = cell["type"]
        step, outputs = 1, through.get(kind, {}).get(port)
        if kind == "CCU2C" and port == "CIN":
            step, outputs = 0, "S0 S1 COUT"
        if outputs:
            for output in outputs.split():
                for out in cell["connections"].get(output, []):
                    if isinstance(out, int) and depth[bit] + step > depth.get(out, -1):
                        depth[out], start[out] = depth[bit] + step, start[bit]
                        work.append(out)
        elif kind in ("TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
            end = name.split("_TRELLIS_FF")[0] + "." + port
            if depth[bit] > ends.get(end, (-1,))[0]:
                ends[end] = (depth[bit], start[bit])
ranked = sorted(((levels, source, end) for end, (levels, source) in ends.items()), reverse=True)
for levels, source, end in ranked[:8]:
    print("%2d levels  %s -> %s" % (levels, source, end))
over = sum(1 for levels, _, _ in ranked if levels > limit)
print("deepest logic %d LUT levels, %d endpoints above %d" % (ranked[0][0], over, limit))
if over:
    print("FAIL: logic deeper than %d LUT levels" % limit)
    sys.exit(1)
EOF
cat "$OUT/levels.txt"

# PLACE AND ROUTE
pids=""
for seed in $SEEDS; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --freq $FREQ \
    --placer static --seed "$seed" --json "$OUT/$TOP.json" \
    --report "$OUT/report_$seed.json" -l "$OUT/pnr_$seed.log" >/dev/null 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait "$pid" || { echo "FAIL: nextpnr exited with an error"; status=1; }
done

# TIMING CHECK
for seed in $SEEDS; do
  python3 - "$OUT/pnr_$seed.log" "$seed" $FREQ <<'EOF' || status=1
import re, sys
log, seed, target = open(sys.argv[1]).read(), sys.argv[2], float(sys.argv[3])
fmax = [float(x) for x in re.findall(r"Max frequency for clock '[^']*clk[^']*': ([0-9.]+) MHz", log)]
util = dict(re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|PDPW16KD):\s+(\d+)/", log))
if not fmax:
    print("FAIL seed %s: no clock frequency in the nextpnr log" % seed)
    sys.exit(1)
print("seed %s: Fmax %.2f MHz, %s" % (seed, fmax[-1], ", ".join("%s %s" % kv for kv in sorted(util.items()))))
if fmax[-1] < target:
    print("FAIL seed %s: below %.0f MHz" % (seed, target))
    sys.exit(1)
EOF
done
exit $status
