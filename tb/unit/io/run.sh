#!/bin/bash
set -u
repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repo/build/io/unit}
mkdir -p "$build"
passed=0
failed=0
missed=0

cd "$repo"
source tools/known_misses.sh
source tools/unit_bench.sh

common=(sim/ecp5_io_models.sv rtl/jroi_pkg.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/store_fifo.sv rtl/link_fifo.sv rtl/clock_monitor.sv rtl/link_align.sv)
lane_tx_files=(rtl/jroi_clocks.sv rtl/stream_slice.sv rtl/lane_tx.sv tb/unit/io/tb_lane_tx.sv)
lanes_files=(rtl/jroi_clocks.sv rtl/stream_slice.sv rtl/lane_tx.sv tb/unit/io/tb_lane_tx_lanes.sv)

# Build and run one testbench from the sources under $1. A missing TEST line, a build
# error or a time-out counts as a failure.
run_tb() {
  local source=$1 name=$2 top=$3 params=$4
  shift 4
  local files=()
  for f in "${common[@]}" "$@"; do files+=("$source/$f"); done
  local dir="$build/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $params \
       --top-module "$top" -Mdir "$dir/obj" "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "BUILD FAILED $name (see $dir/build.log)"
    return 1
  fi
  timeout 600 "$dir/obj/V$top" > "$dir/run.log" 2>&1
  if grep -q "^TEST $top PASS" "$dir/run.log"; then
    grep -E "^tb_" "$dir/run.log"
    return 0
  fi
  grep -E "ERROR|TEST|Error" "$dir/run.log" | head -5
  return 1
}

all_tests() {
  local source=$1 prefix=$2
  run_tb "$source" "${prefix}cdc_fifo_16"  tb_cdc_fifo "-GDEPTH_LOG2=4" tb/unit/io/tb_cdc_fifo.sv; report $? "${prefix}cdc_fifo_16"
  run_tb "$source" "${prefix}cdc_fifo_512" tb_cdc_fifo "-GDEPTH_LOG2=9" tb/unit/io/tb_cdc_fifo.sv; report $? "${prefix}cdc_fifo_512"
  run_tb "$source" "${prefix}cdc_fifo_16_direct" tb_cdc_fifo "-GDEPTH_LOG2=4 -GREGISTERED_READ=0" tb/unit/io/tb_cdc_fifo.sv; report $? "${prefix}cdc_fifo_16_direct"
  run_icarus_fifo "$source" "${prefix}cdc_fifo_icarus"; report $? "${prefix}cdc_fifo_icarus"
  for link in 0 1 3; do
    run_tb "$source" "${prefix}hit_link_$link" tb_hit_link "-GLINK=$link -GECLK_INDEX=$((link % 2))" \
      rtl/hit_link_rx.sv tb/unit/io/tb_hit_link.sv; report $? "${prefix}hit_link_$link"
  done
  run_tb "$source" "${prefix}seed_rx" tb_seed_rx "" rtl/seed_rx.sv tb/unit/io/tb_seed_rx.sv; report $? "${prefix}seed_rx"
  # The bench drives the source reset of the count where the module has one.
  local count_define=""
  sed -n '/^module cdc_event_count/,/^endmodule/p' "$source/rtl/cdc_sync.sv" | grep -q src_rst &&
    count_define="-DEVENT_COUNT_SOURCE_RESET"
  run_tb "$source" "${prefix}event_count" tb_event_count "$count_define" tb/unit/io/tb_event_count.sv; report $? "${prefix}event_count"
  for split in 75 92 110; do
    run_tb "$source" "${prefix}seed_rx_split_$split" tb_seed_rx "-GSPLIT_TAP=$split" rtl/seed_rx.sv tb/unit/io/tb_seed_rx.sv; report $? "${prefix}seed_rx_split_$split"
  done
  run_tb "$source" "${prefix}lane_tx" tb_lane_tx "" "${lane_tx_files[@]}"; report $? "${prefix}lane_tx"
  run_tb "$source" "${prefix}lane_tx_back_to_back" tb_lane_tx "-GBACK_TO_BACK=1" "${lane_tx_files[@]}"; report $? "${prefix}lane_tx_back_to_back"
  run_tb "$source" "${prefix}lane_tx_reset_counts" tb_lane_tx "-GRESET_COUNTS=1" "${lane_tx_files[@]}"; report $? "${prefix}lane_tx_reset_counts"
  run_tb "$source" "${prefix}lane_tx_lanes" tb_lane_tx_lanes "" "${lanes_files[@]}"; report $? "${prefix}lane_tx_lanes"
  for count_case in counts reset_count; do
    run_tb "$source" "${prefix}lane_tx_count_$count_case" tb_lane_tx_count "-GCASE=\"$count_case\"" \
      rtl/jroi_clocks.sv rtl/stream_slice.sv rtl/lane_tx.sv tb/unit/io/tb_lane_tx_count.sv; report $? "${prefix}lane_tx_count_$count_case"
  done
  for seed in 1 2; do
    run_tb "$source" "${prefix}lane_tx_credit_$seed" tb_lane_tx_credit "-GSEED=$seed" \
      rtl/jroi_clocks.sv rtl/stream_slice.sv rtl/lane_tx.sv tb/unit/io/tb_lane_tx_credit.sv; report $? "${prefix}lane_tx_credit_$seed"
  done
  run_tb "$source" "${prefix}lane_tx_lanes_short" tb_lane_tx_lanes "-GRESET_LENGTH=25.0" "${lanes_files[@]}"; report $? "${prefix}lane_tx_lanes_short"
  run_tb "$source" "${prefix}lane_tx_lanes_split" tb_lane_tx_lanes "-GSPLIT_HEADER=1" "${lanes_files[@]}"; report $? "${prefix}lane_tx_lanes_split"
  for corner in "fast 3.0" "slow 5.0"; do
    set -- $corner
    run_tb "$source" "${prefix}sram_turn_$1" tb_sram_turn "--timescale 1ns/1ps -GBOARD_DELAY=$2" \
      rtl/sram_ctrl.sv tb/tb_sram.sv tb/unit/io/tb_sram_turn.sv; report $? "${prefix}sram_turn_$1"
  done
}

