#!/bin/sh
# usage: tb/unit/fifo/mutants.sh [NAME ...]
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
. "$ROOT/tools/unit_bench.sh"
OUT=$ROOT/build/fifo/mutants
only="$*"
caught=0
missed=0

# Each fault is planted in a copy of the FIFO sources, or of the testbenches for the checks
# of the tests' own reach (tb_*.sv), and must fail the named tests. Two faults run at a
# time. The distinct error lines are listed with their numbers masked, to show which checks
# saw the fault. A copy that does not build counts as missed, not as caught.
try_fault() {
  name=$1 dir=$2 tests=$3
  if FIFO_JOBS=1 FIFO_RTL=$dir/rtl FIFO_TB=$dir/bench FIFO_OUT=$dir/tb "$ROOT/tb/unit/fifo/run.sh" $tests > "$dir/result.txt" 2>&1; then
    echo "MISSED $name" > "$dir/verdict"
  elif grep -qs "build failed" "$dir"/tb/*.log; then
    echo "MISSED $name (build failed)" > "$dir/verdict"
  else
    echo "caught $name: $(cat "$dir"/tb/*.log | grep -E '^FAIL |^time-out' | sed 's/^FAIL //; s/ (.*//' | tr '\n' ' ')" > "$dir/verdict"
    grep -h 'error at' "$dir"/tb/*.log | sed 's/^ *error at [^:]*: //; s/[0-9a-f]*[0-9][0-9a-f]*/N/g' \
      | sort | uniq -c | sort -rn | head -4 | sed 's/^ */    /' >> "$dir/verdict"
  fi
}

names=""
running=0
plant() {
  name=$1 file=$2 tests=$3 old=$4 new=$5
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    return
  fi
  names="$names $name"
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl" "$dir/bench"
  cp "$ROOT"/rtl/cdc_sync.sv "$ROOT"/rtl/cdc_fifo.sv "$ROOT"/rtl/store_fifo.sv "$ROOT"/rtl/link_fifo.sv "$dir/rtl/"
  cp "$ROOT"/tb/unit/fifo/tb_*.sv "$dir/bench/"
  case $file in
    tb_*) target=$dir/bench/$file ;;
    *)    target=$dir/rtl/$file ;;
  esac
  if ! bench_plant "$target" "$old" "$new"; then
    echo "MISSED $name (pattern not found)" > "$dir/verdict"
    return
  fi
  try_fault "$name" "$dir" "$tests" &
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then
    wait
    running=0
  fi
}

# STORE FIFO
plant ft_with_ram_word store_fifo.sv store_ft1_bram \
  'assign fall = push && count == 0 && !ram_q_valid && (!head_valid || pop);' \
  'assign fall = push && !ram_q_valid && (!head_valid || pop);'
plant ft_with_output_register store_fifo.sv store_ft1_bram \
  'assign fall = push && count == 0 && !ram_q_valid && (!head_valid || pop);' \
  'assign fall = push && count == 0 && (!head_valid || pop);'
plant ft_over_held_head store_fifo.sv store_ft1_bram \
  'assign fall = push && count == 0 && !ram_q_valid && (!head_valid || pop);' \
  'assign fall = push && count == 0 && !ram_q_valid;'
plant ft_new_against_head store_fifo.sv store_ft1_bram \
  'assign push_new = push_data[KEY_LSB +: KEY_WIDTH] != last_key;' \
  'assign push_new = push_data[KEY_LSB +: KEY_WIDTH] != head[KEY_LSB +: KEY_WIDTH];'
plant ft_last_key_ram_only store_fifo.sv store_ft1_bram \
  'if (push)
        last_key <=' \
  'if (ram_push)
        last_key <='
plant ram_new_against_input store_fifo.sv "store_ft0_bram store_ft0_lut" \
  'head_new <= ram_q[KEY_LSB +: KEY_WIDTH] != head[KEY_LSB +: KEY_WIDTH];' \
  'head_new <= ram_q[KEY_LSB +: KEY_WIDTH] != ram_data[KEY_LSB +: KEY_WIDTH];'
plant fresh_without_fall store_fifo.sv store_ft1_bram \
  'head_fresh <= load_head || fall;' \
  'head_fresh <= load_head;'
plant ready_past_depth store_fifo.sv store_ft0_bram \
  'ready <= count < (ADDR_BITS+1)'"'"'(DEPTH - 2);' \
  'ready <= count < (ADDR_BITS+1)'"'"'(DEPTH + 1);'
plant ready_short store_fifo.sv store_ft1_bram \
  'ready <= count < (ADDR_BITS+1)'"'"'(DEPTH - 2);' \
  'ready <= count < (ADDR_BITS+1)'"'"'(DEPTH - 8);'
plant level_without_head store_fifo.sv store_ft0_bram \
  'assign level = count + (ADDR_BITS+1)'"'"'(ram_q_valid) + (ADDR_BITS+1)'"'"'(head_valid);' \
  'assign level = count + (ADDR_BITS+1)'"'"'(ram_q_valid);'
plant level_one_high store_fifo.sv store_ft0_bram \
  'assign level = count + (ADDR_BITS+1)'"'"'(ram_q_valid) + (ADDR_BITS+1)'"'"'(head_valid);' \
  'assign level = count + (ADDR_BITS+1)'"'"'(ram_q_valid) + (ADDR_BITS+1)'"'"'(head_valid) + 1'"'"'b1;'
plant output_register_kept store_fifo.sv store_ft0_bram \
  'ram_q_valid <= 1'"'"'b0;
      head_valid <= 1'"'"'b0;' \
  'head_valid <= 1'"'"'b0;'

