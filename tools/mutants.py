#!/usr/bin/env python3
# usage: tools/mutants.py draw STRATUM COUNT | run [ID ...] | show
import concurrent.futures
import difflib
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
COLUMNS = ["id", "file", "operator", "check", "status", "anchor"]

# FAULT OPERATORS
# Each operator is a regular expression and its replacement, applied to the first match
# on the drawn line.
OPERATORS = {
    "eq_to_ne":      (r" == ", " != "),
    "ne_to_eq":      (r" != ", " == "),
    "and_to_or":     (r" && ", " || "),
    "or_to_and":     (r" \|\| ", " && "),
    "plus_to_minus": (r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - "),
    "minus_to_plus": (r"(?<=[\w\)\]]) - (?=[\w\(])", " + "),
    "ge_to_gt":      (r" >= ", " > "),
    "gt_to_ge":      (r" > ", " >= "),
    "invert_if":     (r"\bif \((.*)\)", r"if (!(\1))"),
    "bit_one_zero":  (r"1'b1", "1'b0"),
    "bit_zero_one":  (r"1'b0", "1'b1"),
    "digit_up":      (r"(?<![\w'])([0-9])(?![\w'.])", None),
    "lpf_site":      (r'SITE "([A-Z]+)([0-9]+)"', None),
    "lpf_iotype":    (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf_frequency": (r"FREQUENCY PORT (\"[^\"]+\") ([0-9.]+) MHZ", None),
    "pin_ball":      (r"^(\s+- )([A-Z]+)([0-9]+)$", None),
}

# STRATA: which lines may be drawn, and the check that must catch a fault there
STRATA = {
    "store":  (["rtl/layer_store.sv"], "tb/unit/store/run.sh"),
    "front":  (["rtl/hit_router.sv", "rtl/l2g_converter.sv"], "tb/unit/front/run.sh"),
    "query":  (["rtl/query_engines.sv", "rtl/query_engine.sv", "rtl/window_gen.sv",
                "rtl/fine_cut.sv", "rtl/multicast.sv"], "tb/unit/query/run.sh"),
    "eth":    (["rtl/eth_rx_frame.sv", "rtl/eth_tx_frame.sv", "rtl/eth_bus_master.sv"],
               "tb/unit/eth/run.sh"),
    "io":     (["rtl/cdc_fifo.sv", "rtl/hit_link_rx.sv", "rtl/seed_rx.sv", "rtl/lane_tx.sv"],
               "tb/unit/io/run.sh"),
    "constraints": (["constraints/jroi.lpf"], "tools/test_pinplan.sh"),
    "counters": (["rtl/bin_counters.sv"], "tb/unit/counters/run.sh"),
    "mask":   (["rtl/module_mask.sv"], "tb/unit/front/run.sh"),
}


def apply(operator, line):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "digit_up":
        digit = int(match.group(1))
        return line[:match.start(1)] + str((digit + 1) % 10) + line[match.end(1):]
    if operator == "lpf_site":
        number = int(match.group(2))
        return line[:match.start(2)] + str(number + 1) + line[match.end(2):]
    if operator == "pin_ball":
        number = int(match.group(3))
        return line[:match.start(3)] + str(number + 1) + line[match.end(3):]
    if operator == "lpf_frequency":
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    return line[:match.start()] + re.sub(pattern, replacement, match.group(0), count=1) + \
        line[match.end():]


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "import", "`"))


def read_table():
    rows = []
    if TABLE.exists():
        for text in TABLE.read_text().splitlines():
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{TABLE}: bad row: {text}")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    notes = []
    if TABLE.exists():
        notes = [t for t in TABLE.read_text().splitlines()
                 if re.match(r"# M\d+ ", t)]
    lines = ["# Planted faults, drawn by tools/mutants.py draw. Rows are only ever added.",
             "# " + "\t".join(COLUMNS)]
    lines += ["\t".join(row[c] for c in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines + notes) + "\n")


def draw(stratum, count):
    files, check = STRATA[stratum]
    rows = read_table()
    taken = {(r["file"], r["anchor"]) for r in rows}
    rng = random.Random(f"{stratum}:{len(rows)}")
    candidates = []
    for name in files:
        for text in (ROOT / name).read_text().splitlines():
            if not code_line(text) or (name, text.strip()) in taken:
                continue
            for operator in OPERATORS:
                if apply(operator, text) not in (None, text):
                    candidates.append((name, text.strip(), operator))
    if len(candidates) < count:
        raise SystemExit(f"{stratum}: only {len(candidates)} candidate lines")
    picked = []
    while len(picked) < count:
        name, anchor, _ = rng.choice(candidates)
        if any(p[0] == name and p[1] == anchor for p in picked):
            continue
        operators = [o for (n, a, o) in candidates if n == name and a == anchor]
        picked.append((name, anchor, rng.choice(operators)))
    for name, anchor, operator in picked:
        rows.append({"id": f"M{len(rows) + 1}", "file": name, "operator": operator,
                     "check": check, "status": "live", "anchor": anchor})
    write_table(rows)
    for row in rows[-count:]:
        print("\t".join(row[c] for c in COLUMNS))


def locate(lines, anchor):
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor)
    best = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.6)
    if best:
        return stripped.index(best[0])
    return None


def run_row(row, tracked):
    with tempfile.TemporaryDirectory(prefix=f"mutant-{row['id']}-", dir="/tmp") as tmp:
        copy = Path(tmp)
        for name in tracked:
            target = copy / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / name).is_file():
                shutil.copy2(ROOT / name, target)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        index = locate(lines, row["anchor"])
        if index is None:
            return False, f"{row['id']} FAIL: line not found in {row['file']}: {row['anchor']}"
        mutated = apply(row["operator"], lines[index])
        if mutated in (None, lines[index]):
            return False, f"{row['id']} FAIL: {row['operator']} does not apply to line {index + 1}"
        lines[index] = mutated
        path.write_text("".join(lines))
        result = subprocess.run(["bash", row["check"]], cwd=copy, capture_output=True,
                                text=True, timeout=1200)
        caught = result.returncode != 0
        return caught, (f"{row['id']} {'caught' if caught else 'MISSED'}: {row['file']}:{index + 1} "
                        f"{row['operator']} by {row['check']}")


# The rows run three at a time, each in its own copy of the tree, and report in table order.
def run(ids):
    rows = [r for r in read_table() if not ids or r["id"] in ids]
    if not rows:
        raise SystemExit("no planted faults in the table")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True,
                             text=True).stdout.split()
    live = [r for r in rows if r["status"] != "equivalent"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = {r["id"]: pool.submit(run_row, r, tracked) for r in live}
        failures = 0
        for row in rows:
            if row["status"] == "equivalent":
                print(f"{row['id']} equivalent, listed and not run")
                continue
            caught, line = results[row["id"]].result()
            print(line, flush=True)
            if not caught:
                failures += 1
    print(f"mutants: {len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: tools/mutants.py draw STRATUM COUNT | run [ID ...] | show")
    if sys.argv[1] == "draw":
        draw(sys.argv[2], int(sys.argv[3]))
        return 0
    if sys.argv[1] == "run":
        return run(sys.argv[2:])
    if sys.argv[1] == "show":
        for row in read_table():
            print("\t".join(row[c] for c in COLUMNS))
        return 0
    raise SystemExit("usage: tools/mutants.py draw STRATUM COUNT | run [ID ...] | show")


if __name__ == "__main__":
    sys.exit(main())
