#!/usr/bin/env python3
# The worst end points of each clock domain of a routed make full seed, from the SDF that
# nextpnr writes for the routed netlist. nextpnr's own report gives one path a clock; this
# gives every end point within a margin of the worst, grouped by the names of the start and
# end registers, so that one round of fixes can take them all. Delays are nextpnr's (SDF
# maximum), clock skew is left out, and only paths whose start and end share a clock root
# are timed, as nextpnr does.
import argparse
import re
import sys
import tempfile
from pathlib import Path

from check_crossings import CheckError
from io_routed import run_nextpnr, split_pin, unescape


def base(cell):
    # Register or RAM name without the cell suffixes and bit numbers that synthesis adds.
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_RAMW|DP16KD|MULT18X18D)\w*$", "", cell)
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C)_.*$", "", name)
    name = re.sub(r"\.mem\.\d+\.\d+$", ".mem", name)
    return re.sub(r"\[\d+\]$", "[*]", name)


def load(path):
    # Like io_routed.load_sdf, but each launch and each setup keeps its clock pin, so that a
    # block RAM's two ports and a PLL's outputs are told apart.
    fanin, launch, setup, celltype = {}, {}, {}, {}
    cell = kind = None
    triple = r"\((-?\d+):(-?\d+):(-?\d+)\)"
    for line in path.open():
        text = line.strip()
        if text.startswith("(INTERCONNECT"):
            match = re.match(rf"\(INTERCONNECT (\S+) (\S+) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            source, sink = split_pin(match.group(1)), split_pin(match.group(2))
            fanin.setdefault(sink, []).append((source, int(match.group(5))))
        elif text.startswith("(CELLTYPE"):
            kind = text.split('"')[1]
        elif text.startswith("(INSTANCE"):
            cell = unescape(text[len("(INSTANCE"):].strip(" )"))
            celltype[cell] = kind
        elif text.startswith("(IOPATH"):
            match = re.match(rf"\(IOPATH (\S+) (\S+) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            source, sink, delay = match.group(1), match.group(2), int(match.group(5))
            if re.fullmatch(r"CLK[AB]?\d?", source) and kind != "DCCA":
                old = launch.get((cell, sink), (0, source))
                launch[(cell, sink)] = (max(old[0], delay), source)
            else:
                fanin.setdefault((cell, sink), []).append(((cell, source), delay))
        elif text.startswith("(SETUPHOLD"):
            match = re.match(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {triple}", text)
            if not match:
                raise CheckError(f"{path}: unparsed '{text[:120]}'")
            key = (cell, match.group(1))
            old = setup.get(key, (0, match.group(3), match.group(2)))
            setup[key] = (max(old[0], int(match.group(6))), match.group(3), match.group(2))
    if not fanin or not launch:
        raise CheckError(f"{path}: no delays")
    return fanin, launch, setup, celltype


def root(fanin, celltype, pin, port=None):
    # The pin that drives a clock pin, through any DCCA. Out of context the clock comes from
    # a top-level port, which has no driver in the SDF, so every undriven clock pin is given
    # to that port.
    seen = set()
    while pin not in seen:
        seen.add(pin)
        sources = fanin.get(pin)
        if not sources:
            return (port, "port") if port else pin
        source = sources[0][0]
        if celltype.get(source[0]) != "DCCA":
            return source
        pin = (source[0], "CLKI")
    return pin


def arrivals(fanin, launch, domain_of, domain, pins):
    # Longest arrival at each pin from a launch pin of the domain, with the path's start.
    best = {}
    for end in pins:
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
            if pin in launch and domain_of(pin[0], launch[pin][1]) == domain:
                result = (launch[pin][0], pin, None, 0)
            for source, delay in edges:
                upstream = best.get(source)
                if upstream and (result is None or upstream[0] + delay > result[0]):
                    result = (upstream[0] + delay, upstream[1], source, delay)
            best[pin] = result
    return best


def trace(best, pin):
    path = [pin]
    while best[pin][2] is not None:
        pin = best[pin][2]
        path.append(pin)
    return list(reversed(path))


def main():
    parser = argparse.ArgumentParser(description="Worst end points of each clock of a routed seed.")
    parser.add_argument("run", type=Path, help="seed folder with routed.json")
    parser.add_argument("--sdf", type=Path, help="SDF of that seed, written by an earlier call")
    parser.add_argument("--clock", action="append", required=True,
                        help="ROOT_REGEX=PERIOD_NS, one per clock to report")
    parser.add_argument("--margin", type=float, default=1.0, help="ns below the period to list")
    parser.add_argument("--groups", type=int, default=40, help="groups to print per clock")
    parser.add_argument("--detail", type=int, default=3, help="groups to print with their path")
    parser.add_argument("--port-clock", metavar="NAME",
                        help="out of context: clock pins without a driver belong to port NAME")
    args = parser.parse_args()

    try:
        if args.sdf:
            if not args.sdf.is_file():
                raise CheckError(f"missing {args.sdf}")
            fanin, launch, setup, celltype = load(args.sdf)
        else:
            with tempfile.TemporaryDirectory(prefix="worst_paths.") as scratch:
                sdf, _ = run_nextpnr(args.run, Path(scratch))
                fanin, launch, setup, celltype = load(sdf)
    except CheckError as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        return 2

    cache = {}

    def domain_of(cell, clock_pin):
        key = (cell, clock_pin)
        if key not in cache:
            found = root(fanin, celltype, key, args.port_clock)
            cache[key] = f"{found[0]}.{found[1]}"
        return cache[key]

    roots = {}
    for pin, (_, clock_pin, _) in setup.items():
        roots.setdefault(domain_of(pin[0], clock_pin), []).append(pin)

    status = 0
    for spec in args.clock:
        pattern, _, period = spec.rpartition("=")
        matched = [name for name in roots if re.fullmatch(pattern, name)]
        if len(matched) != 1:
            print(f"worst_paths: error: clock '{pattern}' matches {len(matched)} roots of "
                  f"{sorted(roots)}", file=sys.stderr)
            status = 2
            continue
        domain, period_ps = matched[0], float(period) * 1000
        ends = roots[domain]
        best = arrivals(fanin, launch, domain_of, domain, ends)
        rows = []
        for pin in ends:
            if best.get(pin) is None:
                continue
            # A falling-edge end has half the period. Launches are all taken as rising edges,
            # so a path launched on a falling edge is reported against the whole period.
            total = best[pin][0] + setup[pin][0] + (period_ps / 2 if setup[pin][2] == "negedge" else 0)
            if total > period_ps - args.margin * 1000:
                rows.append((total, best[pin][1], pin))
        if not any(best.get(pin) for pin in ends):
            print(f"worst_paths: error: clock {domain}: no timed path", file=sys.stderr)
            status = 2
            continue
        rows.sort(reverse=True)
        groups = {}
        for total, start, end in rows:
            key = (base(start[0]), base(end[0]), end[1])
            groups.setdefault(key, [total, 0, start, end])
            groups[key][1] += 1
        failing = sum(1 for total, _, _ in rows if total > period_ps)
        print(f"clock {domain}: period {period_ps / 1000:.2f} ns, {len(ends)} end pins, "
              f"{failing} over the period, {len(rows)} within {args.margin} ns of it, "
              f"{len(groups)} groups")
        for index, ((start, end, port), (total, count, start_pin, end_pin)) in \
                enumerate(list(groups.items())[:args.groups]):
            print(f"  {total / 1000:6.2f} ns  {count:4d} ends  {start} -> {end}.{port}")
            if index < args.detail:
                for pin in trace(best, end_pin):
                    print(f"             {best[pin][0] / 1000:6.2f}  {pin[0]}.{pin[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
