#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
DEFAULT_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "jroi_top.sv")

PIN_COLUMNS = ["Port", "Ball", "Complement", "Bank", "PIO", "Pair", "Standard", "Dir",
               "VCCIO", "ECLKSYNC", "Function"]
BANK_COLUMNS = ["Bank", "VCCIO", "Pins used", "Pins bonded", "LVDS output pairs", "A/B pairs bonded"]

STANDARD_VCCIO = {
    "LVDS": "2.5",
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}
DIFFERENTIAL = {"LVDS"}
SIDE_BANKS = {2: "right", 3: "right", 6: "left", 7: "left"}
OUTPUT_PAIRS = 20

# clock pins: PCLK inputs of the pin's own bank and GPLL reference inputs
CLOCK_PINS = {
    "clk_machine": "GPLL",
    "seed_clk": "GPLL",
    "hit_clk[0]": "PCLK",
    "hit_clk[1]": "PCLK",
    "hit_clk[2]": "PCLK",
    "hit_clk[3]": "PCLK",
    "rgmii_rxc": "PCLK",
    "eth_clk": "PCLK",
}
FREQUENCY_MHZ = {
    "clk_machine": 40,
    "hit_clk[0]": 200,
    "hit_clk[1]": 200,
    "hit_clk[2]": 200,
    "hit_clk[3]": 200,
    "seed_clk": 200,
    "eth_clk": 125,
    "rgmii_rxc": 125,
}

# Output buffer settings of the single-ended pins, by port name. The SRAM and the RGMII
# transmit pins switch at 100 and 125 MHz into one load each. The slow pins get the weakest
# drive and the slow edge. MDIO is an open bus that idles high.
IO_SETTINGS = {
    "sram_a": "DRIVE=8 SLEWRATE=FAST",
    "sram_adv_ld_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_bw_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_ce_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_cke_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_clk": "DRIVE=8 SLEWRATE=FAST",
    "sram_dq": "DRIVE=8 SLEWRATE=FAST",
    "sram_oe_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_we_n": "DRIVE=8 SLEWRATE=FAST",
    "sram_zz": "DRIVE=8 SLEWRATE=FAST",
    "rgmii_txc": "DRIVE=8 SLEWRATE=FAST",
    "rgmii_txd": "DRIVE=8 SLEWRATE=FAST",
    "rgmii_tx_ctl": "DRIVE=8 SLEWRATE=FAST",
    "phy_mdc": "DRIVE=4 SLEWRATE=SLOW",
    "phy_mdio": "DRIVE=4 SLEWRATE=SLOW PULLMODE=UP",
    "phy_reset_n": "DRIVE=4 SLEWRATE=SLOW",
    "led": "DRIVE=4 SLEWRATE=SLOW",
    "board_reset_n": "PULLMODE=UP",
}


class PlanError(Exception):
    pass


# TABLE READER

