#!/bin/sh
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
. "$ROOT/tools/unit_bench.sh"
OUT=$ROOT/build/store/mutants
caught=0
missed=0

plant() {
  name=$1 file=$2 old=$3 new=$4
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/jroi_pkg.sv "$ROOT"/rtl/store_*.sv "$ROOT"/rtl/layer_store.sv "$dir/rtl/"
  bench_plant "$dir/rtl/$file" "$old" "$new" || { echo "MISSED $name (pattern not found)"; missed=$((missed + 1)); return; }
  if STORE_RTL=$dir/rtl STORE_OUT=$dir/tb "$ROOT/tb/unit/store/run.sh" > "$dir/result.txt" 2>&1; then
    echo "MISSED $name"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep '^FAIL' "$dir/result.txt" | head -3 | tr '\n' ' ')"
    caught=$((caught + 1))
  fi
}

plant normal_write store_bins.sv '.WRITEMODE_A("READBEFOREWRITE")' '.WRITEMODE_A("NORMAL")'
plant overflow_tag layer_store.sv 'pushed_out.tag == token[TOKEN_STAGES-1].tag' 'pushed_out.tag != token[TOKEN_STAGES-1].tag'
plant no_postpone layer_store.sv 'assign write_blocked = write_valid && write_conflict;' 'assign write_blocked = 1'"'"'b0;'
plant scrub_filing_column layer_store.sv '&& !(filing_valid && filing_column == 2'"'"'(c) && !switch_pop)' '&& !(filing_valid && filing_column != 2'"'"'(c) && !switch_pop)'
plant scrub_in_cascade layer_store.sv '&& !busy_next[c / 2] && !scrub_hold[c / 2];' '&& !scrub_hold[c / 2];'
plant no_column_hold layer_store.sv 'column_free[c] <= !live[c] ||' 'column_free[c] <= 1'"'"'b1 ||'
plant no_reset_scrub layer_store.sv 'fs_state <= FS_RUN;
      fs_addr <= '"'"'0;
      fs_addr_after <= block_addr_t'"'"'(1);
    end else begin' 'fs_state <= FS_IDLE;
      fs_addr <= '"'"'0;
      fs_addr_after <= block_addr_t'"'"'(1);
    end else begin'
plant dz_range layer_store.sv "file3_dz[13:8] == '0" "file3_dz[13:9] == '0"
plant early_filed layer_store.sv 'filed <= !rst && token[FILED_STAGE-1].marker;' 'filed <= !rst && token[2].marker;'
plant filed_one_stage_early layer_store.sv 'localparam int FILED_STAGE = 2 * (NUM_SLOTS - 1);' 'localparam int FILED_STAGE = 2 * (NUM_SLOTS - 1) - 1;'
plant no_pending_wait layer_store.sv '&& !pop && !scrub_pending[head_column[1]];' '&& !pop;'

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
