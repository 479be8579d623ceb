#!/bin/bash
# Usage: tools/test_pinplan.sh [pin table] [committed LPF] [bad table folder]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
table=${1:-$root/doc/pinout.rst}
committed=${2:-$root/constraints/jroi.lpf}
bad_cases=${3:-$root/tests/cases/pins_bad}
work=$root/build/pins/test
pinplan=$root/tools/pinplan.py

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

mkdir -p "$work" || { echo "FAIL cannot create $work"; echo "0 passed, 1 failed"; exit 1; }

# COMMITTED TABLE
if python3 "$pinplan" check "$table" > "$work/check.log" 2>&1; then
    pass "check of $table"
else
    cat "$work/check.log"
    fail "check of $table"
fi
grep "^total I/O used" "$work/check.log"

# GENERATED LPF
rm -f "$work/jroi.lpf"
if python3 "$pinplan" lpf "$table" -o "$work/jroi.lpf" > "$work/lpf.log" 2>&1 \
        && [ -f "$committed" ] && diff -u "$committed" "$work/jroi.lpf" > "$work/lpf.diff"; then
    pass "LPF regenerated equal to $committed"
else
    cat "$work/lpf.log"
    head -40 "$work/lpf.diff" 2>/dev/null
    fail "LPF regenerated equal to $committed"
fi

# MISSING DATABASE
if python3 "$pinplan" check "$table" --iodb "$work/no_such_iodb.json" > "$work/no_iodb.log" 2>&1; then
    fail "check without the I/O database must fail"
elif grep -q "cannot read the I/O database" "$work/no_iodb.log"; then
    pass "check without the I/O database fails"
else
    cat "$work/no_iodb.log"
    fail "check without the I/O database fails with the wrong message"
fi

# PIN TEST DESIGN
# The stub carries the clocking of the plan, so nextpnr must pack the four CLKDIVF and give
# each hit link the ECLKSYNC index that the table records.
stub_ok=0
if python3 "$pinplan" stub "$table" -o "$work/pin_stub.v" > "$work/stub.log" 2>&1 \
        && TMPDIR=/tmp yosys -q -p "read_verilog $work/pin_stub.v; synth_ecp5 -top jroi_top -json $work/pin_stub.json" \
            > "$work/stub_yosys.log" 2>&1 \
        && nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 1 --json "$work/pin_stub.json" \
            --lpf "$work/jroi.lpf" --textcfg "$work/pin_stub.config" > "$work/stub_pnr.log" 2>&1 \
        && ecppack "$work/pin_stub.config" "$work/pin_stub.bit" > "$work/stub_pack.log" 2>&1; then
    stub_ok=1
fi
grep "^Promoted" "$work/stub.log" | sort > "$work/eclk_table.txt"
grep -o "Promoted 'link\[[0-9]\]\.edge_clock' to bank [0-9] ECLK[01]\." "$work/stub_pnr.log" 2>/dev/null \
    | sort > "$work/eclk_pnr.txt"
if [ $stub_ok -eq 1 ] && [ "$(wc -l < "$work/eclk_table.txt")" -eq 4 ] \
        && diff "$work/eclk_table.txt" "$work/eclk_pnr.txt" > /dev/null; then
    pass "pin test design placed, routed and packed with the table's edge clocks"
else
    tail -5 "$work/stub.log" "$work/stub_yosys.log" "$work/stub_pnr.log" 2>/dev/null | grep -v "^$"
    diff "$work/eclk_table.txt" "$work/eclk_pnr.txt"
    fail "pin test design placed, routed and packed with the table's edge clocks"
fi

# BAD TABLES
count=0
for bad in "$bad_cases"/*.rst; do
    [ -f "$bad" ] || continue
    count=$((count + 1))
    name=$(basename "$bad" .rst)
    expect=${bad%.rst}.expect
    log=$work/bad_$name.log
    if [ ! -s "$expect" ]; then
        fail "$name: no expected messages in $expect"
        continue
    fi
    if python3 "$pinplan" check "$bad" > "$log" 2>&1; then
        fail "$name: check passed a bad table"
        continue
    fi
    missing=0
    while IFS= read -r message; do
        [ -n "$message" ] || continue
        if ! grep "^FAULT: " "$log" | grep -qF -- "$message"; then
            echo "  missing: $message"
            missing=1
        fi
    done < "$expect"
    if [ $missing -eq 0 ]; then
        pass "$name"
    else
        grep "FAULT" "$log" | sed 's/^/  got: /'
        fail "$name"
    fi
done
if [ $count -lt 5 ]; then
    fail "only $count bad tables in $bad_cases, at least 5 needed"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
