"""Counts the connected cell pins of a placed netlist per tile, run inside nextpnr-ecp5:

    PIN_DENSITY_OUT=FILE nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json PLACED_JSON --run scripts/pin_density.py

A block RAM or multiplier pin is counted in the tile of the routing wire that its
one pip joins, so a DP16KD's pins fall on the three or four tiles its row
shares with it, not on its own site. The file receives the mean, 90th and 99th
percentile and maximum over tiles with any pin, the tiles with the most pins
and what they hold, and the pins per RAM row and per multiplier row within each column band of 16.
A cell without a site or a missing PIN_DENSITY_OUT stops the run with an error.
"""

import os
import re

TILE = re.compile(r"^X(\d+)/Y(\d+)/")
SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def tile_of(wire):
    match = TILE.match(str(wire))
    if match is None:
        raise RuntimeError("wire without a tile: %s" % wire)
    return int(match.group(1)), int(match.group(2))


def routing_tile(wire, is_input):
    pips = []
    if is_input:
        for pip in ctx.getPipsUphill(wire):
            pips.append(ctx.getPipSrcWire(pip))
    else:
        for pip in ctx.getPipsDownhill(wire):
            pips.append(ctx.getPipDstWire(pip))
    if len(pips) == 1:
        return tile_of(pips[0])
    return tile_of(wire)


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


out_path = os.environ.get("PIN_DENSITY_OUT")
if not out_path:
    raise RuntimeError("PIN_DENSITY_OUT is not set")

pins = {}
kinds = {}
unplaced = 0
for name, cell in ctx.cells:
    if cell.bel is None or str(cell.bel) == "":
        unplaced += 1
        continue
    kind = "slice" if cell.type in SLICE_TYPES else cell.type
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        wire = ctx.getBelPinWire(cell.bel, port_name)
        if wire is None:
            continue
        tile = tile_of(wire) if kind == "slice" else routing_tile(wire, port.type == PortType.PORT_IN)
        pins[tile] = pins.get(tile, 0) + 1
        held = kinds.setdefault(tile, {})
        held[kind] = held.get(kind, 0) + 1
if unplaced:
    raise RuntimeError("%d cells without a site" % unplaced)
if not pins:
    raise RuntimeError("no connected pin found")

counts = sorted(pins.values())
rows = {"RAM": {}, "multiplier": {}}
for (x, y), held in kinds.items():
    if "DP16KD" in held:
        rows["RAM"].setdefault(y, {})
    if "MULT18X18D" in held:
        rows["multiplier"].setdefault(y, {})
for kind in rows:
    for (x, y), count in pins.items():
        if y in rows[kind]:
            band = x // 16
            rows[kind][y][band] = rows[kind][y].get(band, 0) + count

with open(out_path, "w") as handle:
    handle.write("tiles with pins: %d, pins: %d\n" % (len(counts), sum(counts)))
    handle.write("pins per tile mean / 90%% / 99%% / max: %.1f / %d / %d / %d\n" % (
        sum(counts) / len(counts), percentile(counts, 0.90), percentile(counts, 0.99), counts[-1]))
    handle.write("\nmost pins\n")
    ranked = sorted(pins.items(), key=lambda item: -item[1])
    for (x, y), count in ranked[:20]:
        held = ", ".join("%s %d" % (kind, number) for kind, number in sorted(kinds[(x, y)].items()))
        handle.write("X%d/Y%d %d (%s)\n" % (x, y, count, held))
    for kind in rows:
        handle.write("\npins on %s rows by column band of 16 (band 0 = columns 0 to 15)\n" % kind)
        for y in sorted(rows[kind]):
            bands = rows[kind][y]
            handle.write("Y%d: %s\n" % (y, " ".join("%d:%d" % (band, bands[band]) for band in sorted(bands))))
