#!/usr/bin/env python3
"""usage: far_cells.py [--distance N] [--limit N] NETLIST_JSON

Counts core cells of a placed or routed netlist that sit far from every cell
they connect to: the distance in tiles (x plus y) from the cell to the box of
its neighbours on nets of at most 16 users, shell cells included. I/O cells
and clock buffers are not counted. Prints the count beyond each distance,
the units with most cells beyond --distance (default 20) and the rows they
sit in, and fails when more than --limit cells (if given) are beyond it.
"""

import argparse
import collections
import sys

from routed import BLOCKER_PREFIX, SHELL_PREFIX, placed_pins

FANOUT = 16
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
STEPS = (5, 10, 20, 40)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:4]) if len(parts) > 4 else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--distance", type=int, default=20)
    parser.add_argument("--limit", type=int)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    module, pins = placed_pins(arguments.netlist)
    cells = module["cells"]
    location = {}
    neighbours = collections.defaultdict(set)
    for members in pins.values():
        for x, y, name in members:
            location[name] = (x, y)
        members = {name for _, _, name in members}
        if 2 <= len(members) <= FANOUT + 1:
            for name in members:
                neighbours[name] |= members - {name}

    distances = {}
    for name, others in neighbours.items():
        if name.startswith((SHELL_PREFIX, BLOCKER_PREFIX)) or cells[name]["type"] not in FABRIC or not others:
            continue
        x, y = location[name]
        xs = [location[other][0] for other in others]
        ys = [location[other][1] for other in others]
        distances[name] = max(0, min(xs) - x, x - max(xs)) + max(0, min(ys) - y, y - max(ys))

    print(f"{len(distances)} core cells with neighbours on nets of at most {FANOUT} users")
    for step in STEPS:
        print(f"beyond {step} tiles: {sum(1 for value in distances.values() if value > step)}")
    far = [name for name, value in distances.items() if value > arguments.distance]
    units = collections.Counter(unit_of(name) for name in far)
    for unit, count in units.most_common(8):
        rows = sorted(location[name][1] for name in far if unit_of(name) == unit)
        print(f"  {count:5d} {unit}, rows {rows[0]} to {rows[-1]}, median {rows[len(rows) // 2]}")
    bands = collections.Counter(location[name][1] // 10 * 10 for name in far)
    print("rows of far cells: " + ", ".join(f"{band}-{band + 9}: {count}" for band, count in sorted(bands.items())))
    if arguments.limit is not None and len(far) > arguments.limit:
        sys.exit(f"far_cells.py: {len(far)} cells beyond {arguments.distance} tiles, limit {arguments.limit}")


if __name__ == "__main__":
    main()