plant ft_lost store_fifo.sv store_ft1_bram \
  'assign fall = push && count == 0 && !ram_q_valid && (!head_valid || pop);' \
  'assign fall = 1'"'"'b0;'
plant read_after_load store_fifo.sv store_ft0_bram \
  'assign read = count != 0 && (!ram_q_valid || load_head);' \
  'assign read = count != 0 && !ram_q_valid;'
plant ready_in_reset store_fifo.sv store_ft1_bram \
  'ready <= 1'"'"'b0;' \
  'ready <= 1'"'"'b1;'
plant head_kept_in_reset store_fifo.sv store_ft0_bram \
  'head_valid <= 1'"'"'b0;
      head_fresh <= 1'"'"'b0;' \
  'head_fresh <= 1'"'"'b0;'

# LINK FIFO
plant gray_empty_unsynchronized cdc_fifo.sv link_slow_core \
  'assign more_words = fetch_gray != wr_ptr_gray_sync;' \
  'assign more_words = fetch_gray != wr_ptr_gray;'
plant gray_empty_one_stage cdc_fifo.sv link_slow_core \
  'assign more_words = fetch_gray != wr_ptr_gray_sync;' \
  'assign more_words = fetch_gray != wr_ptr_gray_meta;'
plant binary_empty link_fifo.sv link_slow_core \
  '.GRAY_EMPTY(1)' \
  '.GRAY_EMPTY(0)'
plant store_empty_early link_fifo.sv link_slow_core \
  'held == (DEPTH_LOG2+1)'"'"'(1) && store_pop' \
  'held <= (DEPTH_LOG2+1)'"'"'(2) && store_pop'
plant store_empty_at_push link_fifo.sv link_slow_core \
  'else             store_empty <= !store_push && (' \
  'else             store_empty <= ('
plant port_ignores_ready link_fifo.sv link_slow_core \
  'assign take_cross  = store_empty && rd_ready;' \
  'assign take_cross  = store_empty;'
plant store_kept_on_write_reset link_fifo.sv link_fast_core \
  '.clk(rd_clk), .rst(rd_in_reset),' \
  '.clk(rd_clk), .rst(rd_rst),'

plant port_valid_in_reset link_fifo.sv link_slow_core \
  'assign rd_valid = !rd_in_reset && (store_empty ? cross_valid : store_valid);' \
  'assign rd_valid = store_empty ? cross_valid : store_valid;'
plant write_reset_stays_local cdc_fifo.sv link_slow_core \
  'assign rd_clear    = rd_ack | wr_ack_at_rd;' \
  'assign rd_clear    = wr_ack_at_rd;'
plant read_reset_stays_local cdc_fifo.sv link_slow_core \
  'assign wr_clear    = wr_ack | rd_ack_at_wr;' \
  'assign wr_clear    = rd_ack_at_wr;'
plant level_wraps link_fifo.sv link_slow_core \
  'assign wr_level = held_at_wr + (DEPTH_LOG2+1)'"'"'(cross_level);' \
  'assign wr_level = held_at_wr - (DEPTH_LOG2+1)'"'"'(cross_level);'
plant level_high link_fifo.sv link_slow_core \
  'assign wr_level = held_at_wr + (DEPTH_LOG2+1)'"'"'(cross_level);' \
  'assign wr_level = held_at_wr + (DEPTH_LOG2+1)'"'"'(cross_level) + 10'"'"'d64;'
plant level_lags link_fifo.sv link_slow_core \
  'assign wr_level = held_at_wr + (DEPTH_LOG2+1)'"'"'(cross_level);' \
  'assign wr_level = (held_at_wr >> 1) + (DEPTH_LOG2+1)'"'"'(cross_level);'

# TESTBENCH REACH
plant bench_pop_without_head tb_store_fifo.sv store_ft1_bram \
  'pop <= do_pop && head_valid;' \
  'pop <= do_pop;'
plant bench_no_resets tb_store_fifo.sv store_ft1_bram \
  '    test_resets();
    test_coverage();' \
  '    test_coverage();'
plant bench_push_uncounted tb_store_fifo.sv store_ft1_bram \
  '[{pop && head_valid, push && ready}]++;' \
  '[{pop && head_valid, 1'"'"'b0}]++;'
plant bench_no_write_in_reset tb_link_fifo.sv link_slow_core \
  'wr_valid <= write_single || (!write_hold' \
  'wr_valid <= write_single || (!wr_in_reset && !write_hold'
plant bench_no_read_in_reset tb_link_fifo.sv link_slow_core \
  'rd_ready <= rd_in_reset ||' \
  'rd_ready <= !rd_in_reset &&'
plant bench_ram_empty_at_reset tb_link_fifo.sv link_slow_core \
  'read_percent = (round % 3 == 0) ? 0 :' \
  'read_percent = (round % 3 == 0) ? 100 :'
plant bench_port_always_ready tb_link_fifo.sv link_slow_core \
  'refused_q <= rd_valid && !rd_ready;' \
  'refused_q <= 1'"'"'b0;'
plant bench_latency_unsampled tb_link_fifo.sv link_slow_core \
  'probe_ambiguous = $realtime - last_rd_edge_time < 0.010;' \
  'probe_ambiguous = $realtime - last_rd_edge_time < 20.0;'

wait
for name in $names; do
  cat "$OUT/$name/verdict"
  case $(head -n 1 "$OUT/$name/verdict") in
    caught*) caught=$((caught + 1)) ;;
    *)       missed=$((missed + 1)) ;;
  esac
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
