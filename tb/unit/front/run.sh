#!/usr/bin/env bash
# usage: tb/unit/front/run.sh [faults]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/front/unit"
mkdir -p "$out"
source "$root/tools/unit_bench.sh"

# Sources of each bench, relative to an RTL folder
bench_sources() {
  case $1 in
    tb_l2g_converter) echo "jroi_pkg.sv l2g_converter.sv" ;;
    tb_hit_router)    echo "jroi_pkg.sv router_skid.sv router_input.sv hit_router.sv" ;;
    tb_module_mask)   echo "jroi_pkg.sv module_mask.sv l2g_converter.sv" ;;
  esac
}

# usage: build_and_run RTL_DIR BENCH DIR [SIMULATOR ARGUMENTS]
# Leaves DIR/run.log, or reports the failure and returns 1.
build_and_run() {
  local rtl_dir=$1 bench=$2 dir=$3
  shift 3
  local files=()
  for name in $(bench_sources "$bench"); do files+=("$rtl_dir/$name"); done
  mkdir -p "$dir"
  if ! bench_build "$dir/build.log" --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND \
      -Wno-WIDTHTRUNC -I"$root/tb/unit/front" --top-module "$bench" -Mdir "$dir/obj" "${files[@]}" \
      "$root/tb/unit/front/$bench.sv" > /dev/null; then
    echo "FAIL $bench: build, see $dir/build.log"
    return 1
  fi
  if ! timeout 600 "$dir/obj/V$bench" "$@" > "$dir/run.log" 2>&1; then
    echo "FAIL $bench: simulation exited with an error, see $dir/run.log"
    return 1
  fi
  return 0
}

run_bench() {
  local bench=$1
  local dir="$out/$bench"
  build_and_run "${FRONT_RTL:-$root/rtl}" "$bench" "$dir" || failed=$((failed + 1))
  [ -f "$dir/run.log" ] || return
  grep -E "^(PASS|FAIL) " "$dir/run.log" | sed "s/^/$bench: /"
  if ! bench_tally "$dir/run.log"; then
    echo "FAIL $bench: no summary line, see $dir/run.log"
    failed=$((failed + 1))
  fi
}

# PLANTED FAULTS
# file @ text in the clean file @ replacement @ bench @ checks that must fail, split by |
# A \n in the text or the replacement stands for a line break.
faults=(
  "rtl/router_skid.sv@    endcase@    endcase\n    {free, free_pair} <= 2'b11;@tb_hit_router@credit fill: one link|credit fill: four links"
  "rtl/router_skid.sv@settled < (ADDR_BITS+1)'(DEPTH - 1)};@settled < (ADDR_BITS+1)'(DEPTH)};@tb_hit_router@credit fill: four links"
  "rtl/router_skid.sv@{free, free_pair} <= {settled < (ADDR_BITS+1)'(DEPTH),@{free, free_pair} <= {settled < (ADDR_BITS+1)'(DEPTH + 1),@tb_hit_router@credit fill: one link"
  "rtl/module_mask.sv@localparam int ABSENT_CYCLES = 32;@localparam int ABSENT_CYCLES = 31;@tb_module_mask@absent_down_31"
  "rtl/module_mask.sv@localparam int ABSENT_CYCLES = 32;@localparam int ABSENT_CYCLES = 33;@tb_module_mask@absent_down_32"
  "rtl/module_mask.sv@if (up_near[k] || valid_near[k])@if (up_near[k])@tb_module_mask@absent_words_31"
  "rtl/module_mask.sv@if (!run_near || !event_seen) begin@if (!event_seen) begin@tb_module_mask@run_in_event"
  "rtl/module_mask.sv@if (mode == MODE_SPLIT) begin@if (mode == MODE_SPLIT && run_near) begin@tb_module_mask@run_pending"
  "rtl/module_mask.sv@if (scrub_near) begin@if (scrub_start) begin@tb_module_mask@header_in_scrub"
  "rtl/module_mask.sv@absent[k] <= !up_near[k]@absent[k] <= absent[k] || !up_near[k]@tb_module_mask@link_reset"
)

# Each fault goes into its own copy of rtl/, and the copy is removed after its run. The
# error limit is raised so that an RTL check that fires does not end the run before the
# bench's own checks report.
run_faults() {
  local index=0 entry file clean faulty bench checks copy check missed names
  for entry in "${faults[@]}"; do
    IFS='@' read -r file clean faulty bench checks <<< "$entry"
    copy="$out/fault_$index"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/"
    if ! bench_plant "$copy/$file" "$clean" "$faulty"; then
      echo "FAIL fault $index: text not found once in $file"
      failed=$((failed + 1))
    else
      build_and_run "$copy/rtl" "$bench" "$copy" +verilator+error+limit+1000000
      missed=""
      IFS='|' read -ra names <<< "$checks"
      for check in "${names[@]}"; do
        grep -qF "FAIL $check" "$copy/run.log" 2> /dev/null || missed="$missed '$check'"
      done
      if [ -z "$missed" ]; then
        echo "PASS fault $index caught in $bench ($file: $faulty)"
        passed=$((passed + 1))
      else
        echo "FAIL fault $index not caught by$missed ($file: $faulty)"
        failed=$((failed + 1))
      fi
    fi
    rm -rf "$copy/obj" "$copy/rtl"
    index=$((index + 1))
  done
}

if [ "${1:-}" = "faults" ]; then
  run_faults
else
  run_bench tb_l2g_converter
  run_bench tb_hit_router
  run_bench tb_module_mask
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
