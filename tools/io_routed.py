#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from check_crossings import CheckError, max_delay, timing_report

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_PS = 1

# ROUTED ROWS
# Each row is the longest path from a start cell to an end pin in one clock domain, in
# nextpnr's own delays (SDF maximum), plus the setup of the end pin where it has one.
SRAM_PAD = r"u_spy\.u_sram\.g_data\[\d+\]\.u_pad"
ROWS = [
    ("IDDRX2F outputs to ``hist``", r"hit_data\[\d+\]\$tr_io\$IOL", r"g_link\[\d\]\.u_rx\.hist.*_TRELLIS_FF_Q.*", None),
    ("IDDRX1F outputs to ``pair_prev`` and ``quad``", r"seed_data\$tr_io\$IOL", r"u_seed\.(pair_prev|quad).*_TRELLIS_FF_Q.*", None),
    ("``pin_first`` and ``pin_second`` to the lane ODDRX1F", r"g_lane\[\d\]\.u_tx\..*_TRELLIS_FF_Q.*", r"lane_(data|clk)\[\d+\]\$tr_io\$IOL", None),
    ("``pin_*`` and ``mid_load`` to the SRAM ODDRX1F", r".*", rf"(sram_(clk|a|bw_n|ce_n|we_n|oe_n|zz)(\[\d+\])?\$tr_io|{SRAM_PAD})\$IOL", r"TXDATA\d"),
    ("SRAM IDDRX1F to ``fast_read``", rf"{SRAM_PAD}\$IOL", r"u_spy\.u_sram\.fast_read.*_TRELLIS_FF_Q.*", None),
    ("``pin_release`` to the SRAM tristate registers", r".*", rf"{SRAM_PAD}\$IOL", r"TSDATA0"),
    ("RGMII IDDRX1F to ``rx_byte``, ``rx_dv``, ``rx_er``", r"rgmii_(rxd\[\d\]|rx_ctl)\$tr_io\$IOL", r"u_eth\.u_rgmii_rx\.(rx_byte|rx_dv|rx_er).*_TRELLIS_FF_Q.*", None),
    ("``low_nibble``, ``high_nibble``, ``enable`` to the RGMII ODDRX1F", r"u_eth\.u_rgmii_tx\.(low_nibble|high_nibble|enable).*", r"rgmii_(txd\[\d\]|tx_ctl)\$tr_io\$IOL", None),
]
SRAM_DATA_PINS = 36
SKEW_ROW = "Skew of tx_fast90 against tx_fast at the lane ODDRX1F"


# RUN FOLDER
def load_report(run):
    path = run / "report.json"
    report, nets = timing_report(path)
    if not report.get("critical_paths"):
        raise CheckError(f"{path}: no critical_paths")
    arrival = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            value = max_delay(endpoint.get("delay"), f"{path}: net {net.get('net')}")
            key = (endpoint["cell"], endpoint["port"])
            arrival[key] = max(arrival.get(key, 0.0), value * 1000)
    return arrival


def run_nextpnr(run, work):
    routed = run / "routed.json"
    if not routed.is_file():
        raise CheckError(f"missing {routed}")
    sdf = work / "routed.sdf"
    clocks = work / "clocks.json"
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
               "--json", str(routed), "--no-pack", "--no-place", "--no-route",
               "--run", str(ROOT / "tools" / "io_routed_clock.py"),
               "--sdf", str(sdf), "-q", "-l", str(work / "nextpnr.log")]
    try:
        result = subprocess.run(command, env=dict(os.environ, IO_ROUTED_CLOCKS=str(clocks)),
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"nextpnr-ecp5: {error}") from None
    if result.returncode != 0 or not sdf.is_file() or not clocks.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"nextpnr-ecp5 on {routed} failed: {' / '.join(tail)}")
    return sdf, json.loads(clocks.read_text())


# SDF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, pin = unescape(text).rpartition("/")
    return cell, pin


