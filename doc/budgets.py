#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TRELLIS = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F")


class CheckError(Exception):
    pass


def half_up(value, places=0):
    scale = 10 ** places
    magnitude = math.floor(abs(value) * scale + 0.5) / scale
    return math.copysign(magnitude, value) if magnitude else 0.0


def num(value, places=0):
    rounded = half_up(value, places)
    if places == 0:
        return f"{int(rounded):,}"
    return f"{rounded:,.{places}f}"


def ceil_div(a, b):
    return -(-a // b)


# PACKAGE
def read_package(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    params = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        params[name] = int(eval(value, {}, dict(params)))
    widths = {}
    for body, name in re.findall(r"typedef\s+enum\s+logic\s*\[([^\]]+)\]\s*\{[^}]*\}\s*(\w+)\s*;", text):
        high, low = body.split(":")
        widths[name] = int(eval(high, {}, params)) - int(eval(low, {}, params)) + 1
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*(\w+)\s*;", text):
        total = 0
        for field in body.split(";"):
            field = field.strip()
            if not field:
                continue
            match = re.fullmatch(r"(logic|\w+_t)\s*(?:\[([^\]:]+):([^\]]+)\])?\s*\w+", field)
            if not match:
                raise CheckError(f"{path}: cannot parse field '{field}' of {name}")
            kind, high, low = match.groups()
            if kind == "logic":
                total += 1 if high is None else int(eval(high, {}, params)) - int(eval(low, {}, params)) + 1
            elif kind in widths:
                total += widths[kind]
            else:
                raise CheckError(f"{path}: unknown type {kind} in {name}")
        widths[name] = total
    for needed in ("NUM_LINKS", "NUM_LAYERS", "NUM_LANES", "NUM_ENGINES", "NUM_BINS", "NUM_SLOTS",
                   "NUM_COLUMNS", "MAX_BINS_PER_LAYER", "TAG_BITS", "DEADLINE_TICKS"):
        if needed not in params:
            raise CheckError(f"{path}: no localparam {needed}")
    for needed in ("link_word_t", "layer_word_t", "slot_word_t", "lane_entry_t", "bin_base_t", "seed_t"):
        if needed not in widths:
            raise CheckError(f"{path}: no type {needed}")
    return params, widths


def read_constant(path, name):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", path.read_text())
    if not match:
        raise CheckError(f"{path}: no localparam {name}")
    return int(match.group(1))


def read_real(path, name):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    match = re.search(rf"localparam\s+real\s+{name}\s*=\s*([0-9.]+)\s*;", path.read_text())
    if not match:
        raise CheckError(f"{path}: no localparam {name}")
    return float(match.group(1))


def read_pin_timing(root):
    # The testbench's pin offsets, and the copy of them that jroi_model delivery schedules with.
    tb_path = root / "tb" / "tb_top.sv"
    model_path = root / "model" / "jroi_model.h"
    cases_path = root / "model" / "cases.cpp"
    for path in (tb_path, model_path, cases_path):
        if not path.is_file():
            raise CheckError(f"{path}: missing")
    tb_text = tb_path.read_text()
    match = re.search(r"localparam\s+real\s+LINK_OFFSET_NS\s*\[\s*\d+\s*\]\s*=\s*'\{([^}]*)\}\s*;", tb_text)
    if not match:
        raise CheckError(f"{tb_path}: no localparam LINK_OFFSET_NS")
    link_offsets = [float(value) for value in match.group(1).split(",")]
    seed_offset = read_real(tb_path, "SEED_OFFSET_NS")
    model_text = model_path.read_text()
    match = re.search(r"struct\s+PinTiming\s*\{(.*?)\n\};", model_text, re.S)
    if not match:
        raise CheckError(f"{model_path}: no struct PinTiming")
    body = match.group(1)
    model = {}
    offsets = re.search(r"link_offset_ns\s*\{\{([^}]*)\}\}", body)
    if not offsets:
        raise CheckError(f"{model_path}: no link_offset_ns in PinTiming")
    model["link_offsets"] = [float(value) for value in offsets.group(1).split(",")]
    for name in ("seed_offset_ns", "marker_ns", "seed_ns"):
        value = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", body)
        if not value:
            raise CheckError(f"{model_path}: no {name} in PinTiming")
        model[name] = float(value.group(1))
    value = re.search(r"kDeadlineMarginNs\s*=\s*(\d+)\s*;", model_text)
    if not value:
        raise CheckError(f"{model_path}: no kDeadlineMarginNs")
    model["margin_ns"] = float(value.group(1))
    match = re.search(r'name == "full_load_120".*?gen\.heavy_link\s*=\s*(\d+)\s*;', cases_path.read_text(), re.S)
    if not match:
        raise CheckError(f"{cases_path}: no heavy link for full_load_120")
    return {"link_offsets": link_offsets, "seed_offset": seed_offset, "model": model,
            "heavy_link": int(match.group(1))}


# INTERFACE PORTS
def read_ports(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    for table in parse_tables(path):
        if table["header"][:4] == ["Port", "Width", "Dir", "Standard"]:
            ports = []
            for row in table["rows"]:
                if not row[1].isdigit():
                    raise CheckError(f"{path}: port width '{row[1]}' is not a number")
                ports.append({"port": row[0], "width": int(row[1]), "dir": row[2], "standard": row[3]})
            return ports
    raise CheckError(f"{path}: no top-level port table")


def read_formats(path):
    formats = {}
    for table in parse_tables(path):
        match = re.fullmatch(r"(.+) \((\d+) bits\)", table["title"])
        if match:
            formats[match.group(1)] = int(match.group(2))
    for needed in ("Seed record", "Slot marker", "Region header", "Region trailer", "Short hit record",
                   "Long hit record"):
        if needed not in formats:
            raise CheckError(f"{path}: no format table '{needed} (N bits)'")
    return formats


# DEVICE DATABASE
def read_device(path):
    iodb_path = path / "iodb.json"
    grid_path = path / "tilegrid.json"
    for item in (iodb_path, grid_path):
        if not item.is_file():
            raise CheckError(f"{item}: missing")
    iodb = json.loads(iodb_path.read_text())
    package = iodb["packages"]["CABGA554"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    bank_pins = {}
    sites = {}
    for location in package.values():
        info = meta[(location["row"], location["col"], location["pio"])]
        bank_pins[info["bank"]] = bank_pins.get(info["bank"], 0) + 1
        sites.setdefault((info["bank"], location["row"], location["col"]), set()).add(location["pio"])
    true_lvds = sum(1 for (bank, _, _), pios in sites.items() if bank in (2, 3, 6, 7) and {"A", "B"} <= pios)
    grid = json.loads(grid_path.read_text())
    logic_tiles = sum(1 for tile in grid.values() if tile["type"] == "PLC2")
    return {
        "user_io": len(package),
        "true_lvds_pairs": true_lvds,
        "top_bank_pins": bank_pins.get(0, 0) + bank_pins.get(1, 0),
        "lut4": logic_tiles * 8,
    }


# DERIVATIONS
def derive(params, widths, ports, formats, rtl, device):
    tables = {}
    phrases = []

    event_rate = 1e6
    core_mhz = 80.0
    lane_mhz = 100.0
    pair_mbps = 400.0
    slot_core = core_mhz * 1e6 / event_rate
    links = params["NUM_LINKS"]
    layers = params["NUM_LAYERS"]
    lanes = params["NUM_LANES"]
    engines = params["NUM_ENGINES"]

    # HIT LINK
    hit_pairs = 3
    word_bits = 24
    control_words = 3
    link_bits = int(hit_pairs * pair_mbps * 1e6 / event_rate)
    link_words = link_bits // word_bits
    max_hits_link = link_words - control_words
    word_per_core = link_words / slot_core
    tables["Hit link capacity"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Bits per link per event slot", num(link_bits)],
            ["24-bit words per event slot", num(link_words)],
            ["Control words per event (header, trailer, one idle)", num(control_words)],
            ["Hits per link per event, maximum", num(max_hits_link)],
            ["Hits per event over four links, maximum", num(links * max_hits_link)],
        ],
    }
    rows = []
    for hits in (120, 140, links * max_hits_link):
        per_link = hits / links
        words = per_link + control_words
        rows.append([num(hits), num(per_link), num(words), num(words * word_bits),
                     num(100 * words * word_bits / link_bits)])
    tables["Hit link load"] = {
        "header": ["Hits per event", "Hits per link", "Words per link", "Bits per link", "Load (%)"],
        "rows": rows,
    }

    # SEED LINK
    seed_bits = formats["Seed record"]
    marker_bits = formats["Slot marker"]
    seed_symbol = 16
    seed_slot_bits = int(pair_mbps * 1e6 / event_rate)
    seed_used = 4 * seed_bits + marker_bits
    tables["Seed link load"] = {
        "header": ["Item", "Bits"],
        "rows": [
            ["Event slot", num(seed_slot_bits)],
            ["Slot marker", num(marker_bits)],
            ["Four seeds", num(4 * seed_bits)],
            ["Used", num(seed_used)],
            ["Load (%)", num(100 * seed_used / seed_slot_bits)],
            ["Idle symbols left", num((seed_slot_bits - seed_used) // seed_symbol)],
            ["Seeds that fit in one slot", num((seed_slot_bits - marker_bits) // seed_bits)],
        ],
    }

    # LANE
    lane_bits = int(4 * pair_mbps * 1e6 / event_rate)
    header_bits = formats["Region header"]
    trailer_bits = formats["Region trailer"]
    short_bits = formats["Short hit record"]
    long_bits = formats["Long hit record"]
    lane_hits = 30
    rows = []
    for kind, bits in (("short", short_bits), ("long", long_bits)):
        for regions, word in ((4, "four"), (2, "two")):
            framing = regions * (header_bits + trailer_bits)
            total = lane_hits * bits + framing
            rows.append([f"30 {kind}, {word} regions", num(lane_hits * bits), num(framing), num(total),
                         num(100 * total / lane_bits)])
    tables["Lane load"] = {
        "header": ["Case", "Hit bits", "Header and trailer bits", "Total bits", "Load (%)"],
        "rows": rows,
    }
    rows = []
    for regions, word in ((4, "four"), (2, "two")):
        spare = lane_bits - lane_hits * short_bits - regions * (header_bits + trailer_bits)
        rows.append([word, num(spare // (long_bits - short_bits))])
    tables["Lane long-record limit"] = {
        "header": ["Regions per lane", "Long records that fit among 30"],
        "rows": rows,
    }

    # LATENCY
    deadline_core = 2e-6 * core_mhz * 1e6
    if params["DEADLINE_TICKS"] != round(2e-6 * lane_mhz * 1e6):
        raise CheckError("DEADLINE_TICKS in the package is not 2 us of lane cycles")
    lane_to_core = core_mhz / lane_mhz
    ns_per_core = 1e3 / core_mhz
    # Built figures of release 1.5. Core cycles of the query side from the latency test of
    # tb/unit/query (least and most), and the least seed-to-header and trailer-to-header
    # times at the pins from full_load_120 of make fullload.
    step = {"window": 25, "window_least": 19, "pool": 3, "header": 4, "header_least": 3,
            "to_lane": 4, "period": 26, "end": 50}
    seed_to_header_ns = 601.3
    trailer_to_header_ns = 511.4
    seed_to_header = seed_to_header_ns / ns_per_core
    trailer_to_header = trailer_to_header_ns / ns_per_core
    core_least = step["window_least"] + step["pool"] + step["header_least"] + step["to_lane"]
    outside = seed_to_header - core_least

    # Release 1.1 before the query side's cuts, with its least times at the pins from
    # runs/fullload-08.md and runs/fullload-10.md. The trailer-to-header analysis by unit,
    # the E+4 hold and the review's in-order case are taken from these.
    step_11 = dict(step, header=4, header_least=3, to_lane=7)
    seed_to_header_11 = 668.8 / ns_per_core
    trailer_to_header_11 = 736.4 / ns_per_core
    outside_11 = seed_to_header_11 - (step_11["window_least"] + step_11["pool"] +
                                      step_11["header_least"] + step_11["to_lane"])
    # The lane transmitter's cuts take three lane cycles off the steps outside the core.
    lane_cut = 3 * lane_to_core
    if abs(outside - (outside_11 - lane_cut)) > 0.5:
        raise CheckError(f"seed receiver and lane transmitter take {outside:.1f} core cycles "
                         f"at the pins, {outside_11:.1f} in release 1.1 less {lane_cut:.1f}")
    region_lane = (header_bits + lane_hits * short_bits) / 16
    region = region_lane * lane_to_core
    stamp = rtl["stamp_margin"] * lane_to_core
    first_seed_ns = (marker_bits + seed_bits) / pair_mbps * 1e3
    third_seed_ns = (marker_bits + 3 * seed_bits) / pair_mbps * 1e3
    trailer_ns = (max_hits_link + 2) * word_bits / (hit_pairs * pair_mbps) * 1e3
    jitter = step["header"] - step["header_least"]
    own_header = (trailer_ns - first_seed_ns) / ns_per_core + trailer_to_header + jitter
    free_path = outside + step["window"] + step["pool"] + step["header"] + step["to_lane"]
    own_wait = own_header - free_path
    behind_wait = 2 * step["period"]
    cases = [("complete", 0.0, 0.0), ("own", own_wait, 0.0), ("behind", 0.0, behind_wait)]
    totals = [free_path + wait + busy + region + stamp for _, wait, busy in cases]
    tables["Latency budget"] = {
        "header": ["Term (core cycles)", "After its event is complete", "Own slot, 47-hit link",
                   "After complete, behind four released seeds"],
        "rows": [
            ["Seed receiver and lane transmitter, with their crossings"] + [num(outside, 1)] * 3,
            ["Window generator"] + [num(step["window"], 1)] * 3,
            ["Seed pool to dispatch"] + [num(step["pool"], 1)] * 3,
            ["Trailer wait"] + [num(wait, 1) for _, wait, _ in cases],
            ["Engine wait"] + [num(busy, 1) for _, _, busy in cases],
            ["Dispatch to the header at the engine output"] + [num(step["header"], 1)] * 3,
            ["Engine output to the lane port"] + [num(step["to_lane"], 1)] * 3,
            ["Region header and 30 short records"] + [num(region, 1)] * 3,
            ["Margin of the deadline stamp"] + [num(stamp, 1)] * 3,
            ["Total"] + [num(total, 1) for total in totals],
            ["Deadline"] + [num(deadline_core, 1)] * 3,
            ["Slack"] + [num(deadline_core - total, 1) for total in totals],
        ],
    }
    tables["Latency figures"] = {
        "header": ["Step", "Core cycles", "Source"],
        "rows": [
            ["Seed queue to the end of the window generator", f"{step['window_least']} to {step['window']}",
             "tb/unit/query latency"],
            ["Seed pool entry to dispatch, event complete", num(step["pool"]), "tb/unit/query latency"],
            ["Dispatch to the region header at the engine output",
             f"{step['header_least']} to {step['header']}", "tb/unit/query latency"],
            ["Engine output to the lane port", num(step["to_lane"]), "tb/unit/query latency"],
            ["Engine period, full window", num(step["period"]), "tb/unit/query latency"],
            ["Dispatch to the end entry, full window", num(step["end"]), "tb/unit/query latency"],
            ["Seed to region header at the pins, least", num(seed_to_header_ns / ns_per_core, 1),
             "full_load_120"],
            ["Last trailer to region header at the pins, least", num(trailer_to_header_ns / ns_per_core, 1),
             "full_load_120"],
        ],
    }
    own_overlap = totals[1] - deadline_core
    tables["Own-slot wait"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Slot marker and first seed complete at the pins (ns)", num(first_seed_ns)],
            ["Trailer of a 47-hit link complete at the pins (ns)", num(trailer_ns)],
            ["Region header after the seed (core cycles)", num(own_header, 1)],
            ["Slack with records sent while the engine reads (core cycles)", num(-own_overlap, 1)],
            ["Short records cut at the deadline in that case",
             num(max(0, math.ceil(own_overlap / lane_to_core / 2)))],
        ],
    }
    tables["Truncation threshold"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Slack of a seed after its complete event (lane cycles)", num((deadline_core - totals[0]) / lane_to_core, 1)],
        ],
    }
    # The engine allowance of the testbench: two engine periods and the cycle a header can
    # wait for the other bank, on the lane's 10 ns grid.
    allowance_core = behind_wait + jitter
    allowance_ns = math.ceil(allowance_core * ns_per_core / 10) * 10
    if rtl["engine_wait_ns"] != allowance_ns:
        raise CheckError(f"tb/tb_lane_rx.sv: ENGINE_WAIT_NS is {rtl['engine_wait_ns']:g}, "
                         f"the derived allowance {allowance_ns} ns")
    tables["Engine allowance"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Engine periods a ready seed can wait", num(2)],
            ["Engine period (core cycles)", num(step["period"])],
            ["Header behind the other bank (core cycles)", num(jitter)],
            ["Allowance (ns)", num(allowance_ns)],
        ],
    }

    # TRAILER TO HEADER BY UNIT
    # Release 1.1: least times of full_load_120 in runs/fullload-10.md, the trailer at the
    # converter input and the event ready, after the trailer's last bit at the pins. The core
    # steps between them are whole cycles, and the query side and lane transmitter take the rest.
    to_converter_ns = 126.4
    to_ready_ns = 476.4
    unit_steps = [
        ("Hit router, input buffer to the trailer's pop", 1),
        ("Hit router, trailer pop to the marker load", 1),
        ("Router output buffer", 2),
        ("Layer FIFO", 3),
        ("Filing pipeline and cascade to the filed pulse", 13),
        ("Hit router, filed pulse to the event table's ready", 2),
    ]
    converter_steps = 6
    if abs(to_converter_ns + (converter_steps + sum(c for _, c in unit_steps)) * ns_per_core
           - to_ready_ns) > 0.05:
        raise CheckError("the core steps of the trailer do not add up to its ready time")
    after_ready = trailer_to_header_11 - to_ready_ns / ns_per_core
    query_core = step_11["pool"] + step_11["header_least"] + step_11["to_lane"]
    steps_11 = ([to_converter_ns / ns_per_core, converter_steps] + [c for _, c in unit_steps]
                + [query_core, after_ready - query_core])
    # Release 1.5: the trailer probe's steps on the least path of full_load_120, printed to
    # 0.1 cycle, so their sum may differ from the least time by the rounding of two steps.
    steps_15 = [6.5, 5.0, 1.0, 0.0, 1.0, 1.0, 10.0, 1.0, 9.0, 6.4]
    if abs(sum(steps_15) - trailer_to_header) > 0.1:
        raise CheckError(f"the trailer probe's steps add up to {sum(steps_15):.1f} core cycles, "
                         f"the least trailer-to-header time is {trailer_to_header:.1f}")
    # On the directed path the event table turns ready a cycle after the pool entry would.
    query_directed = step["pool"] - 1 + step["header_least"] + step["to_lane"]
    if steps_15[-2] != query_directed:
        raise CheckError(f"the trailer probe times the query side at {steps_15[-2]:.1f} core cycles, "
                         f"the latency test's steps give {query_directed}")
    step_names = (["Link receiver and link FIFO, pins to the converter input", "Local-to-global converter"]
                  + [name for name, _ in unit_steps]
                  + ["Seed pool, engine and engine output to the lane port",
                     "Lane transmitter and its crossing to the header at the pins"])
    tables["Trailer to header by unit"] = {
        "header": ["Unit and step (core cycles)", "Release 1.1", "Release 1.5"],
        "rows": [[name, num(old, 1), num(new, 1)] for name, old, new in zip(step_names, steps_11, steps_15)]
                + [["Total, least", num(trailer_to_header_11, 1), num(trailer_to_header, 1)]],
    }
    available = deadline_core - region - stamp
    arrival = (trailer_ns - first_seed_ns) / ns_per_core
    design_share = trailer_to_header_11 + jitter
    tables["Own-slot loss"] = {
        "header": ["Quantity", "Core cycles"],
        "rows": [
            ["Deadline less the region and the stamp margin", num(available, 1)],
            ["Trailer of a 47-hit link after the first seed, at the pins", num(arrival, 1)],
            ["Trailer to header, least, and the header's wait for the other bank",
             num(design_share, 1)],
            ["Over the deadline", num(arrival + design_share - available, 1)],
            ["Trailer to header that would fit", num(available - arrival - jitter, 1)],
        ],
    }

    # OWN SLOT AT THE FULL-LOAD OFFSETS
    # The forced share of the delivered records comes from jroi_model delivery, which must
    # time the pins as the testbench drives them.
    pins = rtl["pins"]
    symbol_ns = 1e3 / lane_mhz
    margin_ns = rtl["stamp_margin"] * symbol_ns
    marker_ns = marker_bits / pair_mbps * 1e3
    seed_ns = seed_bits / pair_mbps * 1e3
    model = pins["model"]
    if model["link_offsets"] != pins["link_offsets"] or model["seed_offset_ns"] != pins["seed_offset"]:
        raise CheckError(f"jroi_model times the links from {model['link_offsets']} ns and the seed link from "
                         f"{model['seed_offset_ns']:g} ns, the testbench from {pins['link_offsets']} and "
                         f"{pins['seed_offset']:g} ns")
    if (model["marker_ns"], model["seed_ns"], model["margin_ns"]) != (marker_ns, seed_ns, margin_ns):
        raise CheckError(f"jroi_model takes {model['marker_ns']:g} ns a marker, {model['seed_ns']:g} ns a seed "
                         f"and a {model['margin_ns']:g} ns stamp margin, the formats and seed_rx give "
                         f"{marker_ns:g}, {seed_ns:g} and {margin_ns:g} ns")
    header_ns = header_bits / 16 * symbol_ns
    record_ns = short_bits / 16 * symbol_ns
    wait_ns = trailer_to_header_ns + jitter * ns_per_core
    offset_cases = [(first_seed_ns, trailer_ns),
                    (pins["seed_offset"] + first_seed_ns, pins["link_offsets"][pins["heavy_link"]] + trailer_ns)]
    offset_rows = [[], [], [], [], [], [], [], []]
    for seed_at, complete_at in offset_cases:
        after_seed = complete_at - seed_at
        left = 2e3 - margin_ns - after_seed - wait_ns - header_ns
        for row, value in zip(offset_rows, [
                num(seed_at), num(complete_at), num(after_seed), num(wait_ns, 1), num(header_ns),
                num(left, 1), num(math.floor(left / record_ns)),
                num(math.floor((2e3 - margin_ns - after_seed - header_ns) / record_ns))]):
            row.append(value)
    labels = ["First seed's last bit after the slot start (ns)",
              "Last trailer of the 47-hit link after the slot start (ns)",
              "Event complete after the first seed (ns)",
              "Trailer to header, least, and the header's wait for the other bank (ns)",
              "Region header (ns)",
              "Left for records before the deadline less the stamp margin (ns)",
              "Short records that fit",
              "Short records that fit with no latency of the design"]
    tables["Own slot at the full-load offsets"] = {
        "header": ["Quantity", "Own-slot case", "Full-load stimulus"],
        "rows": [[label] + row for label, row in zip(labels, offset_rows)],
    }
    full_seed, full_complete = offset_cases[1]
    phrases += [
        ("spec.rst", f"an own-slot event is complete at {num(full_complete)} ns"),
        ("spec.rst", f"That is {num(full_complete - full_seed)} ns after the first seed ({num(full_seed)} ns)"),
        ("spec.rst", f"where the own-slot case of the budget has {num(trailer_ns - first_seed_ns)} ns"),
    ]

    # The layer release of an own-slot event, taken from the least trailer-to-header time
    # less the steps after the release. The lane side stays in, so it is late, not early.
    # The hold and the scrubber keep the longer time of full_load_120 before the filing
    # changes of runs/fullload-10.md (766.4 ns), which makes the hold later still.
    hold_trailer_to_header = 766.4 / ns_per_core
    release = trailer_ns / ns_per_core + hold_trailer_to_header - query_core
    # In-order dispatch, before the seed pool: a seed third in its slot behind two own-slot
    # seeds that hold both engines until their release.
    in_order_wait = release + step["period"] - (third_seed_ns / ns_per_core + outside + step["window"])
    free_path_11 = outside + step["window"] + step["pool"] + step_11["header"] + step_11["to_lane"]
    in_order_total = free_path_11 + in_order_wait + region + stamp

    # E+4 HOLD
    hold_free = outside + step["window"] + step["pool"] + step["period"]
    release_own = release - slot_core
    # Both engines read for the own-slot seeds of E+3 first, then one reads for E.
    hold_worst = release_own + step["period"] + step["period"]
    tables["E+4 hold"] = {
        "header": ["Case", "Core cycles after the slot boundary"],
        "rows": [
            ["Last legal seed, free engine", num(hold_free, 1)],
            ["Last legal seed behind two own-slot seeds of the slot", num(hold_worst, 1)],
        ],
    }

    # BIN STORE PORTS
    hit_rate_full = 140
    per_layer_full = hit_rate_full / layers
    per_layer_max = links * max_hits_link / layers
    seeds_per_event = 4
    max_bins = params["MAX_BINS_PER_LAYER"]
    reads_b = seeds_per_event * max_bins
    port_a_full = per_layer_full / slot_core
    port_a_max = per_layer_max / slot_core
    tables["Bin-store port use"] = {
        "header": ["Port and load", "Accesses per event slot", "Cycles per event slot", "Use (%)"],
        "rows": [
            ["Port A, 140 M hits/s", num(per_layer_full, 1), num(slot_core), num(100 * port_a_full)],
            ["Port A, 188 M hits/s", num(per_layer_max, 1), num(slot_core), num(100 * port_a_max)],
            ["Port B, two engines, four seeds", num(reads_b), num(slot_core), num(100 * reads_b / slot_core)],
            ["Port B, one engine's slots, two seeds", num(reads_b / engines), num(slot_core / engines),
             num(100 * (reads_b / engines) / (slot_core / engines))],
        ],
    }

    # SCRUBBER
    # Each column has its own pointer. A column is free while its half is not filed, and,
    # as the partner of the filing column, while the cascade is idle. The held switch
    # pattern leaves the second column of one half only the time that the other half is
    # filed after the hold, and the partner's pass ends first because it also gets the hold.
    addresses = params["NUM_BINS"] * params["NUM_COLUMNS"]
    column_addresses = params["NUM_BINS"]
    scrub_cycles = 2 * column_addresses
    wrap = 2 ** params["TAG_BITS"]
    alias_limit = wrap - params["NUM_COLUMNS"]
    switch_drain = 16
    free_average = (2 * slot_core - switch_drain) / (4 * slot_core) / 2
    free_worst = (2 * slot_core - switch_drain - hold_worst) / (4 * slot_core)
    visit_average = scrub_cycles / free_average / slot_core
    visit_worst = scrub_cycles / free_worst / slot_core
    full_scrub = addresses // 2
    tables["Scrubber"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Addresses per column", num(column_addresses)],
            ["Port A cycles per visit of a column (read and invalidate)", num(scrub_cycles)],
            ["Drain after a switch across halves (core cycles)", num(switch_drain)],
            ["Share of time a column is free, average, other half only (%)", num(100 * free_average, 1)],
            ["Share of time a column is free, held switch pattern (%)", num(100 * free_worst, 1)],
            ["Visit period, average (events)", num(visit_average, 1)],
            ["Visit period, held switch pattern (events)", num(visit_worst, 1)],
            ["Tag wrap period (events)", num(wrap)],
            ["Visit needed within (events)", num(alias_limit)],
            ["Margin, held switch pattern", num(alias_limit / visit_worst, 2)],
            ["Full scrub (core cycles)", num(full_scrub)],
            ["Full scrub (us)", num(full_scrub / core_mhz, 1)],
        ],
    }

    # FIFO DEPTHS
    lockstep_timeout = 2 * slot_core
    skew_slots = 1
    pipeline_words = 8
    token_stages = 2 * params["NUM_SLOTS"] + 1
    scrub_drain = 3
    link_fifo_worst = skew_slots * link_words + hold_worst * word_per_core + pipeline_words
    layer_fifo_worst = token_stages + scrub_drain
    # Seeds for events that never open wait until the marker four slots on, at five seeds
    # and one marker a slot, and the seed FIFO, slice, queue, window generator and pool hold
    # them.
    # The two engines then answer them at six cycles each (load, two header entries, the
    # registered close, the end entry and the registered ready beside the pick), while more
    # seeds arrive.
    seeds_per_slot = (seed_slot_bits - marker_bits) // seed_bits
    seed_path = 2 ** rtl["seed_fifo_log2"] + 2 + 16 + 2 + 8
    expired_cycles = 6
    drain = 4 * seeds_per_slot / engines * expired_cycles
    seed_path_worst = 4 * (seeds_per_slot + 1) + math.ceil(drain / (seed_bits / pair_mbps * 1e3 / ns_per_core))
    lane_queue_worst = params["DEADLINE_TICKS"] / 2
    fifo_rows = []
    for name, depth, worst in (("Link FIFO", 512, link_fifo_worst), ("Layer FIFO", 32, layer_fifo_worst),
                               ("Seed path while nothing opens", seed_path, seed_path_worst),
                               ("Lane buffer half", 256, lane_queue_worst)):
        fifo_rows.append([name, num(depth), num(worst), num(depth / worst, 1)])
    tables["FIFO depths"] = {
        "header": ["FIFO", "Depth (words)", "Worst case (words)", "Margin"],
        "rows": fifo_rows,
    }

    # BIN SHARING
    # k other hits share the seeded hit's bin in random order, and the bin keeps the last
    # four, so the seeded hit is lost with probability (k - 3) / (k + 1).
    def sharing_loss(mean):
        return sum(math.exp(-mean) * mean ** k / math.factorial(k) * (k - 3) / (k + 1) for k in range(4, 80))

    tables["Bin sharing"] = {
        "header": ["Other hits in the bin, mean", "Seeded hits lost (%)", "Window efficiency"],
        "rows": [[num(mean, 1), num(100 * sharing_loss(mean), 2), num(1 - sharing_loss(mean), 3)]
                 for mean in (0.5, 1.0, 1.5, 2.0, 3.0)],
    }
    low, high = 0.0, 4.0
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if sharing_loss(middle) < 0.01 else (low, middle)
    phrases.append(("spec.rst", f"at most {num(low, 2)} other hits on average"))

    # SPY
    sram_words = 512 * 1024
    capture_every = 8
    # One part header a record, hits three in two words, a seed in two words, a short lane
    # record in one word, and 5 % more part headers for records split by the merger.
    spy_rows = {}
    spy_events = {}
    regions_per_lane = 4
    extra_headers = 0.05
    for hits in (120, 140):
        link_words = links * (1 + ceil_div(2 * ceil_div(hits, links), 3))
        seed_words = seeds_per_event * (1 + 2)
        lane_words = lanes * (regions_per_lane + lane_hits * hits // 120)
        record = (link_words + seed_words + lane_words) * (1 + extra_headers)
        events = math.floor(sram_words / record)
        spy_events[hits] = events
        spy_rows[hits] = [num(link_words), num(seed_words), num(lane_words), num(record, 1), num(events),
                          num(events * capture_every / 1e3, 1), num(100 * record / (capture_every * lane_mhz))]
    labels = ["Link words (four links)", "Seed words (four seeds)", "Lane words (four lanes)",
              "Words per captured event", "Events in the ring", "Ring period (ms)", "SRAM write use (%)"]
    tables["Spy depth"] = {
        "header": ["Quantity", "120 hits per event", "140 hits per event"],
        "rows": [[label, spy_rows[120][index], spy_rows[140][index]] for index, label in enumerate(labels)],
    }
    frame_words = 256
    payload = frame_words * 5 + 8
    wire = payload + 8 + 20 + 14 + 4 + 8 + 12
    frames = sram_words // frame_words
    tables["Spy readout"] = {
        "header": ["Quantity", "Value"],
        "rows": [
            ["Words per frame", num(frame_words)],
            ["UDP payload (bytes)", num(payload)],
            ["Bytes on the wire per frame", num(wire)],
            ["Frames for the whole ring", num(frames)],
            ["Readout time at 1 Gb/s (ms)", num(frames * wire * 8 / 1e9 * 1e3, 1)],
        ],
    }

    # BLOCK RAM
    def blocks(depth, width, reads=1):
        shapes = [(16384, 1), (8192, 2), (4096, 4), (2048, 9), (1024, 18)]
        if reads == 1:
            shapes.append((512, 36))
        return min(ceil_div(depth, d) * ceil_div(width, w) for d, w in shapes)

    segment_width = 18 + 12 + 14 + 10
    module_width = 13 + 11 + 3 + 9
    pairs = links // 2
    ram_rows = []
    ram_total = 0
    ram_tables = [
        ("Link FIFO", 512, widths["link_word_t"], 1, links),
        ("Segment table", 2048, segment_width, 2, pairs),
        ("Module table", 256, module_width, 2, pairs),
        ("Bin slot", 1024, widths["slot_word_t"] // 2, 2, layers * params["NUM_SLOTS"] * 4),
        ("Layer FIFO", 32, widths["layer_word_t"], 1, layers),
        ("Bin-base table", params["NUM_BINS"], widths["bin_base_t"], 2, layers),
        ("Multicast buffer", 512, widths["lane_entry_t"], 1, engines * lanes),
        ("Lane queue", 512, widths["lane_entry_t"], 1, lanes),
    ]
    ram_each = {}
    # Zero read ports marks a table in LUT RAM.
    for name, depth, width, reads, count in ram_tables:
        each = blocks(depth, width, reads) if reads else 0
        ram_each[name] = each
        ram_total += each * count
        ram_rows.append([name, f"{num(depth)} x {width}", num(reads) if reads else "LUT RAM", num(each), num(count),
                         num(each * count)])
    host_blocks = 4
    ram_total += host_blocks
    ram_rows.append(["Host port request and result RAMs (out of context)", "", "", "", "", num(host_blocks)])
    allowance = 2 + 2
    ram_total += allowance
    ram_rows.append(["Seed and spy (allowance)", "", "", "", "", num(allowance)])
    ram_rows.append(["Total", "", "", "", "", num(ram_total)])
    tables["Block RAM by table"] = {
        "header": ["Table", "Words x bits", "Read ports", "Blocks each", "Count", "Blocks"],
        "rows": ram_rows,
    }
    if widths["slot_word_t"] != 36:
        raise CheckError("slot word is no longer 36 bits")

    lut_device = device["lut4"]
    ram_device = 208
    mult_device = 156
    # Derived block counts of zero are filled in from the table rows below.
    per_unit = [
        ("Hit link receivers", 3600, 4, 4, 0, 0),
        ("Local-to-global converters", 6000, 16, 0, 12, 3 * links),
        ("Layer bin stores with hit router", 13800, 102, 0, 0, 0),
        ("Seed receiver and window generator", 2500, 2, 2, 12, 7),
        ("Region query engines with fine cut", 12000, 8, 0, 64, engines * layers * 2 * 2),
        ("Multicast router and lane transmitters", 6000, 8, 0, 0, 0),
        ("Ethernet host port and register bus", 4000, 6, 4, 0, 0),
        ("Spy capture and SRAM controller", 2500, 2, 2, 0, 0),
    ]
    converter_blocks = pairs * (ram_each["Segment table"] + ram_each["Module table"])
    store_blocks = layers * (params["NUM_SLOTS"] * 4 * ram_each["Bin slot"] + ram_each["Layer FIFO"]
                             + ram_each["Bin-base table"])
    lane_blocks = ram_each["Multicast buffer"] * engines * lanes + ram_each["Lane queue"] * lanes
    per_unit[1] = per_unit[1][:3] + (converter_blocks,) + per_unit[1][4:]
    per_unit[2] = per_unit[2][:3] + (store_blocks,) + per_unit[2][4:]
    per_unit[5] = per_unit[5][:3] + (lane_blocks,) + per_unit[5][4:]
    sums = [sum(unit[index] for unit in per_unit) for index in range(1, 6)]
    if sums[2] != ram_total:
        raise CheckError(f"block RAM per unit ({sums[2]}) and per table ({ram_total}) disagree")
    unit_rows = [[unit[0]] + [num(value) for value in unit[1:]] for unit in per_unit]
    unit_rows.append(["Total"] + [num(value) for value in sums])
    device_row = [lut_device, ram_device, ram_device, mult_device, mult_device]
    unit_rows.append(["Device"] + [num(value) for value in device_row])
    unit_rows.append(["Use (%)"] + [num(100 * s / d) for s, d in zip(sums, device_row)])
    later_ram = ram_total + layers
    later_lut = sums[0] + 3000
    unit_rows.append(["With hit mask and occupancy counters", num(later_lut), "", num(later_ram), "", num(sums[4])])
    unit_rows.append(["Use after the change (%)", num(100 * later_lut / lut_device), "",
                      num(100 * later_ram / ram_device), "", num(100 * sums[4] / mult_device)])
    # LUT4 sites (TRELLIS_COMB) of the out-of-context runs, and the requirements' figure for
    # units without a run. The multicast router is timed with the engines, so the lane
    # transmitter row keeps the whole of its requirements' figure.
    lut_sources = [
        ("Local-to-global converter pairs, 2 x 666", 2 * 666, "runs/ooc-front.md"),
        ("Hit router", 4082, "runs/ooc-front.md"),
        ("Layer bin stores, 6 x 1,618", 6 * 1618, "runs/ooc-store.md"),
        ("Window generator, engines and multicast router", 29467, "runs/ooc-query.md"),
        ("Host port", 2345, "runs/ooc-eth.md"),
        ("Hit link receivers", 3600, "requirements"),
        ("Seed receiver", 2500, "requirements"),
        ("Lane transmitters", 6000, "requirements"),
        ("Spy and SRAM controller", 2500, "requirements"),
    ]
    lut_known = sum(value for _, value, _ in lut_sources)
    tables["LUT4 by source"] = {
        "header": ["Unit", "LUT4", "Source"],
        "rows": [[name, num(value), source] for name, value, source in lut_sources] + [
            ["Total", num(lut_known), ""],
            ["Use of the device (%)", num(100 * lut_known / device["lut4"]), ""],
        ],
    }

    tables["Resources"] = {
        "header": ["Unit", "LUT4", "DP16KD, requirements", "DP16KD, derived", "MULT18X18D, requirements",
                   "MULT18X18D, derived"],
        "rows": unit_rows,
    }

    # PINS
    lvds = [port for port in ports if port["standard"] == "LVDS"]
    pairs = sum(port["width"] for port in lvds)
    output_pairs = sum(port["width"] for port in lvds if port["dir"] == "out")
    user_io = sum(port["width"] * (2 if port["standard"] == "LVDS" else 1) for port in ports)
    sram_pins = sum(port["width"] for port in ports if port["port"].startswith("``sram"))
    tables["Pins and pairs"] = {
        "header": ["Item", "Requirements", "Derived", "Device"],
        "rows": [
            ["LVDS pairs", "38", num(pairs), ""],
            ["LVDS output pairs", "20", num(output_pairs), num(device["true_lvds_pairs"])],
            ["User I/O", "170", num(user_io), num(device["user_io"])],
            ["SRAM pins", "66", num(sram_pins), num(device["top_bank_pins"])],
        ],
    }

    # PLLS
    def pll(ref, fb_div, outputs):
        pfd = ref
        vco = ref * fb_div * outputs[0][1]
        if not 400 <= vco <= 800:
            raise CheckError(f"VCO {vco} MHz outside 400 to 800 MHz")
        cells = {"Input (MHz)": num(ref), "CLKI_DIV": "1", "CLKFB_DIV": num(fb_div), "FEEDBK_PATH": "CLKOP",
                 "PFD (MHz)": num(pfd), "VCO (MHz)": num(vco)}
        for name, divider, degrees in outputs:
            freq = vco / divider
            shift = degrees / 360 * divider
            if shift != int(shift):
                raise CheckError(f"{name}: {degrees} degrees is not a whole VCO cycle")
            text = f"{num(freq)} MHz, DIV {divider}, CPHASE {divider - 1 + int(shift)}"
            cells[name] = text + (f", {degrees} degrees" if degrees else "")
        return cells

    main = pll(40, 2, [("CLKOP", 10, 0), ("CLKOS", 8, 0), ("CLKOS2", 4, 0), ("CLKOS3", 4, 90)])
    seed = pll(200, 1, [("CLKOP", 4, 0), ("CLKOS", 8, 0)])
    names = ["Input (MHz)", "CLKI_DIV", "CLKFB_DIV", "FEEDBK_PATH", "PFD (MHz)", "VCO (MHz)",
             "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"]
    tables["PLL settings"] = {
        "header": ["Setting", "Main PLL", "Seed PLL"],
        "rows": [[name, main.get(name, "unused"), seed.get(name, "unused")] for name in names],
        "document": "clocks.rst",
    }

    # The crossing bounds are checked against the routed report by tools/check_crossings.py.

    # REVIEW FIGURES
    planned_blocks = layers * 32 + (148 - 96)
    planned_scrub = addresses
    scrub_words = [planned_scrub / slot_core * (hits / links + control_words) for hits in (120, links * max_hits_link)]
    phrases += [
        ("design_review.rst", f"{planned_blocks} blocks against {ram_device}"),
        ("design_review.rst", f"{num(lane_hits * long_bits + 4 * long_bits)} bits"),
        ("design_review.rst", f"{(0 - 312) % 1024} words pending"),
        ("design_review.rst", f"{num(planned_scrub / core_mhz, 1)} us ({num(planned_scrub)} cycles as planned)"),
        ("design_review.rst", f"{num(scrub_words[0])} to {num(scrub_words[1])} words"),
        ("design_review.rst", f"about {num(release)} cycles after the slot starts"),
        ("design_review.rst", f"{num(sram_words // 300)} events"),
        ("design_review.rst", f"{num(spy_events[140])} events at 140 hits"),
        ("spec.rst", f"holds {num(spy_events[140])} events at 140 hits"),
        ("design_review.rst", f"{num(converter_blocks)} converter blocks"),
        ("design_review.rst", f"{num(ram_total)} blocks of {ram_device}"),
        ("design_review.rst", f"{num(later_ram)} of {ram_device}"),
        ("design_review.rst", f"{num(hold_worst, 1)} cycles after the slot boundary"),
        ("design_review.rst", f"{num(in_order_total - deadline_core, 1)} cycles past its deadline"),
        ("design_review.rst", f"{num(lockstep_timeout)} cycles after the last"),
        ("spec.rst", f"one address a cycle in both halves at once ({num(full_scrub)} cycles)"),
        ("spec.rst", f"{num(lockstep_timeout)} core cycles (two event slots)"),
        ("spec.rst", f"for {num(lockstep_timeout)} core cycles while no seed is queued"),
        ("spec.rst", f"A lane carries {num(lane_bits)} bits per event"),
        ("spec.rst", f"The deadline is 2 us, {num(deadline_core)} core cycles"),
        ("spec.rst", f"over its {num(column_addresses)} addresses"),
        ("spec.rst", f"event number modulo {wrap}"),
    ]
    return tables, phrases


# DOCUMENT TABLES
def parse_tables(path):
    lines = path.read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        if not match:
            index += 1
            continue
        indent = len(match.group(1))
        table = {"title": match.group(2).strip(), "line": index + 1, "rows": [], "header_rows": 0}
        index += 1
        cell_indent = None
        while index < len(lines):
            line = lines[index]
            if line.strip() == "":
                index += 1
                continue
            lead = len(line) - len(line.lstrip())
            if lead <= indent:
                break
            text = line.strip()
            if text.startswith(":header-rows:"):
                table["header_rows"] = int(text.split(":")[2])
            elif text.startswith(":"):
                pass
            elif text.startswith("* - ") or text == "* -":
                table["rows"].append([text[3:].strip()])
                cell_indent = lead + 2
            elif text.startswith("- ") or text == "-":
                if not table["rows"]:
                    raise CheckError(f"{path}:{index + 1}: cell before the first row")
                table["rows"][-1].append(text[1:].strip())
            elif table["rows"] and cell_indent is not None and lead > cell_indent:
                table["rows"][-1][-1] = (table["rows"][-1][-1] + " " + text).strip()
            else:
                raise CheckError(f"{path}:{index + 1}: unparsed table line '{text}'")
            index += 1
        header = table["rows"][: table["header_rows"]]
        table["header"] = header[0] if header else []
        table["rows"] = table["rows"][table["header_rows"]:]
        tables.append(table)
    return tables


def render(title, table):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [table["header"]] + table["rows"]:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}" if cell else "     -")
    return "\n".join(out)


# CHECKS
def check(doc_dir, tables, phrases):
    failures = []
    parsed = {}
    for name in ("spec.rst", "clocks.rst", "design_review.rst"):
        path = doc_dir / name
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        parsed[name] = {"text": path.read_text(), "tables": {}}
        for table in parse_tables(path):
            if table["title"] in parsed[name]["tables"]:
                failures.append(f"{path}:{table['line']}: table '{table['title']}' appears twice")
            parsed[name]["tables"][table["title"]] = table
    for title, expected in tables.items():
        name = expected.get("document", "spec.rst")
        if name not in parsed:
            continue
        found = parsed[name]["tables"].get(title)
        if found is None:
            failures.append(f"{name}: no table '{title}'")
            continue
        if found["header"] != expected["header"]:
            failures.append(f"{name}:{found['line']}: table '{title}' header {found['header']}, "
                            f"expected {expected['header']}")
        if len(found["rows"]) != len(expected["rows"]):
            failures.append(f"{name}:{found['line']}: table '{title}' has {len(found['rows'])} rows, "
                            f"expected {len(expected['rows'])}")
        for got, want in zip(found["rows"], expected["rows"]):
            if got != want:
                failures.append(f"{name}:{found['line']}: table '{title}' row {got}, expected {want}")
    for name, phrase in phrases:
        if name in parsed and phrase not in " ".join(parsed[name]["text"].split()):
            failures.append(f"{name}: figure '{phrase}' not found")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=pathlib.Path, default=ROOT / "doc")
    parser.add_argument("--package", type=pathlib.Path, default=ROOT / "rtl" / "jroi_pkg.sv")
    parser.add_argument("--trellis", type=pathlib.Path, default=TRELLIS)
    parser.add_argument("--print", action="store_true", dest="print_tables")
    args = parser.parse_args()
    try:
        params, widths = read_package(args.package)
        ports = read_ports(args.doc / "interface.rst")
        formats = read_formats(args.doc / "interface.rst")
        rtl_dir = args.package.parent
        rtl = {
            "stamp_margin": read_constant(rtl_dir / "seed_rx.sv", "DEADLINE_MARGIN"),
            "seed_fifo_log2": read_constant(rtl_dir / "seed_rx.sv", "FIFO_DEPTH_LOG2"),
            "engine_wait_ns": read_real(rtl_dir.parent / "tb" / "tb_lane_rx.sv", "ENGINE_WAIT_NS"),
            "pins": read_pin_timing(rtl_dir.parent),
        }
        device = read_device(args.trellis)
        tables, phrases = derive(params, widths, ports, formats, rtl, device)
        if args.print_tables:
            for title, table in tables.items():
                print(f"[{table.get('document', 'spec.rst')}]")
                print(render(title, table))
                print()
            for name, phrase in phrases:
                print(f"[{name}] {phrase}")
            return 0
        failures = check(args.doc, tables, phrases)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"budgets: error: {error}", file=sys.stderr)
        return 2
    for failure in failures:
        print(f"budgets: FAIL {failure}")
    checked = sum(len(table["rows"]) for table in tables.values()) + len(phrases)
    if failures:
        print(f"budgets: {len(failures)} mismatches in {checked} figures")
        return 1
    print(f"budgets: {checked} figures match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
