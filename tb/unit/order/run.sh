#!/usr/bin/env bash
# usage: tb/unit/order/run.sh [CASE ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
source tools/known_misses.sh
source tools/unit_bench.sh
out=${ORDER_OUT:-build/order}
least=${ORDER_LEAST:-7}
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(own_slot_47 smoke)

# RUN
# tb/tb_read_order.sv is bound to every layer store of the top-level testbench. It fails the
# run below 7 cycles from a filed pulse to the first port B read of its column, and reports
# the least delay of each store, which is held here against ORDER_LEAST.
rm -rf "$out"
mkdir -p "$out"
python3 tools/run_tb.py --build "$out/tb" "${cases[@]}" > "$out/run_tb.log" 2>&1
tb_status=$?

unreported=0
for case in "${cases[@]}"; do
  log="$out/tb/$case/sim.log"
  delays=$(sed -n 's/^REPORT read order .* and \([0-9-]*\) from its filed pulse to its next read$/\1/p' \
           "$log" 2>/dev/null | sort -n)
  if [ -z "$delays" ]; then
    echo "FAIL filed_read $case: no read order report in $log"
    failed=$((failed + 1))
    unreported=$((unreported + 1))
  elif [ "$(head -n 1 <<< "$delays")" -lt "$least" ]; then
    echo "FAIL filed_read $case: least $(head -n 1 <<< "$delays") cycles from filed to the first port B read, rule $least"
    failed=$((failed + 1))
  else
    echo "PASS filed_read $case"
    passed=$((passed + 1))
  fi
done
if [ $tb_status -ne 0 ]; then
  echo "FAIL top-level runs: exit $tb_status (see $out/run_tb.log)"
  failed=$((failed + 1))
fi

# A listed miss still runs, and passes the step only while every case ran to its report and
# every error line of the runs holds its reason.
reason=$(known_miss_reason unit_order filed_read)
if [ $failed -ne 0 ] && [ -n "$reason" ] && [ $unreported -eq 0 ]; then
  cat "$out"/tb/*/sim.log > "$out/sim_all.log"
  if known_miss_explained "$out/sim_all.log" "$reason" "^ERROR "; then
    echo "KNOWN MISS unit_order/filed_read: $reason"
    echo "$passed passed, $failed failed, listed as a known miss"
    exit 0
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