def load_sdf(path):
    fanin = {}          # pin -> [(pin, ps)] over nets and through cells
    launch = {}         # output pin -> clock to output, ps
    setup = {}          # input pin -> setup, ps
    clock_of = {}       # cell -> driver of its clock pin
    cell = None
    triple = r"\((-?\d+):(-?\d+):(-?\d+)\)"
    for line in path.open():
        text = line.strip()
        if text.startswith("(INTERCONNECT"):
            match = re.match(rf"\(INTERCONNECT (\S+) (\S+) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            source, sink = split_pin(match.group(1)), split_pin(match.group(2))
            fanin.setdefault(sink, []).append((source, int(match.group(5))))
            if sink[1] in ("CLK", "CLKI"):
                clock_of[sink[0]] = source[0]
        elif text.startswith("(INSTANCE"):
            cell = unescape(text[len("(INSTANCE"):].strip(" )"))
        elif text.startswith("(IOPATH"):
            match = re.match(rf"\(IOPATH (\S+) (\S+) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            source, sink, delay = match.group(1), match.group(2), int(match.group(5))
            if source.startswith("CLK") and not source.startswith("CLKI"):
                launch[(cell, sink)] = max(launch.get((cell, sink), 0), delay)
            else:
                fanin.setdefault((cell, sink), []).append(((cell, source), delay))
        elif text.startswith("(SETUPHOLD"):
            # The rows take the setup of an end pin alone; a falling-edge end (the SRAM and lane
            # phase toggles) is in no row, so its edge is read and not used.
            match = re.match(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) \S+\) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            key = (cell, match.group(1))
            setup[key] = max(setup.get(key, 0), int(match.group(4)))
    if not fanin or not launch:
        raise CheckError(f"{path}: no delays")
    return fanin, launch, setup, clock_of


def clock_root(cell, clock_of):
    # A DCCA passes its clock on unchanged, so the domain is the net before it.
    seen = set()
    while cell in clock_of and cell not in seen:
        seen.add(cell)
        driver = clock_of[cell]
        if "dcc" not in driver.lower():
            return driver
        cell = driver
    return clock_of.get(cell, cell)


def longest(fanin, launch, clock_of, end, start_regex, domain):
    # Longest arrival at end from a launch pin of a start cell in the same clock domain.
    best = {}
    stack = [(end, False)]
    while stack:
        pin, expanded = stack.pop()
        if pin in best:
            continue
        edges = fanin.get(pin, [])
        if not expanded:
            stack.append((pin, True))
            stack.extend((source, False) for source, _ in edges if source not in best)
            continue
        result = None
        if pin in launch and start_regex.fullmatch(pin[0]) and clock_root(pin[0], clock_of) == domain:
            result = (launch[pin], [pin])
        for source, delay in edges:
            upstream = best.get(source)
            if upstream and (result is None or upstream[0] + delay > result[0]):
                result = (upstream[0] + delay, upstream[1] + [pin])
        best[pin] = result
    return best[end]


def routed_rows(fanin, launch, setup, clock_of, report_arrival):
    figures = []
    for label, start, end, ports in ROWS:
        start_regex, end_regex = re.compile(start), re.compile(end)
        port_regex = re.compile(ports) if ports else None
        ends = [pin for pin in fanin
                if end_regex.fullmatch(pin[0]) and (port_regex.fullmatch(pin[1]) if port_regex else True)]
        worst = None
        for pin in ends:
            found = longest(fanin, launch, clock_of, pin, start_regex, clock_root(pin[0], clock_of))
            if found is None:
                continue
            total = found[0] + setup.get(pin, 0)
            if worst is None or total > worst[0]:
                worst = (total, found[1], pin)
        if worst is None:
            raise CheckError(f"row '{label}': no path from {start} to {end} in the SDF")
        total, path, pin = worst
        reported = report_arrival.get(pin)
        if reported is not None and total - setup.get(pin, 0) > reported + TOLERANCE_PS:
            raise CheckError(f"row '{label}': {total} ps at {pin[0]}.{pin[1]}, above the report's "
                             f"arrival of {reported:.0f} ps")
        figures.append((label, total / 1000, path, pin, setup.get(pin, 0), reported))
    return figures


def sram_release(routed):
    # Each SRAM data pin must take its tristate control from the tristate register of its
    # own I/O cell, so that no fabric route lies between the release register and the pin.
    try:
        cells = json.loads(routed.read_text())["modules"]["top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{routed}: {error}") from None
    pads = {name: cell for name, cell in cells.items() if re.fullmatch(SRAM_PAD, name)}
    if len(pads) != SRAM_DATA_PINS:
        raise CheckError(f"{routed}: {len(pads)} SRAM data pads, expected {SRAM_DATA_PINS}")
    for name, pad in sorted(pads.items()):
        logic = cells.get(f"{name}$IOL")
        if pad["parameters"].get("TRIMUX_TSREG") != "IOLTO" or logic is None or \
                logic["parameters"].get("TSREG.OUTREGMODE") != "FF":
            raise CheckError(f"{name}: the tristate control does not come from the I/O cell's "
                             f"tristate register")
    return len(pads)


def lane_skew(clocks, fanin):
    try:
        fast, fast90 = clocks["clk_fast"], clocks["clk_fast90"]
    except KeyError:
        raise CheckError("clock walk: no clk_fast or clk_fast90") from None
    insertion = {}
    for name, net in (("clk_fast", fast), ("clk_fast90", fast90)):
        dcc = net["driver"]
        feed = fanin.get((dcc, "CLKI"))
        if not feed:
            raise CheckError(f"SDF: no route into {dcc}.CLKI")
        insertion[name] = max(delay for _, delay in feed)
    data = {cell: sink for cell, sink in fast["sinks"].items() if cell.startswith("lane_data[")}
    clock = {cell: sink for cell, sink in fast90["sinks"].items() if cell.startswith("lane_clk[")}
    if len(data) != 16 or len(clock) != 4:
        raise CheckError(f"clock walk: {len(data)} lane data and {len(clock)} lane clock I/O cells, expected 16 and 4")
    worst = None
    for data_cell, data_sink in data.items():
        lane = int(re.search(r"\[(\d+)\]", data_cell).group(1)) // 4
        clock_cell = f"lane_clk[{lane}]$tr_io$IOL"
        if clock_cell not in clock:
            raise CheckError(f"clock walk: no {clock_cell}")
        skew = (insertion["clk_fast90"] + clock[clock_cell]["delay_ps"]) - \
               (insertion["clk_fast"] + data_sink["delay_ps"])
        if worst is None or abs(skew) > abs(worst[0]):
            worst = (skew, data_cell, clock_cell, data_sink, clock[clock_cell])
    return worst, insertion


def main():
    parser = argparse.ArgumentParser(description="Routed I/O figures of doc/io_timing.rst from a make full seed folder.")
    parser.add_argument("run", type=Path, help="seed folder with report.json and routed.json")
    parser.add_argument("--work", type=Path, help="folder for the SDF and the clock walk (default: a temporary one)")
    args = parser.parse_args()

    try:
        report_arrival = load_report(args.run)
        with tempfile.TemporaryDirectory(prefix="io_routed.") as scratch:
            work = args.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            sdf, clocks = run_nextpnr(args.run, work)
            fanin, launch, setup, clock_of = load_sdf(sdf)
        figures = routed_rows(fanin, launch, setup, clock_of, report_arrival)
        released = sram_release(args.run / "routed.json")
        skew, insertion = lane_skew(clocks, fanin)
    except CheckError as error:
        print(f"io_routed: error: {error}", file=sys.stderr)
        return 2

    print(f"routed figures of {args.run}")
    for label, value, path, pin, setup_ps, reported in figures:
        print(f"{value:6.3f} ns  {label}")
        print(f"           from {path[0][0]}.{path[0][1]} to {pin[0]}.{pin[1]}, {len(path)} pins, "
              f"setup {setup_ps / 1000:.3f} ns, report arrival "
              f"{'none' if reported is None else f'{reported / 1000:.3f} ns'}")
    print(f"SRAM data pins whose tristate control is the I/O cell's tristate register: "
          f"{released} of {SRAM_DATA_PINS}")
    value, data_cell, clock_cell, data_sink, clock_sink = skew
    print(f"{abs(value) / 1000:6.3f} ns  {SKEW_ROW}")
    print(f"           tx_fast90 to {clock_cell} {insertion['clk_fast90'] + clock_sink['delay_ps']} ps "
          f"({clock_sink['pips']} pips, {clock_sink['fixed_hops']} fixed hops), tx_fast to {data_cell} "
          f"{insertion['clk_fast'] + data_sink['delay_ps']} ps ({data_sink['pips']} pips, "
          f"{data_sink['fixed_hops']} fixed hops), PLL to DCCA included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
