#!/usr/bin/env bash
# usage: tools/run_checks.sh [STEP ...]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/checks

declare -A command=(
  [lint]="tools/lint.sh"
  [cmodel]="make -C model test"
  [cases]="tools/gen_cases.sh --check"
  [pins]="tools/test_pinplan.sh"
  [budgets]="python3 doc/budgets.py"
  [io_budget]="python3 tools/io_budget.py"
  [unit_store]="bash tb/unit/store/run.sh"
  [unit_counters]="bash tb/unit/counters/run.sh"
  [unit_front]="bash tb/unit/front/run.sh"
  [unit_query]="bash tb/unit/query/run.sh"
  [unit_io]="bash tb/unit/io/run.sh"
  [unit_eth]="bash tb/unit/eth/run.sh"
  [unit_spy]="bash tb/unit/spy/run.sh"
  [unit_bridge]="bash tb/unit/bridge/run.sh"
  [unit_fifo]="bash tb/unit/fifo/run.sh"
  [mutants_fifo]="sh tb/unit/fifo/mutants.sh"
  [unit_order]="bash tb/unit/order/run.sh"
  [tb]="python3 tools/run_tb.py --coverage --jobs 3"
  [icarus]="python3 tools/run_tb.py --icarus"
  [pack]="tools/flow.sh pack"
  [gate]="python3 tools/run_tb.py --gate --elaborate --build build/gate"
  [mutants]="python3 tools/mutants.py run"
)

# Steps in one group run in turn and the groups run side by side. The model build is
# shared by cmodel and cases, so they stay in one group. The four-state run with traffic
# takes several minutes, so it runs in the short first group and not after the top-level runs.
# The gate step reuses the synthesis of pack, so it follows it.
groups=(
  "lint cmodel cases pins budgets io_budget icarus unit_order"
  "unit_store unit_counters unit_front unit_query"
  "unit_io unit_eth unit_spy unit_bridge unit_fifo"
  "tb"
  "pack gate"
  "mutants mutants_fifo"
)
order="lint cmodel cases pins budgets io_budget unit_store unit_counters unit_front unit_query unit_io unit_eth unit_spy unit_bridge unit_fifo unit_order tb icarus pack gate mutants mutants_fifo"
[ $# -gt 0 ] && groups=("$*") && order="$*"

run_step() {
  local step=$1
  local start
  start=$(date +%s)
  if [ -z "${command[$step]:-}" ]; then
    echo "unknown step" > "build/checks/$step.log"
    echo 99 > "build/checks/$step.status"
  else
    bash -c "${command[$step]}" > "build/checks/$step.log" 2>&1
    echo $? > "build/checks/$step.status"
  fi
  echo $(( $(date +%s) - start )) > "build/checks/$step.seconds"
}

for step in $order; do rm -f "build/checks/$step.status"; done
for group in "${groups[@]}"; do
  ( for step in $group; do run_step "$step"; done ) &
done
wait

# Known misses are listed with their reason in tests/known_misses.txt. They still run
# and are reported, but do not fail the run.
declare -A known
if [ -f tests/known_misses.txt ]; then
  while read -r name reason; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    known[$name]=$reason
  done < tests/known_misses.txt
fi

passed=0; failed=0; missed=0
for step in $order; do
  log=build/checks/$step.log
  status=$(cat "build/checks/$step.status" 2>/dev/null || echo 98)
  seconds=$(cat "build/checks/$step.seconds" 2>/dev/null || echo "?")
  if [ "$status" -eq 0 ]; then
    echo "PASS  $step (${seconds}s)"
    grep -E "^coverage rtl/: |^known misses: |^MISS " "$log" | cut -c1-160 | sed 's/^/      /'
    passed=$((passed + 1))
  elif [ -n "${known[$step]:-}" ]; then
    echo "MISS  $step (${seconds}s, known: ${known[$step]})"
    tail -n 5 "$log" | sed 's/^/      /'
    missed=$((missed + 1))
  else
    echo "FAIL  $step (${seconds}s, exit $status)"
    tail -n 25 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "known misses: $missed"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
