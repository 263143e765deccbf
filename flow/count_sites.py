import json
import os
import re
import sys

sys.path.insert(0, "flow")
from partitions import FIRST_X, LAST_X
from core_floorplan import CLOSED, WEST_X
from regions import (MAC_HALVES, PORT_HALVES, PORT_RAM_ROWS, REGIONS, REQUIRED_OUTSIDE, contains, halves_of_row,
                     mac_half, port_ram_sites)

# sites the core's own cells need in the locked runs, left of the MAC region's
# columns excepted: 128 partition RAMs and two spill staging RAMs, and the 80
# multipliers of variant B
REQUIRED_CORE = {"DP16KD": 130, "MULT18X18D": 80}

LPF = os.environ.get("FLOORPLAN_LPF", "constraints/sabalan.lpf")
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

KINDS = {"DP16KD": "RAM", "MULT18X18D": "multiplier", "TRELLIS_COMB": "LUT"}

inside = {region: {kind: 0 for kind in KINDS} for region in REGIONS}
outside = {kind: 0 for kind in KINDS}
core = {kind: 0 for kind in KINDS}
columns = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in KINDS:
        continue
    location = ctx.getBelLocation(bel)
    if kind != "TRELLIS_COMB":
        columns.setdefault((kind, location.y), []).append(location.x)
    owners = [region for region in REGIONS if contains(region, location.x, location.y)]
    if len(owners) > 1:
        raise RuntimeError(f"regions {owners} overlap at {location.x},{location.y}")
    if owners:
        inside[owners[0]][kind] += 1
    else:
        outside[kind] += 1
    if not any(region in CLOSED for region in owners) and (kind == "TRELLIS_COMB" or location.x > WEST_X):
        core[kind] += 1

rows = [(region, counts) for region, counts in inside.items()] + [("outside the shell", outside),
                                                                  ("core, locked runs", core)]
lines = ["%-20s %8s %12s %8s" % ("region", "RAM", "multiplier", "LUT")]
for region, counts in rows:
    lines.append("%-20s %8d %12d %8d" % (region, counts["DP16KD"], counts["MULT18X18D"], counts["TRELLIS_COMB"]))

# rows of RAM and multiplier sites, for the partition layouts
lines.append("")
for (kind, y), xs in sorted(columns.items()):
    split = ""
    if kind == "DP16KD":
        window = sum(1 for x in xs if FIRST_X <= x <= LAST_X)
        split = ", %d left of x %d, %d from x %d to %d, %d right of x %d" % (
            sum(1 for x in xs if x < FIRST_X), FIRST_X, window, FIRST_X, LAST_X, len(xs) - window
            - sum(1 for x in xs if x < FIRST_X), LAST_X)
    lines.append("%-10s row %2d: %2d sites, x %d to %d%s" % (KINDS[kind], y, len(xs), min(xs), max(xs), split))
lines.append("")

# MAC port RAM sites of the golden image
for port, sites in enumerate(port_ram_sites(ctx)):
    xs = [ctx.getBelLocation(bel).x for bel in sites]
    lines.append("MAC port %d RAMs: row %d, x %d to %d, %s" % (port, PORT_RAM_ROWS[port], min(xs), max(xs),
                                                               mac_half(port)))
# each port's PHY pins in the rows of its half
balls = json.load(open(IODB))["packages"]["CABGA756"]
pin_rows = {}
for line in open(LPF):
    match = re.match(r'\s*LOCATE COMP "phy(\d)_\w+" SITE "(\w+)";', line)
    if match:
        pin_rows.setdefault(int(match.group(1)), []).append(balls[match.group(2)]["row"])
if sorted(pin_rows) != list(range(len(PORT_HALVES))):
    raise RuntimeError(f"count_sites: PHY pins of ports {sorted(pin_rows)} in {LPF}, expected {len(PORT_HALVES)} ports")
for port, rows in sorted(pin_rows.items()):
    y0, y1 = MAC_HALVES[mac_half(port)]
    lines.append("MAC port %d PHY pins: rows %d to %d" % (port, min(rows), max(rows)))
    if not (y0 <= min(rows) and max(rows) <= y1):
        raise RuntimeError(f"count_sites: PHY pins of MAC port {port} in rows {min(rows)} to {max(rows)}, "
                           f"outside {mac_half(port)}, rows {y0} to {y1}")

# every MAC region site in exactly one half, and the LUT sites of each
half_luts = {half: 0 for half in MAC_HALVES}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if contains("shell_mac", location.x, location.y):
        halves = halves_of_row(location.y)
        if len(halves) != 1:
            raise RuntimeError(f"count_sites: MAC region site {bel} lies in {len(halves)} halves")
        if ctx.getBelType(bel) == "TRELLIS_COMB":
            half_luts[halves[0]] += 1
for half, (y0, y1) in MAC_HALVES.items():
    lines.append("%s: rows %d to %d, %d LUT sites" % (half, y0, y1, half_luts[half]))
lines.append("")

short = [f"{KINDS[kind]} sites outside the shell: {outside[kind]} < {need}"
         for kind, need in REQUIRED_OUTSIDE.items() if outside[kind] < need]
short += [f"{KINDS[kind]} sites for the core in the locked runs: {core[kind]} < {need}"
          for kind, need in REQUIRED_CORE.items() if core[kind] < need]
lines += short or ["outside the shell and in the core sites of the locked runs: enough RAM and multiplier sites"]

with open(os.environ["FLOORPLAN_SITES"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if short:
    raise RuntimeError("; ".join(short))
