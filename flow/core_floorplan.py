import os
import re

from partitions import PER_PARTITION, RAM, ROWS
from regions import REGIONS, contains

CORE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
# shell regions closed to the core, set for each image in the flow settings
CLOSED = tuple(os.environ.get("CORE_CLOSED", "shell_mac shell_sdram").split())

# The RAM and multiplier rows cross the MAC region's columns but are not part
# of it. Only the drain's frame buffers and the core counters, which face the
# MAC ports and the register block, may use those sites. A partition RAM
# there (15 of them in the second locked series) left its cache logic on the
# far side of the MAC region.
WEST_X = max(x1 for _, _, x1, _ in REGIONS["shell_mac"])
WEST_USERS = re.compile(r"^core\.u_core\.(drain\.ports\[\d+\]|registers)\.")

# The drain ports may also take free sites of the shell regions named in
# DRAIN_OPEN. Held to the core sites, their logic was squeezed between the
# partitions and spread over the core's height, and tx_clk fell to 94.56 MHz
# on A in the third series (advance to the frame word enables, -2.57 ns).
DRAIN_OPEN = tuple(os.environ.get("DRAIN_OPEN", "").split())
DRAIN_PORTS = re.compile(r"^core\.u_core\.drain\.ports\[\d+\]\.")


def open_site(ctx, bel):
    location = ctx.getBelLocation(bel)
    return not any(contains(region, location.x, location.y) for region in CLOSED)


def west_site(ctx, bel):
    return ctx.getBelType(bel) in ("DP16KD", "MULT18X18D") and ctx.getBelLocation(bel).x <= WEST_X


# Crossbar group g (partitions 4g to 4g + 3) takes RAM row ROWS[g], eight
# sites side by side for each partition, in the run of the row's free sites
# nearest the middle of the core, so that a partition's RAMs and logic stay
# together.
def bind_partition_rams(ctx, taken):
    rows = {row: [] for row in ROWS}
    columns = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD" or str(bel) in taken or not open_site(ctx, bel) or west_site(ctx, bel):
            continue
        location = ctx.getBelLocation(bel)
        columns.append(location.x)
        if location.y in rows:
            rows[location.y].append((location.x, bel))
    middle = (min(columns) + max(columns)) / 2

    rams = {}
    for name, cell in ctx.cells:
        match = RAM.match(name) if cell.type == "DP16KD" else None
        if match:
            rams.setdefault(int(match.group(1)), []).append((match.group(2) != "buffer", int(match.group(3)), name))
    # the golden image's stand-in core has no partitions
    if not rams:
        print("core_floorplan: no partition RAMs")
        return
    if sorted(rams) != list(range(16)) or any(len(cells) != PER_PARTITION for cells in rams.values()):
        raise RuntimeError(f"core_floorplan: expected {PER_PARTITION} RAMs in each of 16 partitions, "
                           f"found {[len(rams.get(q, [])) for q in range(16)]}")

    count = 4 * PER_PARTITION
    for group, row in enumerate(ROWS):
        sites = sorted(rows[row])
        if len(sites) < count:
            raise RuntimeError(f"core_floorplan: row {row} has {len(sites)} free RAM sites, needs {count}")
        first = min(range(len(sites) - count + 1),
                    key=lambda index: abs((sites[index][0] + sites[index + count - 1][0]) / 2 - middle))
        for rank in range(4):
            chosen = sites[first + PER_PARTITION * rank:first + PER_PARTITION * (rank + 1)]
            for (_, _, name), (_, bel) in zip(sorted(rams[4 * group + rank]), chosen):
                ctx.cells[name].setAttr("BEL", str(bel))
        print(f"core_floorplan: partitions {4 * group} to {4 * group + 3} in RAM row {row}, "
              f"x {sites[first][0]} to {sites[first + count - 1][0]}")


# The region is built from single sites on the corner tile 0/0, which has
# none of these sites.
def constrain_core(ctx, shell_prefix, shell_chain_ends):
    regions = ("core", "core_west", "drain_ports")
    for region in regions:
        ctx.createRectangularRegion(region, 0, 0, 0, 0)
    sizes = {region: 0 for region in regions}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in CORE_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        chosen = []
        if open_site(ctx, bel):
            chosen = ["core_west", "drain_ports"] + ([] if west_site(ctx, bel) else ["core"])
        elif any(contains(region, location.x, location.y) for region in DRAIN_OPEN):
            chosen = ["drain_ports"]
        for region in chosen:
            ctx.addBelToRegion(region, bel)
            sizes[region] += 1

    counts = {region: 0 for region in regions}
    for name, cell in ctx.cells:
        if cell.type not in CORE_TYPES or name.startswith(shell_prefix) or name in shell_chain_ends:
            continue
        if "BEL" in cell.attrs:
            continue
        if DRAIN_OPEN and DRAIN_PORTS.match(name):
            region = "drain_ports"
        elif cell.type == "DP16KD" and WEST_USERS.match(name):
            region = "core_west"
        else:
            region = "core"
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
    print(f"core_floorplan: {counts['core']} core cells kept to {sizes['core']} sites outside "
          f"{', '.join(CLOSED)} and the RAM and multiplier sites left of x {WEST_X + 1}, "
          f"{counts['core_west']} drain and counter RAMs to those and the RAM sites left of x {WEST_X + 1}, "
          f"{counts['drain_ports']} drain port cells to {sizes['drain_ports']} sites with {' '.join(DRAIN_OPEN) or 'none'}")
