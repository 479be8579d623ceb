#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
reference=a7bf6ce
design=$root/rtl
cycles=1000000
fault_cycles=1000000
seeds=1
faults=0
only=""
formal_depth=0
formal_limit=3600
prove=0

while [ $# -gt 0 ]; do
  case $1 in
    --ref)          reference=$2; shift 2 ;;
    --design)       design=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --cycles)       cycles=$2; shift 2 ;;
    --seeds)        seeds=$2; shift 2 ;;
    --faults)       faults=1; shift ;;
    --fault)        faults=1; only="$only $2 "; shift 2 ;;
    --fault-cycles) fault_cycles=$2; shift 2 ;;
    --formal)       formal_depth=$2; shift 2 ;;
    --formal-limit) formal_limit=$2; shift 2 ;;
    --prove)        prove=1; shift ;;
    *) echo "FAIL router_equiv: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL router_equiv: $*"
  exit 1
}

out=$root/build/router_equiv
mkdir -p "$out"

command -v git > /dev/null || fail "git not found"
command -v verilator > /dev/null || fail "verilator not found"
[ -f "$design/hit_router.sv" ] || fail "no hit_router.sv in $design"

# REFERENCE REVISION
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") \
  || fail "revision $reference not found"
ref_dir=$out/ref-${commit:0:12}
mkdir -p "$ref_dir"

for unit in hit_router router_input router_skid; do
  git -C "$root" show "$commit:rtl/$unit.sv" > "$ref_dir/$unit.orig.sv" \
    || fail "rtl/$unit.sv not in $reference"
  sed -E 's/\b(hit_router|router_input|router_skid)\b/\1_ref/g' "$ref_dir/$unit.orig.sv" \
    > "$ref_dir/${unit}_ref.sv"
  grep -q "^module ${unit}_ref\b" "$ref_dir/${unit}_ref.sv" || fail "module $unit not renamed"
done

# Both routers take their ports from one package, so it must not have changed.
git -C "$root" show "$commit:rtl/jroi_pkg.sv" > "$ref_dir/jroi_pkg.orig.sv" \
  || fail "rtl/jroi_pkg.sv not in $reference"
cmp -s "$ref_dir/jroi_pkg.orig.sv" "$design/jroi_pkg.sv" \
  || fail "jroi_pkg.sv of $reference differs from $design"

reference_files=("$ref_dir/hit_router_ref.sv" "$ref_dir/router_input_ref.sv"
                 "$ref_dir/router_skid_ref.sv")

# BUILD AND RUN
build() {
  local dir=$1 rtl=$2
  shift 2
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  timeout 1200 verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-WIDTHEXPAND \
    -Wno-WIDTHTRUNC --x-assign 0 --x-initial 0 --top-module tb_router_equiv -Mdir "$dir/obj" \
    "$@" "$rtl/jroi_pkg.sv" "$rtl/router_skid.sv" "$rtl/router_input.sv" "$rtl/hit_router.sv" \
    "${reference_files[@]}" "$root/tb/unit/front/tb_router_equiv.sv" > "$dir/build.log" 2>&1
}

simulate() {
  local dir=$1 count=$2 seed=$3
  timeout 3600 "$dir/obj/Vtb_router_equiv" "+cycles=$count" "+seed=$seed" \
    > "$dir/seed$seed.log" 2>&1
}

status=0

if [ "$cycles" -gt 0 ]; then
  build "$out/present" "$design" || fail "build, see $out/present/build.log"
  for seed in $(seq 1 "$seeds"); do
    start=$(date +%s)
    simulate "$out/present" "$cycles" "$seed"
    code=$?
    log=$out/present/seed$seed.log
    grep -E "^(REPORT|COVER|UNREACHED|MISMATCH)" "$log"
    if [ $code -ne 0 ]; then
      echo "FAIL router_equiv seed $seed: simulation exit $code, see $log"
      status=1
    elif grep -q "^PASS router_equiv$" "$log" && ! grep -q -E "^(%Error|MISMATCH)" "$log"; then
      echo "PASS router_equiv seed $seed against $reference ($(( $(date +%s) - start )) s)"
    else
      grep -E "^FAIL" "$log" || echo "FAIL router_equiv seed $seed: no verdict, see $log"
      status=1
    fi
  done
