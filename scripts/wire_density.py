#!/usr/bin/env python3
"""usage: wire_density.py PLACED_OR_ROUTED_JSON [--png FILE]

Estimates the wire demand of a placement written by nextpnr-ecp5 before it is
routed. Every net of 2 to 2,000 pins adds its half-perimeter, spread evenly
over the tiles of its bounding box (the RUDY estimate), and the script prints
the mean, 90th and 99th percentile and maximum of that map over the tiles
that carry any net, the half-perimeter wire by unit, and the columns spanned
by each partition's block RAMs and multipliers. With --png the map is written
as a picture, black for no demand and white for 270 and above.

A cell without a placed site, a netlist without exactly one module or without
any partition RAM stops the script with an error.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

from routed import BEL, placed_pins

PARTITION = re.compile(r"core\.u_core\.g_partition\[(\d+)\]\.")
SCALE = 270.0


def unit_of(name):
    parts = name.split(".")
    depth = 3 if parts[0] == "core" and len(parts) > 3 else 2
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth]))


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def write_png(path, grid, width, height, zoom=4):
    lines = []
    for y in range(height):
        row = bytearray()
        for x in range(width):
            level = min(grid[x][y] / SCALE, 1.0)
            pixel = bytes((int(255 * min(2 * level, 1)), int(255 * max(2 * level - 1, 0)), int(80 * (1 - level))))
            row += pixel * zoom
        lines.extend([b"\x00" + bytes(row)] * zoom)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--png")
    arguments = parser.parse_args()

    module, placed = placed_pins(arguments.netlist)
    pins = {bit: [(x, y, unit_of(name)) for x, y, name in net] for bit, net in placed.items()}
    width = 1 + max(pin[0] for net in pins.values() for pin in net)
    height = 1 + max(pin[1] for net in pins.values() for pin in net)

    spans = defaultdict(lambda: defaultdict(list))
    for name, cell in module["cells"].items():
        partition = PARTITION.match(name)
        if partition and cell["type"] in ("DP16KD", "MULT18X18D"):
            spans[int(partition.group(1))][cell["type"]].append(int(BEL.match(cell["attributes"]["NEXTPNR_BEL"]).group(1)))
    if not spans:
        sys.exit("wire_density.py: no partition RAM found")

    grid = [[0.0] * height for _ in range(width)]
    by_unit = Counter()
    for net in pins.values():
        if not 2 <= len(net) <= 2000:
            continue
        xs = [pin[0] for pin in net]
        ys = [pin[1] for pin in net]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        share = (x1 - x0 + y1 - y0 + 2) / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for x in range(x0, x1 + 1):
            column = grid[x]
            for y in range(y0, y1 + 1):
                column[y] += share
        by_unit[Counter(pin[2] for pin in net).most_common(1)[0][0]] += x1 - x0 + y1 - y0

    values = sorted(value for column in grid for value in column if value > 0)
    print(f"wire density per tile: mean {sum(values) / len(values):.1f}, 90th percentile "
          f"{percentile(values, 0.90):.1f}, 99th percentile {percentile(values, 0.99):.1f}, maximum {values[-1]:.1f}")
    print(f"half-perimeter wire: {sum(by_unit.values())}")
    for unit, length in by_unit.most_common(8):
        print(f"  {unit:45s} {length:8d}")
    for kind in ("DP16KD", "MULT18X18D"):
        widths = [max(cells[kind]) - min(cells[kind]) for cells in spans.values() if cells.get(kind)]
        if widths:
            print(f"columns spanned by one partition's {kind}: {min(widths)} to {max(widths)}, "
                  f"mean {sum(widths) / len(widths):.1f}")
    if arguments.png:
        write_png(arguments.png, grid, width, height)


if __name__ == "__main__":
    main()
