#!/usr/bin/env python3
# usage: tools/placement_png.py ROUTED_JSON OUT_PNG
import json
import re
import struct
import sys
import zlib

SCALE = 5
LAYER_COLOURS = [(230, 80, 60), (240, 140, 40), (200, 170, 30), (120, 180, 60), (60, 160, 160),
                 (70, 110, 200)]
UNITS = [
    (r"^u_core\.g_store\[(\d)\]", LAYER_COLOURS),
    (r"^u_core\.u_query\.g_engine\[\d\]\.u_engine\.g_layer\[(\d)\]", LAYER_COLOURS),
    (r"^g_link\[\d\]\.u_rx\.link_up_", [(200, 60, 140)]),
    (r"^u_core\.u_query", [(150, 70, 190)]),
    (r"^u_core\.u_router", [(200, 60, 140)]),
    (r"^u_core\.g_conv", [(110, 110, 110)]),
    (r"^u_core", [(160, 160, 160)]),
    (r"^g_link", [(30, 30, 30)]),
    (r"^u_seed", [(30, 30, 30)]),
    (r"^g_lane", [(20, 120, 60)]),
    (r"^u_eth|^u_host", [(40, 90, 140)]),
    (r"^u_spy", [(230, 200, 60)]),
]
OTHER = (190, 190, 220)


def colour(name):
    for pattern, colours in UNITS:
        match = re.match(pattern, name)
        if match:
            index = int(match.group(1)) if match.groups() else 0
            return colours[index % len(colours)]
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), cell["type"], name))
    if not placed:
        raise SystemExit("no placed cells in the netlist")
    columns = max(p[0] for p in placed) + 1
    rows = max(p[1] for p in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (width * 3) for _ in range(height)]
    for x, y, kind, name in placed:
        rgb = colour(name)
        size = SCALE if kind in ("DP16KD", "MULT18X18D") else SCALE - 2
        for dy in range(size):
            row = pixels[y * SCALE + dy]
            for dx in range(size):
                offset = (x * SCALE + dx) * 3
                row[offset:offset + 3] = rgb
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
