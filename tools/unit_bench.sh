# Keep this file to POSIX sh, because the counters run script and the store, counters and
# FIFO fault runs source it under dash.

# COUNTS
passed=0
failed=0
missed=0
bench_status=0

# BUILD
# usage: bench_build LOG VERILATOR_ARGUMENT ...
# Leaves the tool's output in LOG and echoes its last 20 lines when the build fails. A
# build is stopped after 900 s.
bench_build() {
  local log=$1
  shift
  if ! command -v verilator > /dev/null; then
    echo "verilator not found" > "$log"
    return 1
  fi
  timeout 900 verilator "$@" > "$log" 2>&1 && return 0
  tail -n 20 "$log"
  return 1
}

# BENCHES WITH A SUMMARY LINE
# usage: bench_tally LOG
# Adds the last "N passed, M failed" line of LOG to the counts.
bench_tally() {
  local last rest
  last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$1" | tail -n 1)
  [ -n "$last" ] || return 1
  passed=$((passed + ${last%% passed*}))
  rest=${last#* passed, }
  failed=$((failed + ${rest%% failed}))
}

# usage: bench_simulate LOG COMMAND ...
# Runs COMMAND for at most 1,200 s, echoes its PASS, FAIL and note lines and tallies it. A
# nonzero exit or a missing summary line leaves the exit status in bench_status, echoes the
# last lines of LOG and returns 1 without counting anything.
bench_simulate() {
  local log=$1
  shift
  timeout 1200 "$@" > "$log" 2>&1
  bench_status=$?
  grep -E "^(PASS|FAIL)|^  " "$log"
  if [ "$bench_status" -ne 0 ] || ! grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log"; then
    tail -n 5 "$log"
    return 1
  fi
  bench_tally "$log"
}

# ONE CASE A RUN
# A case passes on its own "PASS NAME" line when no line matches bench_errors (grep -E).
# bench_notes (grep) picks the lines echoed after a pass, bench_shown (grep -E) and
# bench_shown_lines those echoed after a failure.
bench_errors='(^| )ERROR '
bench_notes='^  '
bench_shown='(^| )ERROR |^FAIL'
bench_shown_lines=12

# A listed miss counts as a miss when every error line holds each fragment of its reason.
# A script may define its own bench_explained before its first case.
bench_explained() {
  known_miss_explained "$1" "$2" "$bench_errors"
}

# usage: bench_verdict NAME LOG REASON BUILT [PASS_NAME]
# REASON is the listed miss of the case or empty, BUILT is 1 when the binary was built, and
# PASS_NAME the name on the pass line when it is not NAME.
bench_verdict() {
  local name=$1 log=$2 reason=$3 built=$4 pass_name=${5:-$1}
  if grep -q "^PASS $pass_name\$" "$log" && ! grep -qE "$bench_errors" "$log"; then
    echo "PASS  $name${reason:+, listed as a known miss}"
    [ -z "$bench_notes" ] || grep "$bench_notes" "$log"
    passed=$((passed + 1))
  elif [ -n "$reason" ] && [ "$built" -eq 1 ] && bench_explained "$log" "$reason"; then
    echo "MISS  $name ($(grep -cE "$bench_errors" "$log") errors, known: $reason)"
    missed=$((missed + 1))
  else
    echo "FAIL  $name${reason:+, and not only the known miss}"
    grep -E "$bench_shown" "$log" | head -n "$bench_shown_lines" | sed 's/^/      /'
    [ -s "$log" ] || echo "      no output"
    failed=$((failed + 1))
  fi
}

# SUMMARY
bench_summary() {
  [ "$missed" -eq 0 ] || echo "known misses: $missed"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# PLANTED FAULTS
# usage: bench_plant FILE TEXT REPLACEMENT
# TEXT must occur exactly once in FILE. A \n in TEXT or REPLACEMENT stands for a line break.
bench_plant() {
  python3 - "$1" "$2" "$3" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
text = text.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
source = open(path).read()
if source.count(text) != 1:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
PY
}
