#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# CLOCK NETS
# nextpnr names a clock after its global net, so the prefix is dropped before matching.
CLOCK_DOMAINS = [
    ("clk_core", "core"),
    ("clk_lane", "lane"),
    ("clk_fast", "tx_fast"),
    ("clk_fast90", "tx_fast90"),
    ("g_link[*].u_rx.clk_link", "rx_hit"),
    ("u_seed.clk_seed", "rx_seed"),
    ("u_seed.clk_seed_fast", "rx_seed_fast"),
    ("clk_eth", "eth_tx"),
    ("u_clocks.clk_eth", "eth_tx"),        # I/O skeleton
    ("clk_rgmii_rx", "eth_rx"),
]
ASYNC = "async"
DOMAINS = {domain for _, domain in CLOCK_DOMAINS} | {ASYNC}

COLUMNS = ["Crossing", "From", "To", "Structure", "Endpoints", "Bound (ns)"]
UNTIMED_COLUMNS = ["Crossing", "From", "To", "Structure", "Registers", "Untimed at"]
LUT_RAM_COLUMNS = ["Crossing", "From", "To", "RAM", "Read registers", "Bound (ns)"]
NOT_BUILT = "not built"

# LUT RAM
# nextpnr has no arc from a LUT RAM's write clock to its read data, so that delay is taken
# from the timing database that nextpnr is built from.
TIMING_DB = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")
WRITE_PORTS = ("WD", "WAD", "WRE")


class CheckError(Exception):
    pass


def glob_regex(pattern):
    # Only * is a wildcard, because instance paths are full of brackets.
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in pattern) + r"\Z")


CLOCK_REGEX = [(glob_regex(net), domain) for net, domain in CLOCK_DOMAINS]


# BOUNDS TABLE
def section_lines(text, title):
    lines = text.splitlines()
    for i in range(len(lines) - 1):
        if lines[i].strip() == title and re.fullmatch(r"-{3,}", lines[i + 1].strip()):
            body = []
            for j in range(i + 2, len(lines)):
                if j + 1 < len(lines) and lines[j].strip() and re.fullmatch(r"[-=]{3,}", lines[j + 1].strip()) \
                        and len(lines[j + 1].strip()) >= len(lines[j].strip()):
                    break
                body.append(lines[j])
            return body
    raise CheckError(f"no section '{title}'")


def list_table(lines, caption):
    start = None
    for i, line in enumerate(lines):
        if line.strip() == f".. list-table:: {caption}":
            start = i + 1
            break
    if start is None:
        raise CheckError(f"no list-table '{caption}'")

    rows = []
    header_rows = None
    for line in lines[start:]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith(":header-rows:"):
            header_rows = int(text.split(":")[2])
        elif text.startswith(":"):
            continue
        elif text.startswith("* - "):
            rows.append([text[4:].strip()])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:].strip())
        elif rows and rows[-1]:
            rows[-1][-1] += " " + text
        else:
            raise CheckError(f"table '{caption}': cannot parse '{text}'")
    if header_rows != 1 or len(rows) < 2:
        raise CheckError(f"table '{caption}': needs one header row and at least one row")
    return rows[0], rows[1:]


def domain_list(text, where):
    names = [name.strip() for name in text.split(",")]
    for name in names:
        if name not in DOMAINS:
            raise CheckError(f"{where}: unknown domain '{name}'")
    return set(names)


def patterns_of(text, name, column):
    patterns = re.findall(r"``([^`]+)``", text)
    if not patterns or re.sub(r"``[^`]+``|[,\s]", "", text):
        raise CheckError(f"row '{name}': {column} '{text}' are not a list of ``patterns``")
    return patterns


def table_rows(section, caption, columns):
    header, body = list_table(section, caption)
    if header != columns:
        raise CheckError(f"table '{caption}': columns {header}, expected {columns}")
    for cells in body:
        if len(cells) != len(columns):
            raise CheckError(f"table '{caption}': row {cells[0]!r} has {len(cells)} cells")
    return body


