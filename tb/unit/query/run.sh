#!/usr/bin/env bash
# usage: tb/unit/query/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
source tools/known_misses.sh
source tools/unit_bench.sh
out=build/query/unit
mkdir -p "$out"

sources="rtl/jroi_pkg.sv rtl/window_gen.sv rtl/fine_cut.sv rtl/query_engine.sv rtl/multicast.sv
  rtl/query_engines.sv tb/unit/query/tb_query.sv"
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(random expiry layer_wait busy_order order_full lane_mask clip cut_edge
                                 slot_rule no_open latency skip_engine skip_buffer late_big lane_cut drop_late drop_closed
                                 drop_parity random@5 slot_rule@1
                                 window_widen window_edge window_cap window_random close_1 close_2 close_3
                                 hold_ends hold_fill hold_random hold_random@2)

bench_errors='^ERROR'
bench_notes=''
bench_shown='^(ERROR|FAIL|NOTE)'
declare -A built
for entry in "${tests[@]}"; do
  name=${entry%@*}
  latency=3
  [[ "$entry" == *@* ]] && latency=${entry#*@}

  # BUILD, once per read latency, and the window generator and the multicast alone once
  run_args=(+test="$name")
  log_name=$name
  if [[ "$name" == close_* ]]; then
    latency=close
    bench=tb_multicast_close
    bench_sources="rtl/jroi_pkg.sv rtl/multicast.sv tb/unit/query/tb_multicast_close.sv"
    bench_params=()
    build_name=close
    run_args=(+seed="${name#close_}")
  elif [[ "$name" == hold_* ]]; then
    [[ "$entry" == *@* ]] && run_args+=(+seed="${entry#*@}") && log_name=${entry/@/_seed}
    latency=hold
    bench=tb_multicast_hold
    bench_sources="rtl/jroi_pkg.sv rtl/multicast.sv tb/unit/query/tb_multicast_hold.sv"
    bench_params=()
    build_name=hold
  elif [[ "$name" == window_* ]]; then
    latency=window
    bench=tb_window_gen
    bench_sources="rtl/jroi_pkg.sv rtl/window_gen.sv tb/unit/query/tb_window_gen.sv"
    bench_params=()
    build_name=window
  else
    bench=tb_query
    bench_sources=$sources
    bench_params=(-GREAD_LATENCY="$latency")
    build_name=latency$latency
  fi
  model=$out/$build_name
  if [ -z "${built[$latency]:-}" ]; then
    built[$latency]=failed
    bench_build "$out/build_$build_name.log" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" "${bench_params[@]}" --Mdir "$model" -o "$bench" \
      $bench_sources && built[$latency]=ok
  fi

  # RUN
  log=$out/$log_name-latency$latency.log
  if [ "${built[$latency]}" = ok ]; then
    timeout 600 "$model/$bench" "${run_args[@]}" > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  bench_verdict "$entry" "$log" "$(known_miss_reason unit_query "$entry")" 1 "$name"
done

bench_summary
