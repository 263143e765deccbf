#!/usr/bin/env python3
"""usage: placement_png.py ROUTED_JSON OUTPUT_PNG"""

import struct
import sys
import zlib

sys.path.insert(0, "flow")
from regions import REGIONS  # noqa: E402
from routed import BLOCKER_PREFIX, SHELL_PREFIX, load_cells  # noqa: E402

SCALE = 4
WIDTH, HEIGHT = 127, 96
BACKGROUND = (255, 255, 255)
COLOURS = {
    "shell": (40, 90, 200),
    "core": (40, 160, 70),
    "ram": (240, 150, 20),
    "dsp": (210, 40, 40),
    "io": (0, 0, 0),
}
OUTLINE = (120, 0, 160)
LOGIC_PER_TILE = 24


def category(name, kind):
    if kind in ("DP16KD", "PDPW16KD"):
        return "ram"
    if kind in ("MULT18X18D", "ALU54B"):
        return "dsp"
    if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "shell" if name.startswith(SHELL_PREFIX) else "core"
    return "io"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    cells = load_cells(argv[1])
    tiles = {}
    for name, cell in cells.items():
        # blockers of a placed netlist hold closed sites only while it is placed
        if name.startswith(BLOCKER_PREFIX):
            continue
        if not (0 <= cell["x"] < WIDTH and 0 <= cell["y"] < HEIGHT):
            sys.exit(f"placement_png.py: {name} at {cell['bel']} is off the grid")
        counts = tiles.setdefault((cell["x"], cell["y"]), {})
        kind = category(name, cell["type"])
        counts[kind] = counts.get(kind, 0) + 1

    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), counts in tiles.items():
        fixed = [kind for kind in ("ram", "dsp", "io") if counts.get(kind)]
        if fixed:
            kind = fixed[0]
        else:
            kind = "shell" if counts.get("shell", 0) >= counts.get("core", 0) else "core"
        if kind in ("shell", "core"):
            fill = min(1.0, 0.35 + sum(counts.get(item, 0) for item in ("shell", "core")) / LOGIC_PER_TILE)
            colour = tuple(int(255 - (255 - value) * fill) for value in COLOURS[kind])
        else:
            colour = COLOURS[kind]
        for row in range(y * SCALE, (y + 1) * SCALE):
            for column in range(x * SCALE, (x + 1) * SCALE):
                pixels[row][column] = colour

    for rectangles in REGIONS.values():
        for x0, y0, x1, y1 in rectangles:
            left, right = x0 * SCALE, (x1 + 1) * SCALE - 1
            top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
            for column in range(left, right + 1):
                pixels[top][column] = pixels[bottom][column] = OUTLINE
            for row in range(top, bottom + 1):
                pixels[row][left] = pixels[row][right] = OUTLINE

    write_png(argv[2], pixels, WIDTH * SCALE, HEIGHT * SCALE)
    shares = {}
    for counts in tiles.values():
        for kind, count in counts.items():
            shares[kind] = shares.get(kind, 0) + count
    print(argv[2] + ": " + ", ".join(f"{kind} {count}" for kind, count in sorted(shares.items())))


if __name__ == "__main__":
    main(sys.argv)