def bound_of(name, text):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"row '{name}': bound '{text}' is not a number") from None


def read_bounds(doc_path):
    if not doc_path.exists():
        raise CheckError(f"missing {doc_path}")
    section = section_lines(doc_path.read_text(), "Clock crossings")

    rows = []
    for cells in table_rows(section, "Crossing bounds", COLUMNS):
        name, source, sink, structure, endpoints, bound = cells
        bound = bound_of(name, bound)
        patterns = None if endpoints == NOT_BUILT else patterns_of(endpoints, name, "endpoints")
        rows.append({
            "name": name,
            "from": domain_list(source, f"row '{name}'"),
            "to": domain_list(sink, f"row '{name}'"),
            "patterns": patterns,
            "regex": [glob_regex(p) for p in patterns or []],
            "bound": bound,
            "worst": None,
        })

    # Crossings through a primitive pin that nextpnr does not time. Each row names registers
    # of its structure, which must be in the report, and none of them may be a timed
    # crossing endpoint of its domains, or the row belongs in the bounds table.
    untimed = []
    for cells in table_rows(section, "Untimed crossings", UNTIMED_COLUMNS):
        name, source, sink, structure, registers, pin = cells
        patterns = patterns_of(registers, name, "registers")
        untimed.append({
            "name": name,
            "from": domain_list(source, f"row '{name}'"),
            "to": domain_list(sink, f"row '{name}'"),
            "patterns": patterns,
            "regex": [glob_regex(p) for p in patterns],
        })

    lut_ram = []
    for cells in table_rows(section, "LUT RAM crossings", LUT_RAM_COLUMNS):
        name, source, sink, ram, registers, bound = cells
        lut_ram.append({
            "name": name,
            "from": domain_list(source, f"row '{name}'"),
            "to": domain_list(sink, f"row '{name}'"),
            "ram": [glob_regex(p) for p in patterns_of(ram, name, "RAM")],
            "registers": [glob_regex(p) for p in patterns_of(registers, name, "read registers")],
            "bound": bound_of(name, bound),
        })
    return rows, untimed, lut_ram


# REPORT
def clock_of(event):
    if event == "<async>":
        return ASYNC, ASYNC
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError(f"cannot parse clock event '{event}'")
    net = match.group(2).removeprefix("$glbnet$")
    for regex, domain in CLOCK_REGEX:
        if regex.match(net):
            return net, domain
    raise CheckError(f"clock net '{match.group(2)}' belongs to no domain")


def max_delay(value, where):
    if isinstance(value, (int, float)):
        return float(value)
    if isinstance(value, list) and len(value) == 2 and all(isinstance(v, (int, float)) for v in value):
        return float(max(value))
    raise CheckError(f"{where}: cannot parse delay {value!r}")


def write_to_read(db_path):
    """The longest write clock to read data arc of a LUT RAM slice, in ns."""
    if not db_path.exists():
        raise CheckError(f"missing {db_path}")
    try:
        arcs = json.loads(db_path.read_text()).get("SDPRAME")
    except (json.JSONDecodeError, AttributeError):
        raise CheckError(f"{db_path}: not a cell timing table") from None
    delays = []
    for arc in arcs or []:
        if arc.get("type") == "IOPath" and arc.get("from_pin") == "WCK" and str(arc.get("to_pin")).startswith("F"):
            values = arc.get("rising", []) + arc.get("falling", [])
            if len(values) != 6 or not all(isinstance(v, int) for v in values):
                raise CheckError(f"{db_path}: cannot parse SDPRAME arc {arc}")
            delays.extend(values)
    if not delays:
        raise CheckError(f"{db_path}: no SDPRAME arc from WCK to F")
    return max(delays) / 1000


