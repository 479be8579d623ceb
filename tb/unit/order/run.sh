#!/usr/bin/env bash
# usage: tb/unit/order/run.sh [CASE ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ORDER_OUT:-build/order}
least=${ORDER_LEAST:-7}
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(own_slot_47 smoke)

source tools/known_misses.sh

# DESIGN COPY
# The monitor binds into the layer store, so it joins a copy of the RTL that the top-level
# testbench takes through --design.
rm -rf "$out"
mkdir -p "$out/design"
cp -r rtl sim "$out/design/"
sed "s/parameter int LEAST = 7 /parameter int LEAST = $least /" tb/unit/order/tb_filed_read.sv \
  > "$out/design/rtl/zz_tb_filed_read.sv"

# RUN
python3 tools/run_tb.py --design "$out/design" --build "$out/tb" "${cases[@]}" > "$out/run_tb.log" 2>&1
tb_status=$?

passed=0
failed=0
for case in "${cases[@]}"; do
  log="$out/tb/$case/sim.log"
  summary=$(grep -h "^FILED_READ .*first reads" "$log" 2>/dev/null)
  if [ -z "$summary" ]; then
    echo "FAIL filed_read $case: no monitor summary in $log"
    failed=$((failed + 1))
  elif grep -q "^FILED_READ ERROR" "$log"; then
    least_seen=$(sed -n 's/.*least \([0-9-]*\) cycles.*/\1/p' <<< "$summary" | sort -n | head -1)
    echo "FAIL filed_read $case: least $least_seen cycles from filed to the first port B read, rule $least"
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

# A listed miss still runs, and passes the step only while every error line matches its reason.
reason=$(known_miss_reason unit_order filed_read)
if [ $failed -ne 0 ] && [ -n "$reason" ] && [ $tb_status -eq 0 ]; then
  cat "$out"/tb/*/sim.log > "$out/sim_all.log"
  if known_miss_explained "$out/sim_all.log" "$reason" "^FILED_READ ERROR"; then
    echo "KNOWN MISS unit_order/filed_read: $reason"
    echo "$passed passed, $failed failed, listed as a known miss"
    exit 0
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
