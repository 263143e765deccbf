import os
import re

from partitions import LAST_X, MULTIPLIER, MULTIPLIERS, PER_PARTITION, RAM, ROWS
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

# Each drain port's frame buffer RAMs are bound to the free RAM sites left of
# the core nearest the transmit MAC of its port (DRAIN_BUFFERS=1). Left to
# the placer, a port's 590 cells spread over the core's height, and tx_clk
# fell to 94.56 MHz on A in the third locked series (advance to the frame word
# enables, -2.57 ns). Two ways of holding the port logic itself near its MAC
# failed in the placer: free sites of the MAC region made its refinement about
# 50 times slower, and a box of core sites beside the buffers, shared with the
# core or not, kept the strict legaliser from finishing.
DRAIN_BUFFERS = os.environ.get("DRAIN_BUFFERS", "0") == "1"
DRAIN_BUFFER = re.compile(r"^core\.u_core\.drain\.ports\[(\d+)\]\.buffer\.")
TRANSMIT = re.compile(r"^u_shell\.port\[(\d+)\]\.u_mac_port\.u_transmit\.")

# Variant B's five multipliers of a partition are bound in the multiplier row
# nearest its RAM row (MULTIPLIER_BIND=1), near the columns of its RAMs. The
# partitions of RAM rows 70 and 82 share multiplier row 58.
MULTIPLIER_BIND = os.environ.get("MULTIPLIER_BIND", "0") == "1"
MULTIPLIER_ROWS = (10, 34, 58, 58)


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
        return {}
    if sorted(rams) != list(range(16)) or any(len(cells) != PER_PARTITION for cells in rams.values()):
        raise RuntimeError(f"core_floorplan: expected {PER_PARTITION} RAMs in each of 16 partitions, "
                           f"found {[len(rams.get(q, [])) for q in range(16)]}")

    count = 4 * PER_PARTITION
    centres = {}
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
            centres[4 * group + rank] = sum(x for x, _ in chosen) / len(chosen)
        print(f"core_floorplan: partitions {4 * group} to {4 * group + 3} in RAM row {row}, "
              f"x {sites[first][0]} to {sites[first + count - 1][0]}")
    return centres


