#!/bin/bash
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
cells=/usr/local/share/yosys/ecp5/cells_bb.v
export TMPDIR=/tmp
status=0

# CROSSING FIFO, LINK AND LANE WIDTHS
out=$repo/build/io/ooc
mkdir -p "$out"
# Both sides are held to 100 MHz, the faster of the link or lane side and core.
for width in 26 51; do
  yosys -q -l "$out/fifo_$width.yosys.log" -p "read_slang -G WIDTH=$width -G DEPTH_LOG2=9 \
    $repo/rtl/cdc_sync.sv $repo/rtl/cdc_fifo.sv --top cdc_fifo; hierarchy -top cdc_fifo; script $repo/flow/ecp5_map.ys; write_json $out/fifo_$width.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json "$out/fifo_$width.json" \
    --freq 100 --seed "$seed" --threads 2 --report "$out/fifo_$width.report.json" \
    -l "$out/fifo_$width.pnr.log" > /dev/null 2>&1 || status=1
done

# I/O SKELETON
# Each lane keeps its own queue reset registers and timebase copy, as flow/synth.tcl keeps
# them in the full design. Merged, the four lanes' read resets became one register routed
# across the die.
out=$repo/build/io/skeleton
mkdir -p "$out"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $cells \
  $repo/rtl/jroi_pkg.sv $repo/rtl/cdc_sync.sv $repo/rtl/cdc_fifo.sv $repo/rtl/store_fifo.sv $repo/rtl/link_fifo.sv $repo/rtl/clock_monitor.sv \
  $repo/rtl/jroi_clocks.sv $repo/rtl/link_align.sv $repo/rtl/hit_link_rx.sv $repo/rtl/seed_rx.sv $repo/rtl/stream_slice.sv $repo/rtl/lane_tx.sv \
  $repo/tb/unit/io/io_skeleton.sv --top io_skeleton; proc; \
  setattr -set keep 1 w:*rst_queue_read %ci1 t:\$dff %i; setattr -set keep 1 w:*rst_queue_write %ci1 t:\$dff %i; \
  setattr -set keep 1 w:*time_copy %ci1 t:\$dff %i; \
  hierarchy -top io_skeleton; script $repo/flow/ecp5_map.ys; write_json $out/io_skeleton.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/io_skeleton.json" \
  --lpf "$repo/constraints/jroi.lpf" --seed "$seed" --threads 2 \
  --textcfg "$out/io_skeleton.config" --report "$out/report.json" --detailed-timing-report -l "$out/pnr.log" > /dev/null 2>&1 || status=1
if [ $status -eq 0 ]; then
  ecppack --input "$out/io_skeleton.config" --bit "$out/io_skeleton.bit" || status=1
fi

# SUMMARY
# The last report of each log is the routed one. A log without one counts as a failure.
for log in "$repo"/build/io/ooc/fifo_*.pnr.log "$repo/build/io/skeleton/pnr.log"; do
  echo "== ${log#$repo/}"
  if ! grep -q "Max frequency" "$log"; then
    echo "no timing report"
    status=1
    continue
  fi
  awk '/Max frequency/ { line[$6] = $0 } END { for (k in line) print line[k] }' "$log" | sort
  grep -E "^ERROR" "$log" && status=1
  grep -E "CLKDIVF:|ECLKSYNCB:|ECLKBRIDGECS:|EHXPLLL:|IOLOGIC:|DP16KD:|TRELLIS_COMB:" "$log" | sort -u || true
done
exit $status
