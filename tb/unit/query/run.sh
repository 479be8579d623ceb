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
                                 slot_rule no_open latency skip_engine skip_buffer late_big lane_cut random@5 slot_rule@1
                                 window_widen window_edge window_cap window_random close_1 close_2 close_3)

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
  if [[ "$name" == close_* ]]; then
    latency=close
    model=$out/close
    if [ -z "${built[$latency]:-}" ]; then
      built[$latency]=failed
      bench_build "$out/build_close.log" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_multicast_close --Mdir "$model" -o tb_multicast_close \
        rtl/jroi_pkg.sv rtl/multicast.sv tb/unit/query/tb_multicast_close.sv && built[$latency]=ok
    fi
    bench=tb_multicast_close
    run_args=(+seed="${name#close_}")
  elif [[ "$name" == window_* ]]; then
    latency=window
    model=$out/window
    if [ -z "${built[$latency]:-}" ]; then
      built[$latency]=failed
      bench_build "$out/build_window.log" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_window_gen --Mdir "$model" -o tb_window_gen \
        rtl/jroi_pkg.sv rtl/window_gen.sv tb/unit/query/tb_window_gen.sv && built[$latency]=ok
    fi
    bench=tb_window_gen
  else
    model=$out/latency$latency
    if [ -z "${built[$latency]:-}" ]; then
      built[$latency]=failed
      bench_build "$out/build$latency.log" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_query -GREAD_LATENCY="$latency" --Mdir "$model" -o tb_query \
        $sources && built[$latency]=ok
    fi
    bench=tb_query
  fi

  # RUN
  log=$out/$name-latency$latency.log
  if [ "${built[$latency]}" = ok ]; then
    timeout 600 "$model/$bench" "${run_args[@]}" > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  bench_verdict "$entry" "$log" "$(known_miss_reason unit_query "$entry")" 1 "$name"
done

bench_summary