def bind_multipliers(ctx, centres, taken):
    multipliers = {}
    for name, cell in ctx.cells:
        match = MULTIPLIER.match(name) if cell.type == "MULT18X18D" else None
        if match:
            multipliers.setdefault(int(match.group(1)), []).append(name)
    if not MULTIPLIER_BIND or not multipliers:
        print(f"core_floorplan: {sum(len(cells) for cells in multipliers.values())} multipliers left to the placer")
        return
    if sorted(multipliers) != list(range(16)) or any(len(cells) != MULTIPLIERS for cells in multipliers.values()):
        raise RuntimeError(f"core_floorplan: expected {MULTIPLIERS} multipliers in each of 16 partitions, "
                           f"found {[len(multipliers.get(q, [])) for q in range(16)]}")
    rows = {row: [] for row in set(MULTIPLIER_ROWS)}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "MULT18X18D" or str(bel) in taken or not open_site(ctx, bel):
            continue
        location = ctx.getBelLocation(bel)
        if location.y in rows:
            rows[location.y].append((location.x, bel))

    # The partitions of a row, in the order of their RAM centres, take runs
    # of five from the window of free sites centred on them, so that groups 2
    # and 3 interleave in row 58. Its 36 core sites are too few for their
    # 40 multipliers, so the window may reach the sites left of x 37.
    bound = []
    for row, sites in rows.items():
        sites.sort()
        members = sorted((q for q in range(16) if MULTIPLIER_ROWS[q // 4] == row), key=lambda q: (centres[q], q))
        count = MULTIPLIERS * len(members)
        if len(sites) < count:
            raise RuntimeError(f"core_floorplan: multiplier row {row} has {len(sites)} free sites, needs {count}")
        middle = sum(centres[q] for q in members) / len(members)
        first = min(range(len(sites) - count + 1),
                    key=lambda index: abs((sites[index][0] + sites[index + count - 1][0]) / 2 - middle))
        window = sites[first:first + count]
        for rank, partition in enumerate(members):
            chosen = window[MULTIPLIERS * rank:MULTIPLIERS * (rank + 1)]
            # a row of one group has room for each partition's own run
            if count == MULTIPLIERS * 4:
                free = [site for site in sites if not any(site is other for other in bound)]
                start = min(range(len(free) - MULTIPLIERS + 1),
                            key=lambda index: abs((free[index][0] + free[index + MULTIPLIERS - 1][0]) / 2 - centres[partition]))
                chosen = free[start:start + MULTIPLIERS]
            bound.extend(chosen)
            for name, (_, bel) in zip(sorted(multipliers[partition]), chosen):
                ctx.cells[name].setAttr("BEL", str(bel))
            print(f"core_floorplan: partition {partition} (RAMs at x {centres[partition]:.0f}): multipliers in row {row}, "
                  f"x {chosen[0][0]} to {chosen[-1][0]}")


# The frame buffers of port p take the free RAM sites left of the core and
# outside the shell regions (rows 46 and 82) that are nearest the transmit
# MAC of port p. In row 22, inside the MAC region, one set of write
# registers would have to reach rows 22 and 82 at once.
def bind_drain_buffers(ctx, taken, locations):
    if not DRAIN_BUFFERS:
        return
    transmit = {}
    for name, cell in ctx.cells:
        match = TRANSMIT.match(name)
        if match and "BEL" in cell.attrs:
            location = locations[str(cell.attrs["BEL"])]
            transmit.setdefault(int(match.group(1)), []).append((location.x, location.y))
    buffers = {}
    for name, cell in ctx.cells:
        match = DRAIN_BUFFER.match(name) if cell.type == "DP16KD" else None
        if match:
            buffers.setdefault(int(match.group(1)), []).append(name)
    if sorted(transmit) != sorted(buffers) or not buffers:
        raise RuntimeError(f"core_floorplan: transmit MACs of ports {sorted(transmit)} (bound cells only), "
                           f"frame buffers of ports {sorted(buffers)}")
    free = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD" and str(bel) not in taken and west_site(ctx, bel) and open_site(ctx, bel):
            location = ctx.getBelLocation(bel)
            free.append((location.x, location.y, bel))
    for port in sorted(buffers):
        x = sum(point[0] for point in transmit[port]) / len(transmit[port])
        y = sum(point[1] for point in transmit[port]) / len(transmit[port])
        free.sort(key=lambda site: abs(site[1] - y) + 0.5 * abs(site[0] - WEST_X))
        chosen, free = free[:len(buffers[port])], free[len(buffers[port]):]
        for name, (_, _, bel) in zip(sorted(buffers[port]), chosen):
            ctx.cells[name].setAttr("BEL", str(bel))
        print(f"core_floorplan: drain port {port}, transmit MAC at {x:.0f}/{y:.0f}, frame buffers at "
              f"{' '.join(f'{site[0]}/{site[1]}' for site in chosen)}")


# The two block RAMs of the spill staging memory hold the two halves of
# each 64-bit word, read together into the memory write slice, so they are
# bound to adjacent free RAM sites of row STAGING_ROW east of the partition
# windows, next to the SDRAM region. Left to the placer, A put one at 40/22
# and the other at 40/70 on two seeds, and sdram_clk missed 125 MHz on the
# route from the far half to the write slice (-0.13 ns).
STAGING = re.compile(r"^core\.u_core\.drain\.stage\.staging\.")
STAGING_RAMS = 2
STAGING_ROW = 22


def bind_staging(ctx, taken, required):
    staging, bound = [], set()
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and STAGING.match(name):
            staging.append(name)
        if "BEL" in cell.attrs:
            bound.add(str(cell.attrs["BEL"]))
    staging.sort()
    if not required and not staging:
        print("core_floorplan: no spill staging RAMs")
        return
    if len(staging) != STAGING_RAMS or any("BEL" in ctx.cells[name].attrs for name in staging):
        raise RuntimeError(f"core_floorplan: expected {STAGING_RAMS} unbound spill staging RAMs, found {staging}")

    sites = []
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if ctx.getBelType(bel) == "DP16KD" and location.y == STAGING_ROW:
            sites.append((location.x, str(bel)))
    sites.sort()
    free = [index for index, (x, bel) in enumerate(sites)
            if x > LAST_X and bel not in taken and bel not in bound and open_site(ctx, bel)]
    runs = [index for index in free if all(index + k in free for k in range(STAGING_RAMS))]
    if not runs:
        raise RuntimeError(f"core_floorplan: no {STAGING_RAMS} adjacent free RAM sites east of x {LAST_X} "
                           f"in row {STAGING_ROW} for the spill staging")
    chosen = sites[runs[-1]:runs[-1] + STAGING_RAMS]
    for name, (_, bel) in zip(staging, chosen):
        ctx.cells[name].setAttr("BEL", bel)
        taken.add(bel)
    print(f"core_floorplan: spill staging RAMs at x {' '.join(str(x) for x, _ in chosen)} of row {STAGING_ROW}")


# The regions are built from single sites on the corner tile 0/0, which has
# none of these sites.
def constrain_core(ctx, shell_prefix, shell_chain_ends):
    regions = ("core", "core_west")
    for region in regions:
        ctx.createRectangularRegion(region, 0, 0, 0, 0)
    sizes = {region: 0 for region in regions}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) not in CORE_TYPES or not open_site(ctx, bel):
            continue
        for region in ["core_west"] + ([] if west_site(ctx, bel) else ["core"]):
            ctx.addBelToRegion(region, bel)
            sizes[region] += 1

    counts = {region: 0 for region in regions}
    for name, cell in ctx.cells:
        if cell.type not in CORE_TYPES or name.startswith(shell_prefix) or name in shell_chain_ends:
            continue
        if "BEL" in cell.attrs:
            continue
        region = "core_west" if cell.type == "DP16KD" and WEST_USERS.match(name) else "core"
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
    print(f"core_floorplan: {counts['core']} core cells kept to {sizes['core']} sites outside "
          f"{', '.join(CLOSED)} and the RAM and multiplier sites left of x {WEST_X + 1}, "
          f"{counts['core_west']} drain and counter RAMs to those and the RAM sites left of x {WEST_X + 1}")