# TIMING REPORT
def timing_report(report_path):
    """The report and its detailed net timings, which nextpnr writes with --detailed-timing-report."""
    if not report_path.exists():
        raise CheckError(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report_path}: {error}") from None
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(nets, list) or not nets:
        raise CheckError(f"{report_path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    return report, nets


def net_entries(report_path, nets):
    """Each net as (name, driver, launch clock, [(cell, port, capture clock, delay)])."""
    entries = []
    for net in nets:
        try:
            name = net["net"]
            endpoints = [(endpoint["cell"], endpoint["port"], clock_of(endpoint["event"]),
                          max_delay(endpoint["delay"], f"net {name}")) for endpoint in net["endpoints"]]
            entries.append((name, net["driver"], clock_of(net["event"]), endpoints))
        except (KeyError, TypeError):
            raise CheckError(f"{report_path}: unparsed net entry {str(net)[:200]}") from None
    return entries


def crossings(entries):
    """Every crossing endpoint as (launch domain, several, capture domain, net, cell, port, delay),
    and the set of every cell that drives or ends a net of the report.

    nextpnr lists one entry per endpoint and launch clock, but names only the launch clock of
    the net's first entry. An endpoint listed more than once is reached from several clocks
    (several is True), and only one of them is known. launch is None when that one is the
    capture clock itself.
    """
    found = []
    cells = set()
    for name, driver, (launch_clock, launch_domain), endpoints in entries:
        cells.add(driver)
        by_endpoint = {}
        for cell, port, capture, delay in endpoints:
            cells.add(cell)
            by_endpoint.setdefault((cell, port), []).append((capture, delay))

        for (cell, port), listed in by_endpoint.items():
            for capture in {c for c, _ in listed}:
                delays = [d for c, d in listed if c == capture]
                delay = max(delays)
                known = None if capture[0] == launch_clock else launch_domain
                if len(delays) > 1 or known:
                    found.append((known, len(delays) > 1, capture[1], name, cell, port, delay))
    return found, cells


def lut_ram_result(row, entries, write_delay):
    """The row's verdict and its line. The path starts at the RAM's write clock, which takes the
    data, address and write enable, and ends at the read registers fed by the RAM output."""
    def matches(regexes, cell):
        return any(regex.match(cell) for regex in regexes)

    write, reads, registers, wrong = {}, {}, set(), []
    for name, driver, (_, launch), endpoints in entries:
        from_ram = matches(row["ram"], driver)
        for cell, port, (_, capture), delay in endpoints:
            kind = next((k for k in WRITE_PORTS if port.startswith(k)), None)
            if kind and matches(row["ram"], cell):
                if launch not in row["from"] or capture not in row["from"]:
                    wrong.append(f"write port {cell}.{port} timed from {launch} to {capture}")
                write[kind] = max(write.get(kind, 0.0), delay)
            if matches(row["registers"], cell):
                registers.add(cell)
                if from_ram:
                    if capture not in row["to"]:
                        wrong.append(f"read register {cell}.{port} on {capture}")
                    if cell not in reads or delay > reads[cell][0]:
                        reads[cell] = (delay, name, port)

    label = f"{row['name']} ({', '.join(sorted(row['from']))} to {', '.join(sorted(row['to']))})"
    missing = [kind for kind in WRITE_PORTS if kind not in write]
    starved = sorted(registers - set(reads))
    if missing:
        return False, f"FAIL {label}: no {', '.join(missing)} port of a matching RAM in the report"
    if not reads:
        return False, f"FAIL {label}: no read register fed by a matching RAM in the report"
    if starved:
        return False, f"FAIL {label}: {len(starved)} read registers not fed by the RAM, first {starved[0]}"
    if wrong:
        return False, f"FAIL {label}: {wrong[0]}"

    cell, (delay, net, port) = max(reads.items(), key=lambda item: item[1][0])
    total = write_delay + delay
    ok = total <= row["bound"]
    return ok, (f"{'PASS' if ok else 'FAIL'} {label}: {total:.3f} ns, bound {row['bound']:.2f} ns, "
                f"RAM write {write_delay:.3f} ns and net {net} to {cell}.{port} {delay:.3f} ns, "
                f"{len(reads)} read registers, write ports within {max(write.values()):.3f} ns")


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design against its bound.")
    parser.add_argument("report", type=Path, help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "clocks.rst")
    parser.add_argument("--timing-db", type=Path, default=TIMING_DB, help="Trellis cell timing of the speed grade")
    parser.add_argument("--row", action="append", default=[],
                        help="check only this row (repeatable), for a design that holds part of the crossings")
    args = parser.parse_args()

    try:
        rows, untimed, lut_ram = read_bounds(args.doc)
        unknown = set(args.row) - {row["name"] for row in rows + untimed + lut_ram}
        if unknown:
            raise CheckError(f"no row named {', '.join(sorted(unknown))}")
        write_delay = write_to_read(args.timing_db)
        _, nets = timing_report(args.report)
        entries = net_entries(args.report, nets)
        found, cells = crossings(entries)
    except CheckError as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        print("crossings: 0 passed, 1 failed")
        return 2

    # Match each endpoint to its rows. An endpoint reached from several clocks takes the
    # tightest bound of the rows that list it, and one of them must list the known clock.
    unlisted = []
    for launch, several, capture, net, cell, port, delay in found:
        matches = [row for row in rows
                   if (several or launch in row["from"]) and capture in row["to"]
                   and any(regex.match(cell) for regex in row["regex"])]
        if not matches or (launch and not any(launch in row["from"] for row in matches)):
            source = f"{launch or capture} and others" if several else launch
            unlisted.append((source, capture, net, cell, port, delay))
            continue
        row = min(matches, key=lambda r: r["bound"])
        if row["worst"] is None or delay > row["worst"][0]:
            row["worst"] = (delay, net, cell, port)

    def selected(row):
        return not args.row or row["name"] in args.row

    passed = failed = 0
    for row in filter(selected, rows):
        label = f"{row['name']} ({', '.join(sorted(row['from']))} to {', '.join(sorted(row['to']))})"
        if row["patterns"] is None:
            print(f"  -  {label}: not built")
            continue
        if row["worst"] is None:
            print(f"FAIL {label}: no crossing in the report, bound {row['bound']:.2f} ns unchecked")
            failed += 1
            continue
        delay, net, cell, port = row["worst"]
        ok = delay <= row["bound"]
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {label}: {delay:.3f} ns, bound {row['bound']:.2f} ns, "
              f"net {net} to {cell}.{port}")

    for row in filter(selected, untimed):
        label = f"{row['name']} ({', '.join(sorted(row['from']))} to {', '.join(sorted(row['to']))})"
        absent = [p for p, regex in zip(row["patterns"], row["regex"]) if not any(regex.match(c) for c in cells)]
        timed = [(cell, port) for launch, several, capture, net, cell, port, delay in found
                 if (several or launch in row["from"]) and capture in row["to"]
                 and any(regex.match(cell) for regex in row["regex"])]
        if absent:
            print(f"FAIL {label}: untimed, no cell of the report matches {', '.join(absent)}")
        elif timed:
            print(f"FAIL {label}: untimed row, but the report times {timed[0][0]}.{timed[0][1]}")
        else:
            print(f"PASS {label}: untimed, registers in the report")
        ok = not absent and not timed
        passed += ok
        failed += not ok

    for row in filter(selected, lut_ram):
        ok, line = lut_ram_result(row, entries, write_delay)
        print(line)
        passed += ok
        failed += not ok

    if args.row:
        skipped = len(rows) + len(untimed) + len(lut_ram) - len(set(args.row))
        print(f"crossings: {passed} passed, {failed} failed, {skipped} rows and every unlisted endpoint not checked")
        return 1 if failed else 0

    for launch, capture, net, cell, port, delay in sorted(unlisted):
        print(f"FAIL unlisted {launch} to {capture}: {delay:.3f} ns, net {net} to {cell}.{port}")
        failed += 1

    print(f"crossings: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
