#!/usr/bin/env python3
# Placement map coloured by top-level unit, with each unit's spread
import argparse
import collections
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("g_link[0]", (200, 30, 30), "upstream link layer"),
    ("g_link[1]", (230, 120, 40), "port 0 link layer"),
    ("g_link[2]", (200, 170, 20), "port 1 link layer"),
    ("g_link[3]", (150, 110, 20), "port 2 link layer"),
    ("g_port[0]", (40, 90, 200), "port 0 tracker, reorder buffer, merge"),
    ("g_port[1]", (40, 170, 200), "port 1 tracker, reorder buffer, merge"),
    ("g_port[2]", (110, 60, 190), "port 2 tracker, reorder buffer, merge"),
    ("u_decode", (40, 160, 60), "decode and queues"),
    ("u_arbiter", (0, 0, 0), "completion arbiter"),
    ("u_regs", (220, 80, 170), "register file"),
    ("u_io", (120, 120, 120), "PHY and clocks"),
]
OTHER = (200, 200, 200)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    head = name.split(".", 1)[0]
    for index, (prefix, _, _) in enumerate(UNITS):
        if head == prefix:
            return index
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Draw a routed netlist's placement by unit")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=6)
    arguments = parser.parse_args()

    with open(arguments.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if "top" not in modules:
        print(f"unit_map: FAIL, no top module in {arguments.routed}")
        return 1

    tiles = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    width = height = 0
    for name, cell in modules["top"]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        unit = unit_of(name)
        tiles[(x, y)][unit] += 1
        if unit is not None and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            places[unit].append((x, y))
    if not tiles:
        print(f"unit_map: FAIL, no placed cell in {arguments.routed}")
        return 1

    # Each tile takes the colour of the unit with most cells in it
    scale = arguments.scale
    pixels = bytearray([255] * (width * scale * height * scale * 3))
    for (x, y), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        colour = OTHER if unit is None else UNITS[unit][1]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = (((y * scale + dy) * width * scale) + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(arguments.png, width * scale, height * scale, pixels)

    print(f"{'unit':40} {'cells':>6}  {'x 10-90%':>10}  {'y 10-90%':>10}  colour")
    for index, (prefix, colour, label) in enumerate(UNITS):
        points = places.get(index, [])
        if not points:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        print(f"{label:40} {len(points):6}  {percentile(xs, 0.1):4} {percentile(xs, 0.9):4}  "
              f"{percentile(ys, 0.1):4} {percentile(ys, 0.9):4}  rgb{colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