fi

# PLANTED FAULTS
# Each fault is one edit of a copy of the design. The copies build with SYNTHESIS defined,
# so the routers' own simulation checks are off and only the miter can catch the fault.
plant() {
  local name=$1 file=$2 edit=$3
  if [ -n "$only" ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  local dir=$out/fault-$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$design"/jroi_pkg.sv "$design"/router_skid.sv "$design"/router_input.sv \
     "$design"/hit_router.sv "$dir/rtl/"
  sed -E -i "$edit" "$dir/rtl/$file"
  local changed
  changed=$(diff "$design/$file" "$dir/rtl/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FAIL fault $name: the edit changed $changed lines, not one"
    status=1
    return
  fi
  if ! build "$dir" "$dir/rtl" +define+SYNTHESIS; then
    echo "FAIL fault $name: build, see $dir/build.log"
    status=1
    return
  fi
  simulate "$dir" "$fault_cycles" 1
  local log=$dir/seed1.log first
  first=$(grep -m1 "^MISMATCH" "$log")
  if grep -q -E "^FAIL router_equiv: [0-9]+ mismatches" "$log" && [ -n "$first" ]; then
    echo "CAUGHT $name: $first"
  else
    echo "MISSED $name, see $log"
    status=1
  fi
  rm -rf "$dir/obj"
}

if [ $faults -eq 1 ]; then
  plant gate_current_mode hit_router.sv \
    's/\{\{NUM_LAYERS\{pass_next\[k\]\}\}/{{NUM_LAYERS{link_mode[k][1]}}/'
  plant trailer_gate_without_live hit_router.sv \
    's/pass_next\[k\] && live_next\[k\]\}/pass_next[k]}/'
  plant gated_copy_without_enable router_input.sv \
    's/^      else if \(load_head\)$/      else/'
  plant spare_without_reset router_input.sv \
    's/spare_valid <= !rst && !load_head/spare_valid <= !load_head/'
  plant lag_one_step_down hit_router.sv \
    "s/lag_one\[l\]    <= marker_lag\[l\] == 3'd2;/lag_one[l]    <= marker_lag[l] == 3'd1;/"
  plant held_pair_sum router_skid.sv \
    "s/settled \+ \(ADDR_BITS\+1\)'\(2\)/settled + (ADDR_BITS+1)'(1)/"
  plant live_through_reset hit_router.sv \
    's/live_next\[k\] = !rst && \(/live_next[k] = (/'
  plant drain_one_short hit_router.sv \
    "s/(has_word\[k\] \|\| quiet\[k\] != 5'\(DRAIN_CYCLES) - 1\)/\1 - 2)/"
fi

# FORMAL CHECKS
# Both routers start with every flip-flop and LUT RAM word at zero, and every input is free
# from the first cycle on. The sby run is bounded. The ABC run proves the miter output
# constant with dprove, which matches the registers of both routers by induction. Each
# check is also run on a copy with the spare_without_reset fault, which must fail, so that a
# pass is known to look at the outputs.
formal_sources() {
  local rtl=$1
  echo "$rtl/jroi_pkg.sv $rtl/router_skid.sv $rtl/router_input.sv $rtl/hit_router.sv" \
       "${reference_files[*]} $root/tb/unit/front/tb_router_equiv.sv"
}

bounded() {
  local dir=$1 rtl=$2 depth=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  cat > "$dir/equiv.sby" << EOF
[options]
mode bmc
depth $depth

[engines]
smtbmc yices

[script]
read_slang -D FORMAL -D SYNTHESIS $(formal_sources "$rtl") --top router_equiv_formal
prep -top router_equiv_formal
memory_map
opt_clean
setundef -zero -init
EOF
  timeout "$formal_limit" sby -f "$dir/equiv.sby" > "$dir/sby.log" 2>&1
  rm -rf "$dir/equiv/model"
  grep -E "DONE \((PASS|FAIL)" "$dir/sby.log" | sed -E 's/.*DONE/DONE/'
}

unbounded() {
  local dir=$1 rtl=$2
  rm -rf "$dir"
  mkdir -p "$dir"
  cat > "$dir/miter.ys" << EOF
read_slang -D FORMAL -D SYNTHESIS $(formal_sources "$rtl") --top router_equiv_formal
prep -top router_equiv_formal
flatten
memory_map
opt_clean
setundef -zero -init
async2sync
dffunmap
miter -assert -flatten router_equiv_formal miter
hierarchy -top miter
techmap
opt -fast
dffunmap
aigmap
setundef -zero -undriven
write_aiger -zinit $dir/miter.aig
EOF
  if ! timeout 1200 yosys -q -l "$dir/yosys.log" "$dir/miter.ys" > /dev/null 2>&1; then
    echo "no miter, see $dir/yosys.log"
    return
  fi
  timeout "$formal_limit" yosys-abc -c "read_aiger $dir/miter.aig; strash; print_stats; dprove -v" \
    > "$dir/abc.log" 2>&1
  rm -f "$dir/miter.aig"
  grep -E "^Networks are" "$dir/abc.log"
}

plant_formal_fault() {
  local dir=$out/formal-fault
  rm -rf "$dir/rtl"
  mkdir -p "$dir/rtl"
  cp "$design"/jroi_pkg.sv "$design"/router_skid.sv "$design"/router_input.sv \
     "$design"/hit_router.sv "$dir/rtl/"
  sed -E -i 's/spare_valid <= !rst && !load_head/spare_valid <= !load_head/' \
    "$dir/rtl/router_input.sv"
}

if [ "$formal_depth" -gt 0 ]; then
  command -v sby > /dev/null || fail "sby not found"
  start=$(date +%s)
  verdict=$(bounded "$out/formal-bmc" "$design" "$formal_depth")
  if [ "$verdict" = "DONE (PASS, rc=0)" ]; then
    echo "PASS router_equiv bounded proof, $formal_depth steps ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL router_equiv bounded proof, $formal_depth steps: ${verdict:-no verdict}, see $out/formal-bmc/sby.log"
    status=1
  fi

  plant_formal_fault
  verdict=$(bounded "$out/formal-fault/bmc" "$out/formal-fault/rtl" 6)
  if [[ "$verdict" == "DONE (FAIL"* ]] && grep -q "Assert failed" "$out/formal-fault/bmc/sby.log"; then
    echo "CAUGHT spare_without_reset by the bounded proof:" \
         "$(grep -m1 -o 'failed assertion.*' "$out/formal-fault/bmc/sby.log")"
  else
    echo "MISSED spare_without_reset by the bounded proof: ${verdict:-no verdict}"
    status=1
  fi
fi

if [ $prove -eq 1 ]; then
  command -v yosys-abc > /dev/null || fail "yosys-abc not found"
  start=$(date +%s)
  verdict=$(unbounded "$out/formal-dprove" "$design")
  if [[ "$verdict" == "Networks are equivalent."* ]]; then
    echo "PASS router_equiv unbounded proof: $verdict ($(( $(date +%s) - start )) s in all)"
    grep -E "AIG:|K-step|Latches =.*Nodes" "$out/formal-dprove/abc.log" | head -3
  else
    echo "FAIL router_equiv unbounded proof: ${verdict:-undecided}, see $out/formal-dprove/abc.log"
    status=1
  fi

  plant_formal_fault
  verdict=$(unbounded "$out/formal-fault/dprove" "$out/formal-fault/rtl")
  if [[ "$verdict" == "Networks are not equivalent."* ]]; then
    echo "CAUGHT spare_without_reset by the unbounded proof:" \
         "$(grep -m1 -E '^Output .* asserted' "$out/formal-fault/dprove/abc.log")"
  else
    echo "MISSED spare_without_reset by the unbounded proof: ${verdict:-undecided}"
    status=1
  fi
fi

rm -rf "$out/present/obj"
exit $status
