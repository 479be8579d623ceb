#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p build/lint

# VERILATOR
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
  -Wno-MULTITOP --top-module jroi_top -DSYNTHESIS \
  -f flow/rtl.f "$cells" 2>&1 | tee build/lint/verilator.log
grep -q '%Error' build/lint/verilator.log && exit 1

# YOSYS SLANG FRONT END
yosys -q -l build/lint/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
  read_slang -D SYNTHESIS -f flow/rtl.f --top jroi_top; hierarchy -check -top jroi_top"
echo "lint clean"
