import re
import sys

sys.path.insert(0, "flow")
from regions import (MAC_HALVES, PORT_RAMS, REGIONS, SHELL_PREFIX, STEERED_TYPES, contains, follow_slice_drivers,
                     halves_of_row, mac_half, port_ram_sites, region_of)

# regions are applied after packing, because cells that the packer creates
# (carry halves, LUT RAM parts) do not inherit a region set before it
for region, rectangles in REGIONS.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1) and contains(region, location.x, location.y):
            ctx.addBelToRegion(region, bel)

# steered shell cells
steered = {}
for name, cell in ctx.cells:
    if name.startswith(SHELL_PREFIX) and cell.type in STEERED_TYPES:
        steered[name] = region_of(name)

# The analytic stage of the static placer does not see the regions, and its
# legaliser moves a cell into its region at a row taken at random within the
# distance it has to move, so a port spread out before legalisation stays
# spread. Each port's RAMs are bound next to its PHY pins, which holds the
# port together in that stage, and its cells are held to the half of the MAC
# region of its RAM row.
for half in MAC_HALVES:
    ctx.createRectangularRegion(half, 0, 0, 0, 0)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if contains("shell_mac", location.x, location.y):
        for half in halves_of_row(location.y):
            ctx.addBelToRegion(half, bel)
for name in steered:
    match = re.match(r"u_shell\.port\[(\d+)\]\.", name)
    if match and steered[name] == "shell_mac":
        steered[name] = mac_half(int(match.group(1)))

followers = follow_slice_drivers(ctx, steered)

# port RAMs
port_rams = {}
for name, cell in ctx.cells:
    match = re.match(r"u_shell\.port\[(\d+)\]\.", name)
    if match and cell.type == "DP16KD":
        port_rams.setdefault(int(match.group(1)), []).append(name)
sites = port_ram_sites(ctx)
if sorted(port_rams) != list(range(len(sites))) or any(len(names) != PORT_RAMS for names in port_rams.values()):
    raise RuntimeError(f"floorplan: expected {PORT_RAMS} RAMs in each of {len(sites)} MAC ports, "
                       f"found {[len(port_rams.get(port, [])) for port in range(len(sites))]}")
for port, names in sorted(port_rams.items()):
    for name, bel in zip(sorted(names), sites[port]):
        ctx.cells[name].setAttr("BEL", str(bel))

counts = {region: {kind: 0 for kind in STEERED_TYPES} for region in list(REGIONS) + list(MAC_HALVES)}
for name, region in steered.items():
    ctx.constrainCellToRegion(name, region)
    counts[region][ctx.cells[name].type] += 1

# capacity of each region, the halves sharing the sites of the whole MAC region
capacity = {region: {kind: 0 for kind in STEERED_TYPES} for region in counts}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in STEERED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for region in REGIONS:
        if contains(region, location.x, location.y):
            capacity[region][kind] += 1
    if contains("shell_mac", location.x, location.y):
        for half in halves_of_row(location.y):
            capacity[half][kind] += 1

problems = []
for region, kinds in counts.items():
    detail = ", ".join(f"{count} {kind} ({100 * count / max(1, capacity[region][kind]):.0f}%)"
                       for kind, count in kinds.items())
    print(f"floorplan: {sum(kinds.values())} shell cells in {region} ({detail})")
    problems += [f"{count} {kind} in {region}, which has {capacity[region][kind]} sites"
                 for kind, count in kinds.items() if count > capacity[region][kind]]
for kind in STEERED_TYPES:
    used = sum(counts[region][kind] for region in ["shell_mac", *MAC_HALVES])
    if used > capacity["shell_mac"][kind]:
        problems.append(f"{used} {kind} in shell_mac and its halves, which have {capacity['shell_mac'][kind]} sites")

# a port cell left in the whole MAC region, for example a flip-flop that
# follows a LUT outside its port, is held by neither half
stray = [name for name, region in steered.items()
         if region == "shell_mac" and re.match(r"u_shell\.port\[\d+\]\.", name)]
if stray:
    problems.append(f"{len(stray)} MAC port cells in the whole MAC region, first {stray[:3]}")
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
print(f"floorplan: {followers} flip-flops follow the region of their LUT")
print(f"floorplan: {sum(len(names) for names in port_rams.values())} MAC port RAMs bound, "
      + ", ".join(f"port {port} at {str(sites[port][0]).split('/')[0]} to {str(sites[port][-1]).split('/')[0]}"
                  for port in sorted(port_rams)))
