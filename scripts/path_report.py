#!/usr/bin/env python3
"""usage: path_report.py ROUTED_JSON REPORT_JSON LPF [--groups N] [--depth D]

Lists the failing setup endpoints of every clock in a routed nextpnr run,
grouped by the unit of the endpoint, where nextpnr's own report gives only the
worst path of each clock. The detailed net timings of the report give the
arrival time at every register input (not at LUT inputs, so a path cannot be
followed back further than the driver of its last net).
"""

import argparse
import collections
import re
import sys

from check_timing import read_lpf_clocks
from routed import clock_key, load_json

SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_RAMW", "IOLOGIC", "SIOLOGIC")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK")


def unit(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("lpf")
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()

    design = load_json(arguments.routed)
    (module,) = design["modules"].values()
    cells = module["cells"]
    report = load_json(arguments.report)
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        sys.exit("path_report.py: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    targets = {key: 1000.0 / mhz for key, mhz in read_lpf_clocks(arguments.lpf).items()}

    # latest arrival at every input pin, per launching clock, and the driver of every pin
    arrival = {}
    driver_of = {}
    for net in timings:
        launch = clock_key(net["event"].split(" ", 1)[1]) if " " in net.get("event", "") else None
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            time = max(delay) if isinstance(delay, list) else float(delay)
            event = endpoint.get("event", net.get("event", ""))
            launch = clock_key(event.split(" ", 1)[1]) if " " in event else launch
            key = (endpoint["cell"], endpoint["port"])
            driver_of[key] = (net["driver"], net["port"], net["net"])
            if key not in arrival or time > arrival[key][0]:
                arrival[key] = (time, launch)

    bit_net = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_net.setdefault(bit, name)

    def capture_clock(name):
        for port in CLOCK_PORTS:
            bits = cells[name]["connections"].get(port)
            if bits and isinstance(bits[0], int):
                return clock_key(bit_net.get(bits[0], "?"))
        return None

    failing = collections.defaultdict(list)
    for (name, port), (time, launch) in arrival.items():
        cell = cells.get(name)
        if cell is None or cell["type"] not in SEQUENTIAL or port in CLOCK_PORTS:
            continue
        capture = capture_clock(name)
        if capture is None or capture != launch or capture not in targets:
            continue
        slack = targets[capture] - time
        failing[capture].append((slack, name, port))

    for clock in sorted(targets):
        endpoints = sorted(failing.get(clock, []))
        bad = [item for item in endpoints if item[0] < 0]
        worst = f"{endpoints[0][0]:.2f} ns" if endpoints else "none"
        print(f"== {clock}: period {targets[clock]:.2f} ns, worst slack {worst}, {len(bad)} failing endpoints")
        groups = collections.Counter()
        group_worst = {}
        for slack, name, port in bad:
            key = unit(name, arguments.depth)
            groups[key] += 1
            if key not in group_worst or slack < group_worst[key][0]:
                group_worst[key] = (slack, name, port, driver_of[(name, port)][0])
        for key, count in sorted(groups.items(), key=lambda item: group_worst[item[0]][0])[:arguments.groups]:
            slack, name, port, driver = group_worst[key]
            print(f"   {count:6d} {slack:7.2f}  {key}")
            print(f"                   {name}.{port} <- {driver}")
    if not any(failing.values()):
        sys.exit("path_report.py: no timed endpoint found")


if __name__ == "__main__":
    main()