# Four-state run in Icarus; only the FIFO testbench is written in the subset Icarus takes.
run_icarus_fifo() {
  local source=$1 name=$2
  local dir="$build/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/tb.vvp" "$source/rtl/cdc_sync.sv" "$source/rtl/cdc_fifo.sv" \
       "$source/tb/unit/io/tb_cdc_fifo.sv" > "$dir/build.log" 2>&1; then
    echo "BUILD FAILED $name (see $dir/build.log)"
    return 1
  fi
  timeout 600 vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
  grep -E "^tb_" "$dir/run.log"
  grep -q "^TEST tb_cdc_fifo PASS" "$dir/run.log"
}

# A run listed as unit_io/NAME in tests/known_misses.txt that fails only on its listed
# reason counts as a miss and not as a failure.
report() {
  local reason
  reason=$(known_miss_reason unit_io "$2")
  if [ "$1" -eq 0 ]; then
    echo "PASS $2${reason:+, listed as a known miss}"
    passed=$((passed + 1))
  elif [ -n "$reason" ] && [ -f "$build/$2/run.log" ] && known_miss_explained "$build/$2/run.log" "$reason" 'ERROR '; then
    echo "MISS $2 ($(grep -c 'ERROR ' "$build/$2/run.log") errors, known: $reason)"
    missed=$((missed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# PLANTED FAULTS
# file @ text in the clean file @ replacement @ testbench expected to catch it, and
# @equivalent on a fault that no legal entry order can show, which stays listed and is not run. Four
# rows change the stimulus of a testbench copy, so that a coverage count must fail.
mutants=(
  "rtl/cdc_fifo.sv@assign wr_clear    = wr_ack | rd_ack_at_wr;@assign wr_clear    = wr_rst;@cdc_fifo_16"
  "rtl/cdc_fifo.sv@room       <= !ram_valid_next || !(head_valid_next && spare_valid_next);@room       <= !ram_valid_next;@cdc_fifo_16"
  "rtl/hit_link_rx.sv@(!overflow && crc == word[11:0])@(!overflow && crc != word[11:0])@hit_link_0"
  "rtl/hit_link_rx.sv@.Q0(nibble[pair][3]), .Q1(nibble[pair][2]), .Q2(nibble[pair][1]), .Q3(nibble[pair][0])@.Q0(nibble[pair][0]), .Q1(nibble[pair][1]), .Q2(nibble[pair][2]), .Q3(nibble[pair][3])@hit_link_1"
  "rtl/seed_rx.sv@localparam int DEADLINE_MARGIN = 7;@localparam int DEADLINE_MARGIN = 0;@seed_rx"
  "rtl/lane_tx.sv@localparam int OUTPUT_LATENCY = 3;@localparam int OUTPUT_LATENCY = 2;@lane_tx"
  "rtl/lane_tx.sv@localparam int OUTPUT_LATENCY = 3;@localparam int OUTPUT_LATENCY = 4;@lane_tx"
  "rtl/jroi_clocks.sv@.CLKOS3_DIV(4), .CLKOS3_CPHASE(4)@.CLKOS3_DIV(4), .CLKOS3_CPHASE(3)@lane_tx"
  "rtl/jroi_clocks.sv@.CLKOS_DIV(8), .CLKOS_CPHASE(7)@.CLKOS_DIV(8), .CLKOS_CPHASE(8)@lane_tx"
  "rtl/seed_rx.sv@.CLKOS_DIV(8), .CLKOS_CPHASE(7)@.CLKOS_DIV(8), .CLKOS_CPHASE(8)@seed_rx"
  "rtl/lane_tx.sv@assign header_ready   = !entry_valid && out_free && !close_on_reset;@assign header_ready   = !entry_valid && out_empty && !close_on_reset;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@assign queue_ready  = head_low ||\n                        (head_high ? header_ready || !header_low_valid : !entry_valid || entry_take);@assign queue_ready  = (head_low || head_high) ?\n                        header_ready || !header_low_valid : !entry_valid || entry_take;@lane_tx_back_to_back@equivalent"
  "rtl/lane_tx.sv@if (queue_valid && head_low) header_low <= queue_entry.data;@if (queue_valid && head_low && header_ready) header_low <= queue_entry.data;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@          ev_truncated <= truncated || entry_cut;@          ev_truncated <= (truncated || entry_cut) && records_sent != 0;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@assign fits_short = \$signed(deadline - lane_time - TIME_BITS'(OUTPUT_LATENCY + 1 + 2)) >= 0;@assign fits_short = deadline >= lane_time + TIME_BITS'(OUTPUT_LATENCY + 1 + 2);@lane_tx_lanes"
  "rtl/lane_tx.sv@localparam int FIFO_DEPTH_LOG2 = 9;@localparam int FIFO_DEPTH_LOG2 = 8;@lane_tx_lanes@equivalent"
  "rtl/cdc_fifo.sv@room <= PW'(wr_ptr - rd_ptr_at_wr_next) < PW'(READY_LIMIT - 1);@room <= PW'(wr_ptr - rd_ptr_at_wr_next) < PW'(READY_LIMIT + 1);@lane_tx_lanes"
  "rtl/lane_tx.sv@      symbol <= LANE_IDLE_SYMBOL;@      symbol <= out_shift[79:64];@lane_tx_lanes"
  "rtl/lane_tx.sv@rst_queue_read <= rst_lane;@rst_queue_read <= 1'b0;@lane_tx_lanes"
  "rtl/lane_tx.sv@queue_was_reset <= queue_in_reset;@queue_was_reset <= 1'b0;@lane_tx_lanes"
  "rtl/cdc_fifo.sv@assign wr_in_reset = wr_rst | wr_req | wr_clear;@assign wr_in_reset = wr_rst | wr_req;@lane_tx_lanes"
  "rtl/lane_tx.sv@assign send_record    = entry_record && in_region && !truncated && entry_fits;@assign send_record    = entry_record && !truncated && entry_fits;@lane_tx_lanes"
  "rtl/lane_tx.sv@counters_clear <= rst_lane || rst_counters_core;@counters_clear <= rst_counters_core;@lane_tx_lanes"
  "tb/unit/io/tb_lane_tx.sv@write_planned(160 + k, lane_time + 16'd3000, 2'(\$urandom), 20);@write_planned(160 + k, lane_time + 16'd3000, 2'(\$urandom), 0);@lane_tx_back_to_back"
  "tb/unit/io/tb_lane_tx_lanes.sv@start + 16'(5 + plan_region(120, 0) / 2)@start + 16'(5 + plan_region(40, 0) / 2)@lane_tx_lanes"
  "tb/unit/io/tb_lane_tx_lanes.sv@write_planned(1000 + k, lane_time + 16'd4000, 2'(\$urandom), 0);@write_planned(1000 + k, lane_time + 16'd4000, 2'(\$urandom), 100);@lane_tx_lanes"
  "tb/unit/io/tb_lane_tx_lanes.sv@void'(plan_region(80, 2));@void'(plan_region(2, 2));@lane_tx_lanes"
  "rtl/lane_tx.sv@localparam int QUEUE_LIMIT = 12;@localparam int QUEUE_LIMIT = 13;@lane_tx_lanes"
  "rtl/lane_tx.sv@localparam int QUEUE_LIMIT = 12;@localparam int QUEUE_LIMIT = 11;@lane_tx_lanes"
  "rtl/lane_tx.sv@queue_entry.data[2] ? 8'd0 : queue_entry.data[15:8] - records_queued;@queue_entry.data[2] ? 8'd0 : queue_entry.data[15:8];@lane_tx_back_to_back"
  "rtl/lane_tx.sv@          ev_truncated <= truncated || entry_cut;@          ev_truncated <= truncated;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@assign start_header = queue_valid && head_high@assign start_header = queue_valid || head_high@lane_tx_back_to_back"
  "rtl/lane_tx.sv@assign close_on_reset = queue_was_reset && in_region@assign close_on_reset = queue_was_reset || in_region@lane_tx_lanes"
  "rtl/lane_tx.sv@ev_dropped <= entry_dropped - credit_used;@ev_dropped <= entry_dropped + credit_used;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@credit <= credit - 10'(credit_used);@credit <= credit + 10'(credit_used);@lane_tx_back_to_back"
  "rtl/lane_tx.sv@if (entry_closed && credit < 10'h3FF - 10'(records_queued))@if (entry_closed || credit < 10'h3FF - 10'(records_queued))@lane_tx_back_to_back"
  "rtl/lane_tx.sv@entry_cut    <= queue_entry.data[2] || queue_entry.data[15:8] != records_queued;@entry_cut    <= queue_entry.data[2] && queue_entry.data[15:8] != records_queued;@lane_tx_back_to_back"
  "rtl/lane_tx.sv@entry_dropped <= queue_entry.kind == LQ_COUNT ?@entry_dropped <= queue_entry.kind != LQ_COUNT ?@lane_tx_back_to_back"
  "rtl/lane_tx.sv@else if (start_header) out_shift <= {3'b110, queue_entry.data[28:0], header_low};@else if (start_header) out_shift <= {queue_entry.data[31:0], header_low};@lane_tx"
)

if [ "${1:-}" = "mutants" ]; then
  index=0
  for entry in "${mutants[@]}"; do
    IFS='@' read -r file clean faulty test status <<< "$entry"
    if [ "$status" = "equivalent" ]; then
      echo "EQUIVALENT mutant $index ($file), listed and not run"
      index=$((index + 1))
      continue
    fi
    copy="$build/mutant_$index"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$repo/rtl" "$repo/sim" "$repo/tb" "$copy/"
    if ! bench_plant "$copy/$file" "$clean" "$faulty"; then
      echo "FAIL mutant $index: text not found once in $file"
      failed=$((failed + 1))
    else
      case $test in
        cdc_fifo_16) run_tb "$copy" "m${index}_$test" tb_cdc_fifo "-GDEPTH_LOG2=4" tb/unit/io/tb_cdc_fifo.sv ;;
        hit_link_*)  link=${test#hit_link_}
                     run_tb "$copy" "m${index}_$test" tb_hit_link "-GLINK=$link -GECLK_INDEX=$((link % 2))" rtl/hit_link_rx.sv tb/unit/io/tb_hit_link.sv ;;
        seed_rx)     run_tb "$copy" "m${index}_$test" tb_seed_rx "" rtl/seed_rx.sv tb/unit/io/tb_seed_rx.sv ;;
        lane_tx)     run_tb "$copy" "m${index}_$test" tb_lane_tx "" "${lane_tx_files[@]}" ;;
        lane_tx_back_to_back)
                     run_tb "$copy" "m${index}_$test" tb_lane_tx "-GBACK_TO_BACK=1" "${lane_tx_files[@]}" ;;
        lane_tx_lanes)
                     run_tb "$copy" "m${index}_$test" tb_lane_tx_lanes "" "${lanes_files[@]}" ;;
      esac
      if [ $? -ne 0 ]; then
        echo "PASS mutant $index caught by $test ($file)"
        passed=$((passed + 1))
      else
        echo "FAIL mutant $index not caught by $test ($file)"
        failed=$((failed + 1))
      fi
    fi
    index=$((index + 1))
  done
else
  all_tests "$repo" ""
fi

[ "$missed" -gt 0 ] && echo "known misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
