#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${FRONT_RTL:-$root/rtl}
out="$root/build/front/unit"
mkdir -p "$out"

passed=0
failed=0

run_bench() {
  local bench=$1
  shift
  local log="$out/$bench.log"
  if ! command -v verilator > /dev/null; then
    echo "FAIL $bench: verilator not found"
    failed=$((failed + 1))
    return
  fi
  if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
      --top-module "$bench" -Mdir "$out/$bench" "$@" "$root/tb/unit/front/$bench.sv" \
      > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench.build.log"
    failed=$((failed + 1))
    return
  fi
  if ! timeout 600 "$out/$bench/V$bench" > "$log" 2>&1; then
    echo "FAIL $bench: simulation exited with an error, see $log"
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL) " "$log" | sed "s/^/$bench: /"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $bench: no summary line, see $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

run_bench tb_l2g_converter "$rtl/jroi_pkg.sv" "$rtl/l2g_converter.sv"
run_bench tb_hit_router "$rtl/jroi_pkg.sv" "$rtl/router_skid.sv" "$rtl/router_input.sv" \
  "$rtl/hit_router.sv"
run_bench tb_module_mask "$rtl/jroi_pkg.sv" "$rtl/module_mask.sv" "$rtl/l2g_converter.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
