#!/usr/bin/env python3
"""usage: net_wire.py PLACED_OR_ROUTED_JSON PREFIX [--top N]

Lists the half-perimeter wire of the nets of a placed nextpnr-ecp5 netlist
whose pins lie mostly in cells named from PREFIX (for example u_shell.port),
summed over the bits of each net name with its indices replaced by [*], and
prints the N largest names with their wire and bit count. Nets of 2 to 2,000
pins are counted, as in wire_density.py. A cell without a placed site, a
netlist without exactly one module or a prefix that matches no net stops the
script with an error.
"""

import argparse
import re
import sys
from collections import Counter

from routed import placed_pins

INDEX = re.compile(r"\[\d+\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("prefix")
    parser.add_argument("--top", type=int, default=20)
    arguments = parser.parse_args()

    top, pins = placed_pins(arguments.netlist)

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    wire, bits = Counter(), Counter()
    for bit, net in pins.items():
        if not 2 <= len(net) <= 2000:
            continue
        owner = Counter(pin[2].startswith(arguments.prefix) for pin in net).most_common(1)[0][0]
        if not owner:
            continue
        xs = [pin[0] for pin in net]
        ys = [pin[1] for pin in net]
        base = INDEX.sub("[*]", names.get(bit, f"bit {bit}"))
        wire[base] += max(xs) - min(xs) + max(ys) - min(ys)
        bits[base] += 1
    if not wire:
        sys.exit(f"net_wire.py: no net belongs to {arguments.prefix}")

    print(f"{arguments.prefix}: {sum(bits.values())} nets, half-perimeter wire {sum(wire.values())}")
    for base, length in wire.most_common(arguments.top):
        print(f"  {length:8d} {bits[base]:6d}  {base}")


if __name__ == "__main__":
    main()
