#!/usr/bin/env python3
"""Where each unit of a placed or routed nextpnr-ecp5 netlist sits, as a table for doc/floorplan.rst."""
import argparse
import json
import re
import sys

# UNITS
# The first pattern that matches a cell name decides its unit. Yosys names some LUTs of the
# core after a link's link_up net, so those get a row of their own.
UNITS = [
    ("Core LUTs named after link_up", r"g_link\[\d\]\.u_rx\.link_up_"),
    ("Hit link 0", r"g_link\[0\]\."),
    ("Hit link 1", r"g_link\[1\]\."),
    ("Hit link 2", r"g_link\[2\]\."),
    ("Hit link 3", r"g_link\[3\]\."),
    ("Converter pair 0", r"u_core\.g_conv\[0\]\."),
    ("Converter pair 1", r"u_core\.g_conv\[1\]\."),
    ("Hit router", r"u_core\.u_router\."),
    ("Layer 0", r"u_core\.(g_store\[0\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[0\])\."),
    ("Layer 1", r"u_core\.(g_store\[1\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[1\])\."),
    ("Layer 2", r"u_core\.(g_store\[2\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[2\])\."),
    ("Layer 3", r"u_core\.(g_store\[3\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[3\])\."),
    ("Layer 4", r"u_core\.(g_store\[4\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[4\])\."),
    ("Layer 5", r"u_core\.(g_store\[5\]|u_query\.g_engine\[\d\]\.u_engine\.g_layer\[5\])\."),
    ("Engine 0 merge and send", r"u_core\.u_query\.g_engine\[0\]\."),
    ("Engine 1 merge and send", r"u_core\.u_query\.g_engine\[1\]\."),
    ("Multicast router", r"u_core\.u_query\.u_multicast\."),
    ("Window generator", r"u_core\.u_query\.u_window\."),
    ("Seed pool and dispatch", r"u_core\.u_query\."),
    ("Seed link", r"u_seed\."),
    ("Lane 0", r"g_lane\[0\]\."),
    ("Lane 1", r"g_lane\[1\]\."),
    ("Lane 2", r"g_lane\[2\]\."),
    ("Lane 3", r"g_lane\[3\]\."),
    ("Host port", r"u_eth\."),
    ("Spy", r"u_spy\."),
]
COUNTED = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--title", default="Unit placement")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = next(iter(design["modules"].values()))
    cells = {name: [] for name, _ in UNITS}
    blocks = {name: 0 for name, _ in UNITS}
    placed = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in COUNTED:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"unplaced cell {cell_name}: the netlist must come from a placed run")
        placed += 1
        for unit, pattern in UNITS:
            if re.match(pattern, cell_name):
                cells[unit].append((int(match.group(1)), int(match.group(2))))
                if cell["type"] == "DP16KD":
                    blocks[unit] += 1
                break
    if placed == 0:
        sys.exit("no placed cell found")

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    for heading in ("Unit", "Cells", "DP16KD", "Middle (X, Y)", "X range", "Y range"):
        print(f"   {'*' if heading == 'Unit' else ' '} - {heading}")
    for unit, _ in UNITS:
        points = cells[unit]
        if not points:
            sys.exit(f"no cell matched unit {unit}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print(f"   * - {unit}")
        print(f"     - {len(points):,}")
        print(f"     - {blocks[unit]}")
        print(f"     - {percentile(xs, 0.5)}, {percentile(ys, 0.5)}")
        print(f"     - {percentile(xs, 0.1)} to {percentile(xs, 0.9)}")
        print(f"     - {percentile(ys, 0.1)} to {percentile(ys, 0.9)}")


if __name__ == "__main__":
    main()
