#!/usr/bin/env bash
# usage: tools/flow.sh synth|pack|full
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
# The first seed is the committed one, which the sign-off report requires to meet every
# clock together with at least one of the others. Seed 2 since run 16.
seeds=${SEEDS:-"2 1 3 4"}

hash_files() {
  cat "$@" | sha256sum | cut -c1-16
}

# SYNTHESIS
# The BUILD register reads the first 32 bits of the sha256 of the RTL sources in the order
# of flow/rtl.f. Those files are part of the synthesis key, so the key still depends on
# committed content only.
rtl_files=$(grep -v '^#' flow/rtl.f)
build_id=$(cat $rtl_files | sha256sum | cut -c1-8)
synth_key=$( { hash_files $rtl_files sim/ecp5_ram_models.sv sim/ecp5_io_models.sv flow/synth.tcl flow/ecp5_map.ys; yosys -V; } | sha256sum | cut -c1-16)
synth_dir=$build/synth/$synth_key
if [ ! -s "$synth_dir/jroi.json" ]; then
  mkdir -p "$synth_dir"
  JROI_SYNTH_OUT=$synth_dir JROI_BUILD_ID=$build_id TMPDIR=/tmp \
    yosys -q -l "$synth_dir/yosys.log" -c flow/synth.tcl
fi
echo "synthesis: $synth_dir"

# The netlist that is packed and placed must carry that BUILD value.
python3 tools/check_build.py "$synth_dir/jroi.json" "$build_id"
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO" "$synth_dir/stat.txt" | tail -n 12 || true
[ "$1" = synth ] && exit 0

# PACK
pack_key=$(hash_files "$synth_dir/jroi.json" constraints/jroi.lpf)
pack_dir=$build/pack/$pack_key
if [ "$1" = pack ]; then
  mkdir -p "$pack_dir"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$synth_dir/jroi.json" \
    --lpf constraints/jroi.lpf --pack-only -l "$pack_dir/nextpnr.log" -q
  grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO|CLKDIVF|ECLKSYNCB)" \
    "$pack_dir/nextpnr.log" || true
  echo "pack: $pack_dir"
  exit 0
fi

# FULL SIZE, SEEDS SIDE BY SIDE
# JROI_NO_COUNTERS lets flow/regions.py pass a netlist without occupancy counter blocks. It
# is part of the key, so such a run is never taken for a release run of the same netlist.
full_key=$( { cat "$synth_dir/jroi.json" constraints/jroi.lpf flow/pnr.sh flow/regions.py; \
  echo "JROI_NO_COUNTERS=${JROI_NO_COUNTERS:-}"; } | sha256sum | cut -c1-16)
full_dir=$build/full/$full_key
mkdir -p "$full_dir"
for seed in $seeds; do
  if [ ! -f "$full_dir/seed$seed/nextpnr.status" ]; then
    flow/pnr.sh "$synth_dir/jroi.json" "$full_dir/seed$seed" "$seed" &
  fi
done
wait || true
python3 tools/pnr_report.py "$full_dir" $seeds | tee "$full_dir/summary.md"
echo "full: $full_dir"
