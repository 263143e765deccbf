#!/usr/bin/env python3
"""usage: port_span.py [--max-span ROWS] ROUTED_JSON...

Rows taken by each MAC port of a placed or routed netlist and by its receive,
transmit, frame FIFO, request store and ARP crossing logic: the rows between
which the middle 90% of the unit's fabric cells lie, its median row, and the
number of its cells more than 24 rows from that median. With --max-span the
script fails when the middle 90% of any of those units spans more rows than
given, and it fails when a port or one of its units has no cells. The span is
a reading aid and does not separate placements that meet timing from those
that do not.
"""

import argparse
import re
import sys

from routed import load_cells

PORT = re.compile(r"^u_shell\.port\[(\d+)\]\.u_mac_port\.(.*)$")
UNITS = ("u_receive", "u_transmit", "u_frame_fifo", "u_request_store", "u_arp_crossing")
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
FAR = 24


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def spans(path):
    groups = {}
    for name, cell in load_cells(path).items():
        match = PORT.match(name)
        if not match or cell["type"] not in FABRIC:
            continue
        port, local = int(match.group(1)), match.group(2)
        groups.setdefault((port, "port"), []).append(cell["y"])
        unit = local.split(".")[0]
        if unit in UNITS and "." in local:
            groups.setdefault((port, unit), []).append(cell["y"])
    if not groups:
        sys.exit(f"port_span.py: no MAC port cells in {path}")
    ports = sorted({port for port, _ in groups})
    absent = [f"port {port} {unit}" for port in ports for unit in UNITS if (port, unit) not in groups]
    if absent:
        sys.exit(f"port_span.py: no cells of {', '.join(absent)} in {path}")
    result = {}
    for key, rows in groups.items():
        rows.sort()
        middle = percentile(rows, 0.5)
        result[key] = (percentile(rows, 0.05), middle, percentile(rows, 0.95),
                       sum(1 for row in rows if abs(row - middle) > FAR), len(rows))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-span", type=int)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    wide = []
    for path in args.netlists:
        print(path)
        print(f"  {'port':>4} {'unit':16} {'cells':>6} {'rows (90%)':>11} {'median':>6} {'far':>5}")
        for (port, unit), (low, middle, high, far, count) in sorted(spans(path).items()):
            print(f"  {port:>4} {unit:16} {count:>6} {low:>5} to {high:<3} {middle:>6} {far:>5}")
            if args.max_span is not None and unit != "port" and high - low > args.max_span:
                wide.append(f"{path}: port {port} {unit} spans rows {low} to {high}")
    for line in wide:
        print(f"WIDE {line}")
    if wide:
        sys.exit(f"port_span.py: {len(wide)} unit(s) span more than {args.max_span} rows")


if __name__ == "__main__":
    main()
