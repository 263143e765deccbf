#!/usr/bin/env python3
"""usage: route_progress.py PNR_LOG [MINUTES ...]
       route_progress.py --arcs PNR_LOG [ARCS ...]

Prints the arcs router1 still had queued at each of the given routing times
(15, 30, 60, 90, 120 and every half hour after by default) and at the last
line of its progress table, read from a nextpnr log. With --arcs it prints
them at the given numbers of arcs routed (every 100,000 by default), which do
not depend on the load of the machine. A log without the router1 table stops
the script with an error.
"""

import re
import sys

ROW = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")


def main():
    arguments = sys.argv[1:]
    by_arcs = arguments[:1] == ["--arcs"]
    if by_arcs:
        arguments = arguments[1:]
    if not arguments:
        sys.exit(__doc__)
    rows = []
    with open(arguments[0], errors="replace") as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                rows.append((float(match.group(8)) / 60, int(match.group(6)), int(match.group(1))))
    if not rows:
        sys.exit("%s: no router1 progress rows" % arguments[0])

    if by_arcs:
        marks = [int(value) for value in arguments[1:]] or list(range(100000, rows[-1][2] + 1, 100000))
        for mark in marks:
            if mark > rows[-1][2]:
                break
            time, remaining, _ = next(row for row in rows if row[2] >= mark)
            print("%9d arcs %9d left %7.1f min" % (mark, remaining, time))
        print("%9d arcs %9d left %7.1f min (last row)" % (rows[-1][2], rows[-1][1], rows[-1][0]))
        return
    minutes = [float(value) for value in arguments[1:]] or [15, 30, 60, 90] + list(range(120, 600, 30))
    for limit in minutes:
        if limit > rows[-1][0]:
            break
        remaining = next(arcs for time, arcs, _ in rows if time >= limit)
        print("%5.0f min %9d" % (limit, remaining))
    print("%5.0f min %9d (last row)" % rows[-1][:2])


if __name__ == "__main__":
    main()
