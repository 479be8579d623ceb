#!/usr/bin/env bash
# usage: tb/unit/query/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/query/unit
mkdir -p "$out"

sources="rtl/jroi_pkg.sv rtl/window_gen.sv rtl/fine_cut.sv rtl/query_engine.sv rtl/multicast.sv
  rtl/query_engines.sv tb/unit/query/tb_query.sv"
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(random expiry layer_wait busy_order order_full lane_mask clip cut_edge
                                 slot_rule no_open latency random@5 slot_rule@1
                                 window_widen window_edge window_cap window_random)

passed=0
failed=0
declare -A built
for entry in "${tests[@]}"; do
  name=${entry%@*}
  latency=3
  [[ "$entry" == *@* ]] && latency=${entry#*@}

  # BUILD, once per read latency, and the window generator alone once
  if [[ "$name" == window_* ]]; then
    latency=window
    model=$out/window
    if [ -z "${built[$latency]:-}" ]; then
      if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
          --top-module tb_window_gen --Mdir "$model" -o tb_window_gen \
          rtl/jroi_pkg.sv rtl/window_gen.sv tb/unit/query/tb_window_gen.sv \
          > "$out/build_window.log" 2>&1; then
        built[$latency]=ok
      else
        built[$latency]=failed
        tail -n 20 "$out/build_window.log"
      fi
    fi
    bench=tb_window_gen
  else
    model=$out/latency$latency
    if [ -z "${built[$latency]:-}" ]; then
      if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
          --top-module tb_query -GREAD_LATENCY="$latency" --Mdir "$model" -o tb_query \
          $sources > "$out/build$latency.log" 2>&1; then
        built[$latency]=ok
      else
        built[$latency]=failed
        tail -n 20 "$out/build$latency.log"
      fi
    fi
    bench=tb_query
  fi

  # RUN
  log=$out/$name-latency$latency.log
  if [ "${built[$latency]}" = ok ]; then
    timeout 600 "$model/$bench" +test="$name" > "$log" 2>&1
  else
    echo "FAIL $name: build failed" > "$log"
  fi
  if grep -q "^PASS $name\$" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "PASS  $entry"
    passed=$((passed + 1))
  else
    echo "FAIL  $entry"
    grep -E "^(ERROR|FAIL|NOTE)" "$log" | head -n 12 | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
