#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/lint
models="sim/ecp5_ram_models.sv sim/ecp5_io_models.sv"

# VERILATOR
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
  -Wno-MULTITOP --top-module jroi_top -DSYNTHESIS \
  flow/lint.vlt $models -f flow/rtl.f 2>&1 | tee build/lint/verilator.log
status=0
if grep -q -E '%(Error|Warning)' build/lint/verilator.log; then
  echo "lint: Verilator reported the lines above"
  status=1
fi

# YOSYS SLANG FRONT END
blackboxes=""
for cell in DP16KD EHXPLLL ECLKSYNCB ECLKBRIDGECS CLKDIVF DELAYG DELAYF IDDRX2F IDDRX1F ODDRX1F DCCA BB; do
  blackboxes="$blackboxes --blackboxed-module $cell"
done
yosys -q -l build/lint/yosys.log -p "read_slang -D SYNTHESIS $blackboxes $models \
  -f flow/rtl.f --top jroi_top; hierarchy -check -top jroi_top" || status=1
[ $status -eq 0 ] && echo "lint clean"
exit $status
