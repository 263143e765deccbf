#!/usr/bin/env python3
"""usage: route_progress.py PNR_LOG [MINUTES ...]

Prints the arcs router1 still had queued at each of the given routing times
(15, 30, 60, 90, 120 and every half hour after by default) and at the last
line of its progress table, read from a nextpnr log. A log without the
router1 table stops the script with an error.
"""

import re
import sys

ROW = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    rows = []
    with open(sys.argv[1], errors="replace") as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                rows.append((float(match.group(8)) / 60, int(match.group(6))))
    if not rows:
        sys.exit("%s: no router1 progress rows" % sys.argv[1])
    minutes = [float(value) for value in sys.argv[2:]] or [15, 30, 60, 90] + list(range(120, 600, 30))
    for limit in minutes:
        if limit > rows[-1][0]:
            break
        remaining = next(arcs for time, arcs in rows if time >= limit)
        print("%5.0f min %9d" % (limit, remaining))
    print("%5.0f min %9d (last row)" % rows[-1])


if __name__ == "__main__":
    main()
