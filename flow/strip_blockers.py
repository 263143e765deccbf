#!/usr/bin/env python3
"""usage: strip_blockers.py [--require] PLACED_JSON OUT_JSON

Copies a placed netlist written by nextpnr-ecp5 (--no-route --write) without
the blocker cells of flow/closed_blockers.py, for routing with --no-place.
A blocker flip-flop may share the clock, set/reset and clock enable nets of
the shell flip-flops beside it. Fails on any other blocker connection, on a
netlist without exactly one module, and, with --require, on a netlist
without blockers. Prints the
number removed.
"""

import json
import sys

sys.path.insert(0, "scripts")
from routed import BLOCKER_PREFIX, load_json, top_module  # noqa: E402


def strip(netlist, source):
    cells = top_module(netlist, source).get("cells", {})
    removed = 0
    for name in [name for name in cells if name.startswith(BLOCKER_PREFIX)]:
        allowed = ("CLK", "LSR", "CE") if cells[name].get("type") == "TRELLIS_FF" else ()
        connected = [port for port, bits in cells[name].get("connections", {}).items()
                     if bits and port not in allowed]
        if connected:
            raise ValueError(f"blocker {name} has connections on {', '.join(sorted(connected))}")
        del cells[name]
        removed += 1
    return removed


def main(argv):
    arguments = argv[1:]
    require = "--require" in arguments
    arguments = [argument for argument in arguments if argument != "--require"]
    if len(arguments) != 2:
        sys.exit(__doc__)
    source, target = arguments
    netlist = load_json(source)
    try:
        removed = strip(netlist, source)
    except ValueError as error:
        sys.exit(f"strip_blockers.py: {source}: {error}")
    if require and not removed:
        sys.exit(f"strip_blockers.py: {source}: no blocker cells")
    with open(target, "w") as handle:
        # one entry a line, as flow/route_settings.py reads the settings block
        json.dump(netlist, handle, indent=1)
    print(f"strip_blockers.py: {removed} blocker cells removed from {source}")


if __name__ == "__main__":
    main(sys.argv)
