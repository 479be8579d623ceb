#!/bin/sh
# usage: tb/unit/counters/mutants.sh [NAME ...]
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
. "$ROOT/tools/unit_bench.sh"
OUT=$ROOT/build/counters/mutants
only="$*"
caught=0
missed=0

# The RTL's own port collision assertion is compiled out (SYNTHESIS), so every fault
# must be found by the testbench's checks alone.
plant() {
  name=$1 old=$2 new=$3
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    return
  fi
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$ROOT/rtl/bin_counters.sv" "$dir/rtl/"
  bench_plant "$dir/rtl/bin_counters.sv" "$old" "$new" || { echo "MISSED $name (pattern not found)"; missed=$((missed + 1)); return; }
  if COUNTERS_RTL=$dir/rtl COUNTERS_OUT=$dir/tb COUNTERS_DEFINES=-DSYNTHESIS \
     COUNTERS_CONFIGS="19:0 4:1" "$ROOT/tb/unit/counters/run.sh" > "$dir/result.txt" 2>&1; then
    echo "MISSED $name"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -c '^FAIL' "$dir/result.txt") failing, $(grep '^FAIL' "$dir/result.txt" | head -4 | sed 's/ (.*//' | tr '\n' ' ')"
    caught=$((caught + 1))
  fi
}

plant no_forward3 's2_match3 <= s2_valid && s2_kind != OP_READ && s2_bin == s1_bin;' 's2_match3 <= 1'"'"'b0;'
plant no_forward4 's2_match4 <= s3_write && s3_bin == s1_bin;' 's2_match4 <= 1'"'"'b0;'
plant no_forward5 's2_match5 <= s4_write && s4_bin == s1_bin;' 's2_match5 <= 1'"'"'b0;'
plant zero_not_forwarded 's2_match3 <= s2_valid && s2_kind != OP_READ && s2_bin == s1_bin;' 's2_match3 <= s2_valid && s2_kind == OP_COUNT && s2_bin == s1_bin;'
plant hits_wrap 'if (!hits_next[HIT_BITS])' 'if (1'"'"'b1)'
plant overflows_wrap 'if (s2_overflow && !overflows_next[OVERFLOW_BITS])' 'if (s2_overflow)'
plant hits_one_short 'if (!hits_next[HIT_BITS])' 'if (!hits_next[HIT_BITS] && ~current.hits != HIT_BITS'"'"'(1))'
plant overflow_flag_ignored 'if (s2_overflow && !overflows_next' 'if (!overflows_next'
plant word1_torn 'if (s2_valid && s2_kind == OP_READ)
        latched_overflows' 'if (s2_valid)
        latched_overflows'
plant read_with_count 'assign issue_read = read_pending && !in_count_valid;' 'assign issue_read = read_pending;'
plant sweep_over_read 'assign issue_zero = sweep_active && !in_count_valid && !read_pending;' 'assign issue_zero = sweep_active && !in_count_valid;'
plant no_restart 'if (in_clear) begin' 'if (in_clear && !sweep_active) begin'
plant sweep_short 'if (sweep_bin == 9'"'"'(BINS - 1))' 'if (sweep_bin == 9'"'"'(BINS - 2))'
plant no_reset_sweep 'sweep_active <= 1'"'"'b1;
      sweep_bin <= '"'"'0;
    end else begin' 'sweep_active <= 1'"'"'b0;
      sweep_bin <= '"'"'0;
    end else begin'
plant read_early 'answer_valid <= (s2_valid && s2_kind == OP_READ) || word1_answer;' 'answer_valid <= (s1_valid && s1_kind == OP_READ) || (s2_valid && s2_kind == OP_READ) || word1_answer;'
plant sweeping_late 'assign sweeping = sweep_active;' 'assign sweeping = sweep_active || (s0_valid && s0_kind == OP_ZERO);'
plant answer_in_reset 'answer_valid <= 1'"'"'b0;' 'answer_valid <= 1'"'"'b1;'
plant far_answer_late 'if (FAR) begin : g_far_out
    always_ff @(posedge clk) begin
      host_valid <= !rst && answer_valid;
      host_data <= answer_data;' 'if (FAR) begin : g_far_out
    logic late_valid;
    logic [31:0] late_data;
    always_ff @(posedge clk) begin
      late_valid <= !rst && answer_valid;
      late_data <= answer_data;
      host_valid <= late_valid;
      host_data <= late_data;'

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
