#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PLACEHOLDERS = ("make full", "open")
SOURCES = ("design", "assumed", "data sheet", "technical note", "routed") + PLACEHOLDERS
TOLERANCE = 0.005

# CITED FIGURES
# Values as they stand in the data sheet and the technical note, signed as budget terms.
CITED = {
    "GDDRX2_RX.ECLK.Centered": ("technical note", (-0.32, -0.32)),
    "GDDRX1_RX.SCLK.Centered": ("data sheet", (-0.52, -0.52)),
    "GDDRX1_TX.SCLK.Aligned": ("data sheet", (-0.30, -0.30)),
}

# Step of the I/O cell's input delay (DELAYG, DELAYF), nominal, from the data sheet.
DELAY_TAP_NS = 0.025


class CheckError(Exception):
    pass


# DOCUMENT TABLES
def parse_tables(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    lines = path.read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        rows = []
        header_rows = None
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                continue
            if not line.startswith(" "):
                break
            text = line.strip()
            if text.startswith(":header-rows:"):
                header_rows = int(text.split(":")[2])
            elif text.startswith("* -"):
                rows.append([text[3:].strip()])
            elif text.startswith("-") and rows:
                rows[-1].append(text[1:].strip())
            elif rows and line.startswith("       "):
                rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
            else:
                raise CheckError(f"{path}:{index + 1}: unparsed table line '{text}'")
            index += 1
        if header_rows != 1 or len(rows) < 2:
            raise CheckError(f"table '{title}': needs one header row and at least one row")
        if title in tables:
            raise CheckError(f"table '{title}' appears twice")
        width = len(rows[0])
        for row in rows:
            if len(row) != width:
                raise CheckError(f"table '{title}': row '{row[0]}' has {len(row)} cells, expected {width}")
        tables[title] = {"header": rows[0], "rows": rows[1:]}
    return tables


def number(cell, where):
    try:
        return float(cell.replace(",", ""))
    except ValueError:
        raise CheckError(f"{where}: '{cell}' is not a number") from None


def close(a, b):
    return abs(a - b) < TOLERANCE


# DESIGN FIGURES
def pll_parameters(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    text = path.read_text()
    block = re.search(r"EHXPLLL\s*#\((.*?)\)\s*\w+\s*\(", text, re.S)
    if not block:
        raise CheckError(f"{path}: no EHXPLLL")
    return {name: int(value) for name, value in re.findall(r"\.(\w+)\((\d+)\)", block.group(1))}


def lpf_frequency(path, port):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    match = re.search(rf'FREQUENCY PORT "{re.escape(port)}" ([\d.]+) MHZ;', path.read_text())
    if not match:
        raise CheckError(f"{path}: no FREQUENCY for {port}")
    return float(match.group(1))


def design_figures(root):
    main = pll_parameters(root / "rtl" / "jroi_clocks.sv")
    machine = lpf_frequency(root / "constraints" / "jroi.lpf", "clk_machine")
    vco = machine / main["CLKI_DIV"] * main["CLKFB_DIV"] * main["CLKOP_DIV"]
    if main["CLKOS2_DIV"] != main["CLKOS3_DIV"]:
        raise CheckError("jroi_clocks.sv: CLKOS2 and CLKOS3 run at different rates")
    lane = 1000.0 * main["CLKOS_DIV"] / vco
    fast = 1000.0 * main["CLKOS2_DIV"] / vco
    lane_bit = fast / 2
    lane_phase = 1000.0 * (main["CLKOS3_CPHASE"] - main["CLKOS2_CPHASE"]) / vco
    hit_bit = 1000.0 / lpf_frequency(root / "constraints" / "jroi.lpf", "hit_clk[0]") / 2
    seed_bit = 1000.0 / lpf_frequency(root / "constraints" / "jroi.lpf", "seed_clk") / 2
    return {
        ("Hit link at the FPGA pins", "Half bit"): (hit_bit / 2, hit_bit / 2),
        ("Seed link at the FPGA pins", "Half bit"): (seed_bit / 2, seed_bit / 2),
        ("Output lane at the receiver", "Quarter clock period"): (lane_phase, lane_bit - lane_phase),
        ("Address, control and write data at the SRAM", "Half lane period"): (lane / 2, lane / 2),
        ("Read data at the FPGA", "SRAM clock edge to capture edge"): (lane + fast / 2, -fast / 2),
        ("Write then read, one idle cycle", "Half lane period"): (lane / 2,),
        ("Read then write, one idle cycle", "1.5 lane periods"): (1.5 * lane,),
    }


# SEED EYE SEARCH
# The search samples at the centre of a run of passing taps that touches neither end of the
# line, within one tap of the true centre. An eye cut by an end is placed half a nominal bit
# from the centre of its error region, so what that costs by design is the nominal bit of the
# RTL against the bit at the assumed tap.
def seed_eye_figures(root, tables):
    title = "Seed link at the FPGA pins"
    rx = root / "rtl" / "seed_rx.sv"
    models = root / "sim" / "ecp5_io_models.sv"
    for path in (rx, models):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    match = re.search(r"bit_taps <= 7'd(\d+);", rx.read_text())
    if not match:
        raise CheckError(f"{rx}: no nominal bit_taps")
    nominal_half = int(match.group(1)) * DELAY_TAP_NS / 2
    taps = re.findall(r"parameter int TAP_PS = (\d+)", models.read_text())
    if len(taps) != 2 or any(abs(int(tap) / 1000.0 - DELAY_TAP_NS) > 1e-9 for tap in taps):
        raise CheckError(f"{models}: DELAYG and DELAYF models must default to a tap of {DELAY_TAP_NS * 1000:.0f} ps")

    table = tables.get(title)
    if table is None:
        return {}
    rows = [r for r in table["rows"] if r[-1] not in PLACEHOLDERS]
    names = [r[0] for r in rows]
    half = next((i for i, name in enumerate(names) if name.startswith("Half bit")), None)
    if half is None:
        return {}
    half_bit = [number(v, f"table '{title}', half bit") for v in rows[half][1:-1]]
    return {
        (title, "Eye cut by the ends"): tuple(-abs(nominal_half - h) for h in half_bit),
        (title, "Eye centre placement"): (-DELAY_TAP_NS, -DELAY_TAP_NS),
    }


# STRUCTURE OF THE RTL
def structure_failures(root, tables):
    failures = []

    def text(name):
        path = root / "rtl" / name
        if not path.is_file():
            raise CheckError(f"missing {path}")
        return re.sub(r"//[^\n]*", "", path.read_text())

    hit = text("hit_link_rx.sv")
    for needle in ('DEL_MODE("ECLK_CENTERED")', 'DEL_MODE("ECLKBRIDGE_CENTERED")', "IDDRX2F", "ECLKSYNCB"):
        if needle not in hit:
            failures.append(f"hit_link_rx.sv: no {needle}, the hit link budget assumes it")

    lane = text("lane_tx.sv")
    if not re.search(r"ODDRX1F\s+u_oddr\s*\(\s*\.SCLK\(clk_fast\)", lane) or \
            not re.search(r"ODDRX1F\s+u_oddr_clk\s*\(\s*\.SCLK\(clk_fast90\)", lane):
        failures.append("lane_tx.sv: lane data and clock are not ODDRX1F on clk_fast and clk_fast90")

    # Every SRAM I/O register on tx_fast, the clock high from the middle of each lane cycle
    sram = text("sram_ctrl.sv").split("`else", 1)[-1]
    if not re.search(r"ODDRX1F\s+u_clock\s*\(\s*\.SCLK\(clk_fast\)[^;]*\.D0\(mid_load\[LOAD_CLOCK\]\),\s*\.D1\(mid_load\[LOAD_CLOCK\]\)", sram):
        failures.append("sram_ctrl.sv: sram_clk is not an ODDRX1F on clk_fast that rises in the middle of the lane cycle")
    if not re.search(r"IDDRX1F\s+u_iddr\s*\([^;]*\.SCLK\(clk_fast\)[^;]*\.Q0\(\),\s*\.Q1\(dq_in", sram):
        failures.append("sram_ctrl.sv: read data are not the falling-edge sample of an IDDRX1F on clk_fast")
    oddr_clocks = set(re.findall(r"ODDRX1F\s+\w+\s*\(\s*\.SCLK\((\w+)\)", sram))
    if oddr_clocks != {"clk_fast"} or \
            not re.search(r"always_ff @\(posedge clk_fast\) release_q <=", text("sram_ctrl.sv")):
        failures.append("sram_ctrl.sv: not every SRAM output and tristate register is on clk_fast")
    if not re.search(r"BB\s+u_pad\s*\([^;]*\.T\(dq_release\[i\]\)", sram) or \
            "syn_useioff" not in (root / "flow" / "synth.tcl").read_text():
        failures.append("sram_ctrl.sv: the data pins' tristate control is not the release register "
                        "packed into the I/O cell, which table 'Write then read, one idle cycle' assumes")

    # An open term stands for a missing data delay, so it must go when the delay arrives.
    for name, needle, title in (("seed_rx.sv", "DELAYF", "Seed link at the FPGA pins"),
                                ("eth_rgmii_rx.sv", 'DEL_MODE("SCLK_CENTERED")', "RGMII receive at the FPGA pins")):
        has_delay = needle in text(name)
        has_open = any("open" in row[1:-1] for row in tables.get(title, {"rows": []})["rows"])
        if has_delay == has_open:
            state = f"has {needle}" if has_delay else f"has no {needle}"
            failures.append(f"{name} {state}, so table '{title}' {'must not' if has_delay else 'must'} keep an open term")
    return failures


# BUDGET TABLES
def margin_label(placeholders):
    if "open" in placeholders:
        return "Margin before the open terms"
    if "make full" in placeholders:
        return "Margin before the routed terms"
    return "Margin"


def check_budget(title, table, design, seen, failures, unmet):
    header, rows = table["header"], table["rows"]
    if header[-1] != "Source" or len(header) < 3:
        raise CheckError(f"table '{title}': last column must be Source")
    columns = header[1:-1]
    sums = [0.0] * len(columns)
    before_routed = [0.0] * len(columns)
    routed_terms = {}
    placeholders = set()
    for row in rows[:-1]:
        term, values, source = row[0], row[1:-1], row[-1]
        where = f"table '{title}', row '{term}'"
        if source not in SOURCES:
            failures.append(f"{where}: source '{source}' is none of {', '.join(SOURCES)}")
            continue
        if source in PLACEHOLDERS:
            if any(value != source for value in values):
                failures.append(f"{where}: a {source} row holds '{source}' in every column")
            placeholders.add(source)
            continue
        numbers = [number(value, where) for value in values]
        for column, value in enumerate(numbers):
            sums[column] += value
            if source != "routed":
                before_routed[column] += value
        if source == "routed":
            routed_terms[term] = numbers

        if source == "design":
            key = next((k for k in design if k[0] == title and term.startswith(k[1])), None)
            if key is None:
                failures.append(f"{where}: design figure not derived by the check")
                continue
            seen.add(key)
            if not all(close(a, b) for a, b in zip(numbers, design[key])):
                failures.append(f"{where}: {values}, the RTL and LPF give {[f'{v:.2f}' for v in design[key]]}")
        elif source in ("data sheet", "technical note"):
            names = [name for name in CITED if name in term]
            if len(names) != 1:
                failures.append(f"{where}: cited figure names no single reference structure")
            else:
                cited_source, cited = CITED[names[0]]
                if cited_source != source or not all(close(a, b) for a, b in zip(numbers, cited)):
                    failures.append(f"{where}: {values} from {source}, the {cited_source} gives {list(cited)}")

    label, *margins = rows[-1][:-1]
    expected_label = margin_label(placeholders)
    if label != expected_label:
        failures.append(f"table '{title}': last row '{label}', expected '{expected_label}'")
    for column, cell, total in zip(columns, margins, sums):
        value = number(cell, f"table '{title}', margin")
        if not close(value, total):
            failures.append(f"table '{title}': {column} margin {cell}, the terms add up to {total:.2f}")
        elif value < 0:
            unmet.append(f"table '{title}': {column} margin {cell} ns")
    return {"before_routed": dict(zip(columns, before_routed)), "routed": routed_terms}


# ASSUMED SRAM FIGURES
def sram_failures(tables):
    failures = []
    figures = tables.get("Assumed SRAM and pad figures")
    if figures is None:
        return ["no table 'Assumed SRAM and pad figures'"]
    assumed = {}
    for name, values in figures["rows"]:
        cells = [number(v.strip(), f"assumed figure '{name}'") for v in values.split(",")]
        assumed[name] = cells
    try:
        output_kq, output_hold = assumed["tKHQV, tKHQX"]
        low_z, high_z = assumed["tKHQX1, tKHQZ"]
        setup, hold = assumed["tAVKH and tDVKH, tKHAX and tKHDX"]
        pad_fast, pad_slow = assumed["FPGA clock edge to pad, LVCMOS33, fastest and slowest, also output enable and disable"]
        input_setup, input_hold = assumed["FPGA input register setup and hold at the pad"]
        (board,) = assumed["Board trace each way"]
        (banks,) = assumed["Skew of a tx_fast I/O cell in bank 1 against one in bank 0"]
    except (KeyError, ValueError):
        return ["table 'Assumed SRAM and pad figures': rows or value counts changed"]

    uses = {
        "Address, control and write data at the SRAM": {
            "SRAM setup and hold": (-setup, -hold),
            "Data in bank 1 against the clock in bank 0": (-banks, -banks),
        },
        "Read data at the FPGA": {
            "FPGA clock edge to ``sram_clk`` pad": (-pad_slow, pad_fast),
            "Board, ``sram_clk`` to the SRAM": (-board, board),
            "SRAM tKHQV and tKHQX": (-output_kq, output_hold),
            "Board, SRAM to FPGA": (-board, board),
            "FPGA input register setup and hold": (-input_setup, -input_hold),
            "Capture in bank 1 against ``sram_clk`` in bank 0": (-banks, -banks),
        },
        "Write then read, one idle cycle": {
            "FPGA clock edge to ``sram_clk`` pad, fastest": (pad_fast,),
            "Board, ``sram_clk`` to the SRAM": (board,),
            "SRAM tKHQX1": (low_z,),
            "FPGA output disable, slowest": (-pad_slow,),
            "Board, FPGA to the SRAM": (-board,),
            "Release registers in bank 1 against ``sram_clk`` in bank 0": (-banks,),
        },
        "Read then write, one idle cycle": {
            "FPGA clock edge to ``sram_clk`` pad, slowest": (-pad_slow,),
            "Board, ``sram_clk`` to the SRAM": (-board,),
            "SRAM tKHQZ": (-high_z,),
            "FPGA output enable, fastest": (pad_fast,),
            "Board, SRAM to FPGA": (-board,),
            "Release registers in bank 1 against ``sram_clk`` in bank 0": (-banks,),
        },
    }
    for title, terms in uses.items():
        table = tables.get(title)
        if table is None:
            failures.append(f"no table '{title}'")
            continue
        for prefix, expected in terms.items():
            row = next((r for r in table["rows"] if r[0].startswith(prefix)), None)
            if row is None:
                failures.append(f"table '{title}': no row '{prefix}'")
                continue
            got = [number(v, f"table '{title}', row '{row[0]}'") for v in row[1:-1]]
            if not all(close(a, b) for a, b in zip(got, expected)):
                failures.append(f"table '{title}', row '{row[0]}': {row[1:-1]}, the assumed figures give "
                                f"{[f'{v:.2f}' for v in expected]}")
    return failures


# DUTY CYCLE
# The lane's falling edges carry the same duty-cycle figure as the SRAM read.
def duty_cycle_failures(tables):
    terms = {
        "Read data at the FPGA": "tx_fast duty-cycle error",
        "Output lane at the receiver": "Duty-cycle error of tx_fast90 against tx_fast",
    }
    failures, found = [], {}
    for title, prefix in terms.items():
        row = next((r for r in tables.get(title, {"rows": []})["rows"] if r[0].startswith(prefix)), None)
        if row is None:
            failures.append(f"table '{title}': no row '{prefix}'")
            continue
        found[title] = [number(v, f"table '{title}', row '{row[0]}'") for v in row[1:-1]]
    values = [v for cells in found.values() for v in cells]
    if values and not all(close(v, values[0]) for v in values):
        failures.append(f"duty-cycle terms differ: {found}")
    return failures


# ROUTED FIGURES
def routed_failures(tables, totals):
    failures = []
    table = tables.get("Routed figures")
    if table is None:
        raise CheckError("no table 'Routed figures'")
    if table["header"] != ["Path", "Clock", "Budget (ns)", "Routed (ns)"]:
        raise CheckError(f"table 'Routed figures': columns {table['header']}")
    for title in ("Output lane at the receiver",):
        if title not in totals:
            raise CheckError(f"no budget table '{title}'")
    tied = {
        "Skew of tx_fast90 against tx_fast": "Output lane at the receiver",
    }
    # A tied row's budget is what its table leaves before the routed term, and a filled
    # figure must stand in that table as the same term with a minus sign.
    placeholders = 0
    for path, _, budget_cell, routed in table["rows"]:
        budget = number(budget_cell, f"routed row '{path}'")
        for prefix, title in tied.items():
            if not path.startswith(prefix):
                continue
            margin = min(totals[title]["before_routed"].values())
            if not close(budget, margin):
                failures.append(f"routed row '{path}': budget {budget_cell}, its table leaves {margin:.2f}")
            terms = totals[title]["routed"]
            if routed != "make full":
                if len(terms) != 1 or not all(close(v, -number(routed, path)) for v in next(iter(terms.values()))):
                    failures.append(f"routed row '{path}': {routed} ns is not the routed term of table '{title}'")
            elif terms:
                failures.append(f"routed row '{path}': placeholder, but table '{title}' has a routed term")
        if routed == "make full":
            placeholders += 1
        elif number(routed, f"routed row '{path}'") > budget + TOLERANCE:
            failures.append(f"routed row '{path}': {routed} ns over its budget of {budget_cell} ns")
    return failures, placeholders


def main():
    parser = argparse.ArgumentParser(description="Recompute the I/O timing budgets of doc/io_timing.rst.")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "io_timing.rst")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--require-closed", action="store_true",
                        help="also fail on a negative margin and on a routed placeholder (sign-off)")
    args = parser.parse_args()

    try:
        tables = parse_tables(args.doc)
        design = design_figures(args.root)
        design.update(seed_eye_figures(args.root, tables))
        failures, unmet, totals, seen = [], [], {}, set()
        for title, table in tables.items():
            if table["rows"][-1][0].startswith("Margin"):
                totals[title] = check_budget(title, table, design, seen, failures, unmet)
        for key in set(design) - seen:
            failures.append(f"table '{key[0]}': no design row '{key[1]}'")
        failures += sram_failures(tables)
        failures += duty_cycle_failures(tables)
        routed, placeholders = routed_failures(tables, totals)
        failures += routed
        failures += structure_failures(args.root, tables)
    except (CheckError, KeyError) as error:
        print(f"io_budget: error: {error}", file=sys.stderr)
        print("io_budget: 0 passed, 1 failed")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    for item in unmet:
        print(f"{'FAIL' if args.require_closed else 'NOT MET'} {item}")
    if placeholders:
        print(f"{'FAIL' if args.require_closed else 'OPEN'} {placeholders} routed figures still to fill from make full")

    failed = len(failures) + (len(unmet) + bool(placeholders) if args.require_closed else 0)
    print(f"io_budget: {len(totals)} budget tables, {len(unmet)} margins not met, "
          f"{placeholders} routed placeholders, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