def split_bit(port):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", port)
    if not match:
        return None, None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def read_csv_tables(path):
    """Every csv-table of an RST file as (title, header, [(line, fields)])."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")

    tables = []
    index = 0
    while index < len(lines):
        directive = re.match(r"\s*\.\. csv-table::\s*(.*)$", lines[index])
        if not directive:
            index += 1
            continue
        title = directive.group(1).strip()
        header = None
        index += 1
        while index < len(lines) and re.match(r"\s+:", lines[index]):
            option = re.match(r"\s+:header:\s*(.*)$", lines[index])
            if option:
                header = [field.strip() for field in next(csv.reader([option.group(1)]))]
            index += 1
        body = []
        while index < len(lines) and (lines[index].strip() == "" or lines[index][0] in " \t"):
            if lines[index].strip():
                fields = [field.strip() for field in next(csv.reader([lines[index].strip()]))]
                body.append((index + 1, fields))
            index += 1
        tables.append((title, header, body))
    return tables


def read_pin_table(path, faults):
    tables = read_csv_tables(path)
    pin_tables = [t for t in tables if t[1] and t[1][0] == "Port"]
    bank_tables = [t for t in tables if t[1] and t[1][0] == "Bank"]
    if len(pin_tables) != 1:
        raise PlanError(f"{path}: expected one csv-table with a Port column, found {len(pin_tables)}")
    title, header, body = pin_tables[0]
    if header != PIN_COLUMNS:
        raise PlanError(f"{path}: pin table columns are {header}, expected {PIN_COLUMNS}")

    rows = []
    for line, fields in body:
        if len(fields) != len(PIN_COLUMNS):
            faults.append(f"{path}:{line}: unparsed row, {len(fields)} fields instead of {len(PIN_COLUMNS)}")
            continue
        row = dict(zip(PIN_COLUMNS, fields))
        row["line"] = line
        if split_bit(row["Port"])[0] is None:
            faults.append(f"{path}:{line}: unparsed port name '{row['Port']}'")
            continue
        if not re.fullmatch(r"\d", row["Bank"]):
            faults.append(f"{path}:{line}: {row['Port']}: unparsed bank '{row['Bank']}'")
            continue
        row["Bank"] = int(row["Bank"])
        rows.append(row)

    banks = None
    if len(bank_tables) == 1 and bank_tables[0][1] == BANK_COLUMNS:
        banks = {}
        for line, fields in bank_tables[0][2]:
            if len(fields) != len(BANK_COLUMNS) or not all(re.fullmatch(r"\d+", f) for f in fields[2:]) \
                    or not re.fullmatch(r"\d", fields[0]):
                faults.append(f"{path}:{line}: unparsed bank table row")
                continue
            banks[int(fields[0])] = [fields[1]] + [int(f) for f in fields[2:]]
    else:
        faults.append(f"{path}: expected one bank table with columns {BANK_COLUMNS}")
    return rows, banks


# RTL PORT LIST

def strip_sim_bus(text, path):
    out = []
    depth = 0
    skipping = 0
    for number, line in enumerate(text.splitlines(), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|else|elsif|endif)\b\s*(\w*)", line)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                depth += 1
                if skipping:
                    skipping += 1
                elif word == "ifdef" and name == "JROI_SIM_BUS":
                    skipping = 1
                else:
                    raise PlanError(f"{path}:{number}: conditional on {name} in the port list is not understood")
            elif word == "endif":
                depth -= 1
                if skipping:
                    skipping -= 1
            elif skipping == 1:
                raise PlanError(f"{path}:{number}: `{word} inside the JROI_SIM_BUS block is not understood")
            continue
        if not skipping:
            out.append(line)
    if depth:
        raise PlanError(f"{path}: unbalanced `ifdef")
    return "\n".join(out)


def closing_parenthesis(text, opening, path):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise PlanError(f"{path}: unbalanced parentheses in module jroi_top")


def read_ports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    start = re.search(r"\bmodule\s+jroi_top\b\s*(#\s*\()?", text)
    if not start:
        raise PlanError(f"{path}: no module jroi_top found")
    index = start.end()
    if start.group(1):
        index = closing_parenthesis(text, index - 1, path)
    opening = text.find("(", index)
    if opening < 0:
        raise PlanError(f"{path}: no port list of module jroi_top found")
    body = text[opening + 1:closing_parenthesis(text, opening, path) - 1]
    first_line = text.count("\n", 0, opening)
    body = strip_sim_bus("\n" * first_line + body, path)

    ports = []
    direction = None
    for item in body.split(","):
        tokens = item.split()
        if not tokens:
            continue
        declaration = re.fullmatch(
            r"\s*(?:(input|output|inout)\s+)?(?:(logic|wire|reg|tri)\s+)?(?:signed\s+)?"
            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*", item)
        if not declaration:
            raise PlanError(f"{path}: cannot parse port declaration '{' '.join(tokens)}'")
        new_direction, _, msb, lsb, name = declaration.groups()
        direction = new_direction or direction
        if direction is None:
            raise PlanError(f"{path}: port {name} has no direction")
        short = {"input": "in", "output": "out", "inout": "inout"}[direction]
        if msb is None:
            ports.append((name, short))
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                ports.append((f"{name}[{bit}]", short))
    return ports


# DEVICE DATABASE

def load_iodb(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except OSError as error:
        raise PlanError(f"cannot read the I/O database {path}: {error.strerror}")
    except ValueError as error:
        raise PlanError(f"cannot parse the I/O database {path}: {error}")
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"{path} has no package {PACKAGE}")

    metadata = {(p["col"], p["row"], p["pio"]): p for p in database["pio_metadata"]}
    balls = {}
    for ball, place in database["packages"][PACKAGE].items():
        key = (place["col"], place["row"], place["pio"])
        if key not in metadata:
            raise PlanError(f"{path}: ball {ball} has no PIO metadata")
        balls[ball] = {
            "bank": metadata[key]["bank"],
            "pio": place["pio"],
            "site": (place["col"], place["row"]),
            "function": metadata[key].get("function", ""),
        }
    by_site = {(b["site"], b["pio"]): name for name, b in balls.items()}
    partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}
    for b in balls.values():
        b["partner"] = by_site.get((b["site"], partner_pio[b["pio"]]))
    return balls


# CHECKS

def check_plan(rows, banks_documented, ports, balls):
    faults = []
    notes = []

    # port coverage
    port_dirs = dict(ports)
    seen = {}
    for row in rows:
        if row["Port"] in seen:
            faults.append(f"{row['Port']}: two rows (lines {seen[row['Port']]} and {row['line']})")
        seen.setdefault(row["Port"], row["line"])
        if row["Port"] not in port_dirs:
            faults.append(f"{row['Port']}: row for no port of jroi_top")
        elif row["Dir"] != port_dirs[row["Port"]]:
            faults.append(f"{row['Port']}: direction {row['Dir']} in the table, {port_dirs[row['Port']]} in the RTL")
    for port, _ in ports:
        if port not in seen:
            faults.append(f"{port}: port of jroi_top without a row")

    # balls and pairs
    owner = {}
    good = []
    for row in rows:
        port = row["Port"]
        ball = balls.get(row["Ball"])
        if ball is None:
            faults.append(f"{port}: ball {row['Ball']} is not a {PACKAGE} ball")
            continue
        standard = row["Standard"]
        if standard not in STANDARD_VCCIO:
            faults.append(f"{port}: unknown I/O standard {standard}")
            continue
        if row["Dir"] not in ("in", "out", "inout"):
            faults.append(f"{port}: unknown direction {row['Dir']}")
            continue
        if row["Bank"] != ball["bank"]:
            faults.append(f"{port}: ball {row['Ball']} is in bank {ball['bank']}, the table says {row['Bank']}")
        if row["PIO"] != ball["pio"]:
            faults.append(f"{port}: ball {row['Ball']} is PIO {ball['pio']}, the table says {row['PIO']}")
        pair = "A/B" if ball["pio"] in "AB" else "C/D"
        if row["Pair"] != pair:
            faults.append(f"{port}: ball {row['Ball']} is on an {pair} pair, the table says {row['Pair']}")
        if row["Function"] != ball["function"]:
            shown = ball["function"] or "none"
            faults.append(f"{port}: ball {row['Ball']} has special function {shown}, "
                          f"the table says {row['Function'] or 'none'}")

        used = [row["Ball"]]
        if standard in DIFFERENTIAL:
            if ball["pio"] not in "AC":
                faults.append(f"{port}: differential true pin {row['Ball']} is PIO {ball['pio']}, not A or C")
            if not row["Complement"]:
                faults.append(f"{port}: {standard} needs a complement ball")
            elif row["Complement"] != ball["partner"]:
                faults.append(f"{port}: complement {row['Complement']} is not the pair partner of "
                              f"{row['Ball']} (which is {ball['partner']})")
            else:
                used.append(row["Complement"])
        elif row["Complement"]:
            faults.append(f"{port}: single-ended {standard} has a complement ball {row['Complement']}")

        for name in used:
            if name in owner:
                faults.append(f"ball {name} is used twice, by {owner[name]} and {port}")
            else:
                owner[name] = port
        row["_used"] = used
        good.append(row)

    # bank voltages
    vccio = {}
    for row in good:
        vccio.setdefault(row["Bank"], {}).setdefault(row["VCCIO"], []).append(row["Port"])
        need = STANDARD_VCCIO[row["Standard"]]
        if row["VCCIO"] != need:
            faults.append(f"{row['Port']}: {row['Standard']} needs VCCIO {need}, bank {row['Bank']} "
                          f"is at {row['VCCIO']}")
    for bank, levels in sorted(vccio.items()):
        if len(levels) > 1:
            listing = ", ".join(f"{level} at {levels[level][0]}" for level in sorted(levels))
            faults.append(f"bank {bank} has two VCCIOs: {listing}")

    # lvds outputs
    output_pairs = 0
    for row in good:
        if row["Standard"] in DIFFERENTIAL and row["Dir"] == "out":
            output_pairs += 1
            if row["Pair"] != "A/B" or balls[row["Ball"]]["pio"] != "A":
                faults.append(f"{row['Port']}: LVDS output on ball {row['Ball']} is not on an A/B pair")
            if row["Bank"] not in SIDE_BANKS:
                faults.append(f"{row['Port']}: LVDS output in bank {row['Bank']}, outside banks 2, 3, 6 and 7")
        elif row["Standard"] in DIFFERENTIAL and row["Pair"] == "A/B":
            notes.append(f"{row['Port']}: LVDS input on an A/B pair")
    if output_pairs != OUTPUT_PAIRS:
        faults.append(f"{output_pairs} LVDS output pairs, the plan needs {OUTPUT_PAIRS}")

    # clock pins
    by_port = {row["Port"]: row for row in good}
    for port, kind in CLOCK_PINS.items():
        row = by_port.get(port)
        if row is None:
            continue
        function = balls[row["Ball"]]["function"]
        if kind == "PCLK":
            match = re.fullmatch(r"PCLKT(\d)_\d", function)
            if not match or int(match.group(1)) != row["Bank"]:
                faults.append(f"{port}: clock on ball {row['Ball']} is not a PCLK pin of bank {row['Bank']}")
        elif not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            faults.append(f"{port}: PLL reference on ball {row['Ball']} is not a GPLL input")

    # hit links and edge clocks
    eclk = {}
    for row in good:
        name, bit = split_bit(row["Port"])
        if name == "hit_clk":
            if row["ECLKSYNC"] not in ("0", "1"):
                faults.append(f"{row['Port']}: ECLKSYNC index must be 0 or 1, the table says '{row['ECLKSYNC']}'")
            elif row["Bank"] not in SIDE_BANKS:
                faults.append(f"{row['Port']}: bank {row['Bank']} has no ECLKSYNC")
            else:
                eclk.setdefault((SIDE_BANKS[row["Bank"]], row["ECLKSYNC"]), []).append(row["Port"])
        elif row["ECLKSYNC"]:
            faults.append(f"{row['Port']}: ECLKSYNC index on a pin that is not a hit link clock")
        if name == "hit_data" and f"hit_clk[{bit // 3}]" in by_port:
            clock = by_port[f"hit_clk[{bit // 3}]"]
            if clock["Bank"] != row["Bank"]:
                faults.append(f"{row['Port']}: in bank {row['Bank']}, the clock of hit link {bit // 3} "
                              f"is in bank {clock['Bank']}")
    for (side, index), links in sorted(eclk.items()):
        if len(links) > 1:
            faults.append(f"DR-11: {' and '.join(links)} on the {side} side both use ECLKSYNC {index}")

    # nextpnr gives each bank's edge clocks the lowest free index. A link alone in its bank gets
    # ECLKSYNC 1 only through the left bridge, which drives ECLK1 (the right bridge drives ECLK0).
    links_in_bank = {}
    for row in good:
        if split_bit(row["Port"])[0] == "hit_clk" and row["Bank"] in SIDE_BANKS:
            links_in_bank.setdefault(row["Bank"], []).append(row)
    for bank, links in sorted(links_in_bank.items()):
        if len(links) > 2:
            faults.append(f"bank {bank} has {len(links)} hit link clocks and only two ECLKSYNC")
        elif len(links) == 1 and links[0]["ECLKSYNC"] == "1" and SIDE_BANKS[bank] == "right":
            faults.append(f"{links[0]['Port']}: alone in bank {bank}, nextpnr can only give it ECLKSYNC 0")
        elif len(links) == 1 and links[0]["ECLKSYNC"] == "1":
            notes.append(f"{links[0]['Port']}: alone in bank {bank} at ECLKSYNC 1, its ECLKSYNCB must be fed "
                         f"through ECLKBRIDGECS")

    # bank use
    counts = {}
    for bank in sorted({b["bank"] for b in balls.values()}):
        bonded = [b for b in balls.values() if b["bank"] == bank]
        pairs = sum(1 for b in bonded if b["pio"] == "A" and b["partner"])
        used = sum(len(r["_used"]) for r in good if r["Bank"] == bank)
        lvds_out = sum(1 for r in good if r["Bank"] == bank and r["Standard"] in DIFFERENTIAL and r["Dir"] == "out")
        level = next(iter(vccio[bank])) if len(vccio.get(bank, {})) == 1 else ""
        counts[bank] = [level, used, len(bonded), lvds_out, pairs]
    if banks_documented is not None:
        for bank in sorted(set(counts) | set(banks_documented)):
            if banks_documented.get(bank) != counts.get(bank):
                faults.append(f"bank table row for bank {bank} reads {describe_bank(banks_documented.get(bank))}, "
                              f"the pin table gives {describe_bank(counts.get(bank))}")
    return faults, notes, counts


def describe_bank(entry):
    if entry is None:
        return "nothing"
    level, used, bonded, lvds_out, pairs = entry
    return (f"VCCIO {level or 'none'}, {used} of {bonded} pins, {lvds_out} LVDS output pairs, "
            f"{pairs} A/B pairs")


def print_counts(counts):
    print("bank  vccio  used  bonded  lvds-out  A/B-pairs")
    for bank, (level, used, bonded, lvds_out, pairs) in sorted(counts.items()):
        print(f"{bank:>4}  {level or '-':>5}  {used:>4}  {bonded:>6}  {lvds_out:>8}  {pairs:>9}")
    used = sum(c[1] for c in counts.values())
    bonded = sum(c[2] for c in counts.values())
    print(f"total I/O used {used} of {bonded}")


def validated_plan(args):
    faults = []
    rows, banks = read_pin_table(args.table, faults)
    ports = read_ports(args.rtl)
    balls = load_iodb(args.iodb)
    check_faults, notes, counts = check_plan(rows, banks, ports, balls)
    return rows, faults + check_faults, notes, counts


# LPF WRITER

def interface_of(port):
    name, bit = split_bit(port)
    if name == "clk_machine":
        return (0, "MACHINE CLOCK")
    if name == "hit_clk":
        return (1 + bit, f"HIT LINK {bit}")
    if name == "hit_data":
        return (1 + bit // 3, f"HIT LINK {bit // 3}")
    if name.startswith("seed_"):
        return (5, "SEED LINK")
    if name == "lane_clk":
        return (6 + bit, f"OUTPUT LANE {bit}")
    if name == "lane_data":
        return (6 + bit // 4, f"OUTPUT LANE {bit // 4}")
    if name == "eth_clk" or name.startswith("rgmii_") or name.startswith("phy_"):
        return (10, "ETHERNET PHY")
    if name.startswith("sram_"):
        return (11, "SRAM")
    return (12, "BOARD")


def write_lpf(rows, table_path, output):
    groups = {}
    for row in rows:
        groups.setdefault(interface_of(row["Port"]), []).append(row)

    # Name the table from the repository root, so the output does not depend on the caller.
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    table_name = os.path.relpath(os.path.abspath(table_path), root)
    lines = [
        f"# Generated by tools/pinplan.py from the pin table in {table_name}. Do not edit.",
        f"# Regenerate with: tools/pinplan.py lpf {table_name} -o constraints/jroi.lpf",
    ]
    for key in sorted(groups):
        lines += ["", f"# {key[1]}"]
        for row in groups[key]:
            if row["Port"] in FREQUENCY_MHZ:
                lines.append(f'FREQUENCY PORT "{row["Port"]}" {FREQUENCY_MHZ[row["Port"]]} MHZ;')
        for row in groups[key]:
            attributes = f"IO_TYPE={row['Standard']}"
            if row["Standard"] in DIFFERENTIAL and row["Dir"] == "in" and row["Bank"] in SIDE_BANKS \
                    and row["VCCIO"] == "2.5":
                attributes += " DIFFRESISTOR=100"
            settings = IO_SETTINGS.get(split_bit(row["Port"])[0])
            if settings is None and row["Standard"] not in DIFFERENTIAL and row["Dir"] != "in":
                raise PlanError(f"{row['Port']}: single-ended output without drive and slew settings")
            if settings is not None:
                attributes += " " + settings
            lines.append(f'LOCATE COMP "{row["Port"]}" SITE "{row["Ball"]}";')
            lines.append(f'IOBUF PORT "{row["Port"]}" {attributes};')
    text = "\n".join(lines) + "\n"

    temporary = output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, output)


# PIN TEST DESIGN

def bridged_links(rows):
    """Hit links that reach ECLKSYNC 1 alone in a left bank, through ECLKBRIDGECS."""
    clocks = [r for r in rows if split_bit(r["Port"])[0] == "hit_clk"]
    result = []
    for row in clocks:
        alone = sum(1 for r in clocks if r["Bank"] == row["Bank"]) == 1
        if alone and row["ECLKSYNC"] == "1" and SIDE_BANKS.get(row["Bank"]) == "left":
            result.append(split_bit(row["Port"])[1])
    return result


STUB_TEMPLATE = """\
module jroi_top (
{ports}
);
  wire core, tx_fast, main_lock, seed_fast;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(10), .CLKOS2_DIV(4), .CLKOS2_ENABLE("ENABLED"),
            .FEEDBK_PATH("CLKOP"))
    main_pll (.CLKI(clk_machine), .CLKFB(core), .CLKOP(core), .CLKOS2(tx_fast), .LOCK(main_lock),
              .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
              .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
              .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(4), .FEEDBK_PATH("CLKOP"))
    seed_pll (.CLKI(seed_clk), .CLKFB(seed_fast), .CLKOP(seed_fast), .RST(1'b0), .STDBY(1'b0),
              .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
              .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
              .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  reg seed_sample;
  always @(posedge seed_fast) seed_sample <= seed_data;

  reg [3:0] link_parity;
  genvar k, i;
  generate for (k = 0; k < 4; k = k + 1) begin : link
    wire edge_in, edge_clock, slow_clock;
    wire [11:0] q;
    if ({bridged}) begin : bridge
      ECLKBRIDGECS bridge_cell (.CLK0(hit_clk[k]), .CLK1(hit_clk[k]), .SEL(1'b0), .ECSOUT(edge_in));
    end else begin : direct
      assign edge_in = hit_clk[k];
    end
    ECLKSYNCB sync (.ECLKI(edge_in), .STOP(1'b0), .ECLKO(edge_clock));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(slow_clock));
    for (i = 0; i < 3; i = i + 1) begin : pair
      IDDRX2F ddr (.D(hit_data[3*k+i]), .SCLK(slow_clock), .ECLK(edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
                   .Q0(q[4*i]), .Q1(q[4*i+1]), .Q2(q[4*i+2]), .Q3(q[4*i+3]));
    end
    always @(posedge slow_clock) link_parity[k] <= ^q;
  end endgenerate

  reg [{width}:0] state;
  wire mixed = ^{{link_parity, seed_sample, {inputs}}};
  always @(posedge core) state <= {{state[{width_less}:0], mixed ^ state[{width}]}};

  generate for (i = 0; i < 20; i = i + 1) begin : lane
    wire q;
    ODDRX1F ddr (.D0(state[i]), .D1(state[i+20]), .SCLK(tx_fast), .RST(1'b0), .Q(q));
    if (i < 4) begin : clock_pin
      assign lane_clk[i] = q;
    end else begin : data_pin
      assign lane_data[i-4] = q;
    end
  end endgenerate

{assigns}
endmodule
"""


def write_stub(ports, rows, output):
    widths = {}
    directions = {}
    for port, direction in ports:
        name, bit = split_bit(port)
        widths[name] = max(widths.get(name, -1), -1 if bit is None else bit)
        directions[name] = direction
    declarations = []
    for name, msb in widths.items():
        kind = {"in": "input", "out": "output", "inout": "inout"}[directions[name]]
        declarations.append(f"  {kind} {'[%d:0] ' % msb if msb >= 0 else ''}{name}")

    special = {"clk_machine", "seed_clk", "seed_data", "hit_clk", "hit_data", "lane_clk", "lane_data"}
    inputs = [n for n in widths if directions[n] in ("in", "inout") and n not in special]
    outputs = [n for n in widths if directions[n] in ("out", "inout") and n not in special]

    assigns = []
    bit = 0
    state_bits = sum(max(widths[n], 0) + 1 for n in outputs) + 2 * len(outputs) + 40
    for name in outputs:
        width = max(widths[name], 0) + 1
        source = f"state[{bit + width - 1}:{bit}]" if width > 1 else f"state[{bit}]"
        bit += width
        if directions[name] == "inout":
            assigns.append(f"  assign {name} = state[{bit}] ? {source} : {{{width}{{1'bz}}}};")
            bit += 1
        elif name == "led":
            assigns.append(f"  assign {name} = {source} ^ {{{width}{{main_lock}}}};")
        else:
            assigns.append(f"  assign {name} = {source};")

    bridged = " || ".join(f"k == {k}" for k in bridged_links(rows)) or "0"
    text = STUB_TEMPLATE.format(ports=",\n".join(declarations), bridged=bridged, width=state_bits - 1,
                                width_less=state_bits - 2, inputs=", ".join(inputs), assigns="\n".join(assigns))
    with open(output, "w") as handle:
        handle.write(text)


# COMMANDS

def command_check(args):
    rows, faults, notes, counts = validated_plan(args)
    for note in notes:
        print(f"note: {note}")
    print_counts(counts)
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"pin plan check failed: {len(faults)} faults")
        return 1
    print(f"pin plan check passed: {len(rows)} port bits")
    return 0


def command_lpf(args):
    rows, faults, _, _ = validated_plan(args)
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"no LPF written: {len(faults)} faults in the pin table")
        return 1
    missing = [port for port in FREQUENCY_MHZ if port not in {row["Port"] for row in rows}]
    if missing:
        print(f"no LPF written: no row for the clocks {', '.join(missing)}")
        return 1
    write_lpf(rows, args.table, args.output)
    print(f"wrote {args.output}: {len(rows)} port bits")
    return 0


def command_stub(args):
    rows, faults, _, _ = validated_plan(args)
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"no pin test design written: {len(faults)} faults in the pin table")
        return 1
    write_stub(read_ports(args.rtl), rows, args.output)
    print(f"wrote {args.output}: hit links through ECLKBRIDGECS {bridged_links(rows) or 'none'}")
    for row in rows:
        name, bit = split_bit(row["Port"])
        if name == "hit_clk":
            print(f"Promoted 'link[{bit}].edge_clock' to bank {row['Bank']} ECLK{row['ECLKSYNC']}.")
    return 0


def command_ports(args):
    for port, direction in read_ports(args.rtl):
        print(f"{port} {direction}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin table checker and LPF writer")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--rtl", default=DEFAULT_RTL, help="top-level RTL (default rtl/jroi_top.sv)")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", parents=[common], help="check the pin table against the device and the RTL")
    check.add_argument("table")
    check.add_argument("--iodb", default=DEFAULT_IODB)

    lpf = commands.add_parser("lpf", parents=[common], help="write the LPF from a pin table that passes the check")
    lpf.add_argument("table")
    lpf.add_argument("-o", "--output", required=True)
    lpf.add_argument("--iodb", default=DEFAULT_IODB)

    stub = commands.add_parser("stub", parents=[common],
                               help="write a pin test design with the clocking of the plan")
    stub.add_argument("table")
    stub.add_argument("-o", "--output", required=True)
    stub.add_argument("--iodb", default=DEFAULT_IODB)

    commands.add_parser("ports", parents=[common], help="print the port bits of the top level")

    args = parser.parse_args()
    handler = {"check": command_check, "lpf": command_lpf, "stub": command_stub, "ports": command_ports}[args.command]
    try:
        return handler(args)
    except PlanError as error:
        print(f"FAULT: {error}")
        print("pin plan check failed: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
