#!/usr/bin/env bash
# usage: tb/unit/fifo/run.sh [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
rtl=${FIFO_RTL:-rtl}
tb=${FIFO_TB:-tb/unit/fifo}
out=${FIFO_OUT:-build/fifo/unit}
seed=${FIFO_SEED:-3}
mkdir -p "$out"
source tools/known_misses.sh
source tools/unit_bench.sh

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(store_ft1_bram store_ft0_bram store_ft0_lut link_slow_core link_fast_core link_near)

# BUILD
build() {
  local name=$1 top=$2 params=$3
  shift 3
  rm -rf "$out/$name"
  bench_build "$out/$name.build.log" --binary --timing --timescale 1ns/1ps -j "${FIFO_JOBS:-2}" \
    -Wno-fatal -Wno-lint -Wno-style -Itb/unit --top-module "$top" $params -Mdir "$out/$name" \
    -o "$top" "$@" > /dev/null
}

# KNOWN MISSES
# tb/unit/fifo/known_misses.txt lists TEST and reason, as tests/known_misses.txt does.
list=tb/unit/fifo/known_misses.txt

reason_of() {
  [ -f "$list" ] || return 0
  awk -v name="$1" '$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; exit }' "$list"
}

# RUN
link_built=unknown
for name in "${tests[@]}"; do
  log=$out/$name.log
  case $name in
    store_ft*)
      config=${name#store_}
      ft=${config:2:1}
      distributed=0
      [ "${config#*_}" = lut ] && distributed=1
      if build "$name" tb_store_fifo "-GFALL_THROUGH=$ft -GDISTRIBUTED=$distributed" \
          "$rtl/store_fifo.sv" "$tb/tb_store_fifo.sv"; then
        timeout 300 "$out/$name/tb_store_fifo" +verilator+seed+"$seed" > "$log" 2>&1
      else
        { echo "FAIL $name: build failed"; tail -n 20 "$out/$name.build.log"; } > "$log"
      fi
      ;;
    link_*)
      case $name in
        link_slow_core) clocks="+wr_period=10.0 +rd_period=12.5" ;;
        link_fast_core) clocks="+wr_period=12.5 +rd_period=10.0" ;;
        *)              clocks="+wr_period=10.0 +rd_period=10.004" ;;
      esac
      # one build serves the three clock pairs
      if [ "$link_built" = unknown ]; then
        link_built=no
        build link tb_link_fifo "" "$rtl/cdc_sync.sv" "$rtl/cdc_fifo.sv" "$rtl/store_fifo.sv" \
          "$rtl/link_fifo.sv" "$tb/tb_link_fifo.sv" && link_built=yes
      fi
      if [ "$link_built" = yes ]; then
        timeout 300 "$out/link/tb_link_fifo" $clocks +name=$name +verilator+seed+"$seed" > "$log" 2>&1
      else
        { echo "FAIL $name: build failed"; tail -n 20 "$out/link.build.log"; } > "$log"
      fi
      ;;
    *)
      echo "FAIL $name: no such test" > "$log"
      ;;
  esac

  # Every sub-test prints PASS or FAIL, and the summary line must come last.
  reason=$(reason_of "$name")
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ "$summary" != "" ] && [ "${summary#* passed, }" = "0 failed" ] && ! grep -q "^FAIL" "$log"; then
    echo "PASS  $name ($summary)${reason:+, listed as a known miss}"
    grep "^  " "$log" | grep -v "error at" | sed 's/^  /      /'
    passed=$((passed + 1))
  elif [ -n "$reason" ] && [ -n "$summary" ] && known_miss_explained "$log" "$reason" '^  error at'; then
    echo "MISS  $name ($(grep -c "^FAIL" "$log") failing, known: $reason)"
    missed=$((missed + 1))
  else
    echo "FAIL  $name${reason:+, and not only the known miss}"
    grep -E "^FAIL|error at|time-out|Error" "$log" | head -n 12 | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
done

bench_summary
