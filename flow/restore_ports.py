#!/usr/bin/env python3
"""usage: restore_ports.py PLACED_JSON ROUTED_JSON

nextpnr-ecp5 drops the top-level ports when it routes a placed netlist read
back with --no-place, and numbers the nets anew. This puts the ports of the
placed netlist back into the routed one, each bit found through a net name
that both netlists share, and rewrites ROUTED_JSON in place. Fails on a
netlist without exactly one module and on a port bit without such a net.
"""

import json
import sys

sys.path.insert(0, "scripts")
from routed import load_json, top_module  # noqa: E402


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    placed = top_module(load_json(argv[1]), argv[1])
    routed_netlist = load_json(argv[2])
    routed = top_module(routed_netlist, argv[2])

    names_of_bit = {}
    for name, net in placed.get("netnames", {}).items():
        for bit in net.get("bits", []):
            names_of_bit.setdefault(bit, []).append(name)
    routed_bits = {name: net.get("bits", []) for name, net in routed.get("netnames", {}).items()}

    ports = {}
    missing = []
    for port, info in placed.get("ports", {}).items():
        bits = []
        for bit in info["bits"]:
            found = [routed_bits[name][0] for name in names_of_bit.get(bit, [])
                     if len(routed_bits.get(name, [])) == 1]
            if isinstance(bit, str):
                bits.append(bit)
            elif found:
                bits.append(found[0])
            else:
                missing.append(f"{port}[{len(bits)}]")
                bits.append("x")
        ports[port] = dict(info, bits=bits)
    if not ports:
        sys.exit(f"restore_ports.py: {argv[1]}: no top-level ports")
    if missing:
        sys.exit(f"restore_ports.py: {len(missing)} port bits without a shared net, first {missing[:5]}")
    if routed.get("ports") and routed["ports"] != ports:
        sys.exit(f"restore_ports.py: {argv[2]} has other top-level ports")
    routed["ports"] = ports
    with open(argv[2], "w") as handle:
        json.dump(routed_netlist, handle, indent=1)
    print(f"restore_ports.py: {len(ports)} top-level ports put back into {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
