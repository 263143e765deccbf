import re

from regions import follow_slice_drivers

# Each partition keeps its buffer and cache RAMs side by side in one block RAM
# row. Crossbar group g (partitions 4g to 4g + 3) takes row ROWS[g], and the
# sites left of FIRST_X and right of LAST_X stay free for the shell, the spill
# staging and the drain buffers.
ROWS = (22, 46, 70, 82)
FIRST_X = 40
LAST_X = 111
PER_PARTITION = 8

# Variant B's five multipliers of a partition go to the multiplier sites of the
# DSP row nearest its RAM row, near the columns of its RAMs. The two lower RAM
# rows share the DSP row 58.
DSP_ROWS = (10, 34, 58, 58)
MULTIPLIERS = 5

# The logic box of a partition is made of the columns of its eight sites and
# the band of rows nearest its RAM row. The bands of the two lower RAM rows,
# 12 rows apart, overlap. Cells of the rest of the core and of the shell may
# use the boxes.
BANDS = {22: (12, 33), 46: (35, 57), 70: (57, 79), 82: (74, 95)}
COLUMNS = ((38, 56), (57, 76), (77, 94), (95, 113))
STEERED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

RAM = re.compile(r"core\.u_core\.g_partition\[(\d+)\]\.(buffer|cache)\..*\.memory\.0\.(\d+)$")
MULTIPLIER = re.compile(r"core\.u_core\.g_partition\[(\d+)\]\.cache\.g_products\.")
MEMBER = re.compile(r"core\.u_core\.g_partition\[(\d+)\]\.")


def bind_rams(ctx):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD":
            continue
        location = ctx.getBelLocation(bel)
        if location.y in ROWS and FIRST_X <= location.x <= LAST_X:
            sites.setdefault(location.y, []).append((location.x, bel))

    rams = {}
    for name, cell in ctx.cells:
        match = RAM.match(name) if cell.type == "DP16KD" else None
        if match:
            partition, unit, index = int(match.group(1)), match.group(2), int(match.group(3))
            rams.setdefault(partition, []).append((unit != "buffer", index, name))

    if sorted(rams) != list(range(16)) or any(len(cells) != PER_PARTITION for cells in rams.values()):
        raise RuntimeError(f"partitions: expected {PER_PARTITION} RAMs in each of 16 partitions, "
                           f"found {[len(rams.get(q, [])) for q in range(16)]}")
    for row in ROWS:
        if len(sites.get(row, [])) != 4 * PER_PARTITION:
            raise RuntimeError(f"partitions: row {row} has {len(sites.get(row, []))} sites, needs {4 * PER_PARTITION}")

    centres = {}
    for partition, cells in sorted(rams.items()):
        row = sorted(sites[ROWS[partition // 4]])
        chosen = row[PER_PARTITION * (partition % 4):PER_PARTITION * (partition % 4 + 1)]
        for (_, _, name), (_, bel) in zip(sorted(cells), chosen):
            ctx.cells[name].setAttr("BEL", bel)
        centres[partition] = sum(x for x, _ in chosen) / len(chosen)
    print(f"partitions: {sum(len(cells) for cells in rams.values())} partition RAMs bound in rows {ROWS}")
    bind_multipliers(ctx, centres, {q: DSP_ROWS[q // 4] for q in range(16)})


def bind_multipliers(ctx, centres, dsp_row):
    multipliers = {}
    for name, cell in ctx.cells:
        match = MULTIPLIER.match(name) if cell.type == "MULT18X18D" else None
        if match:
            multipliers.setdefault(int(match.group(1)), []).append(name)
    if not multipliers:
        return
    if sorted(multipliers) != list(range(16)) or any(len(cells) != MULTIPLIERS for cells in multipliers.values()):
        raise RuntimeError(f"partitions: expected {MULTIPLIERS} multipliers in each of 16 partitions, "
                           f"found {[len(multipliers.get(q, [])) for q in range(16)]}")

    free = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            location = ctx.getBelLocation(bel)
            if location.y in DSP_ROWS:
                free.setdefault(location.y, []).append((location.x, bel))

    # The partitions of one DSP row, in the order of their RAM columns, take
    # runs of five sites in column order from the window of sites centred on
    # them, so that the two groups sharing a row interleave.
    for y, sites in free.items():
        members = sorted((q for q in multipliers if dsp_row[q] == y), key=lambda q: (centres[q], q))
        if not members:
            continue
        count = MULTIPLIERS * len(members)
        sites.sort()
        middle = sum(centres[q] for q in members) / len(members)
        first = min(range(len(sites) - count + 1),
                    key=lambda index: abs((sites[index][0] + sites[index + count - 1][0]) / 2 - middle))
        window = sites[first:first + count]
        for rank, partition in enumerate(members):
            chosen = window[MULTIPLIERS * rank:MULTIPLIERS * (rank + 1)]
            for name, (_, bel) in zip(sorted(multipliers[partition]), chosen):
                ctx.cells[name].setAttr("BEL", bel)
    print(f"partitions: {sum(len(cells) for cells in multipliers.values())} multipliers bound in rows "
          f"{sorted(set(dsp_row.values()))}")


# Each MAC port's RAMs go to the free sites left of FIRST_X on the RAM row
# nearest its PHY pins, which lie on the left edge between rows 26 and 65.
PORT_ROWS = (22, 22, 46, 46)
PORT_RAMS = 6
PORT_RAM = re.compile(r"u_shell\.port\[(\d)\]\.")


def bind_port_rams(ctx):
    rams = {}
    for name, cell in ctx.cells:
        match = PORT_RAM.match(name) if cell.type == "DP16KD" else None
        if match:
            rams.setdefault(int(match.group(1)), []).append(name)
    if sorted(rams) != list(range(len(PORT_ROWS))) or any(len(cells) != PORT_RAMS for cells in rams.values()):
        raise RuntimeError(f"partitions: expected {PORT_RAMS} RAMs in each of {len(PORT_ROWS)} MAC ports, "
                           f"found {[len(rams.get(p, [])) for p in range(len(PORT_ROWS))]}")
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "DP16KD":
            continue
        location = ctx.getBelLocation(bel)
        if location.y in PORT_ROWS and location.x < FIRST_X:
            sites.setdefault(location.y, []).append((location.x, bel))
    for row in set(PORT_ROWS):
        sites[row].sort()
    for port, cells in sorted(rams.items()):
        row = sites[PORT_ROWS[port]]
        if len(row) < PORT_RAMS:
            raise RuntimeError(f"partitions: row {PORT_ROWS[port]} has {len(row)} free sites left of {FIRST_X}, "
                               f"port {port} needs {PORT_RAMS}")
        chosen, sites[PORT_ROWS[port]] = row[:PORT_RAMS], row[PORT_RAMS:]
        for name, (_, bel) in zip(sorted(cells), chosen):
            ctx.cells[name].setAttr("BEL", bel)
    print(f"partitions: {sum(len(cells) for cells in rams.values())} MAC port RAMs bound in rows {sorted(set(PORT_ROWS))}")


# The three-row layout leaves RAM row 82, 24 rows from the nearest multiplier
# row, to the rest of the design. Partitions 0 to 4 take RAM row 22, 5 to 9 row
# 46 and 10 to 15 row 70, in snake order (row 46 from the right) so that the
# partitions of one crossbar group stay near each other. The MAC ports' RAMs
# take the leftmost sites of rows 22 and 46, next to their PHY pins, and each
# partition's multipliers go to the multiplier row 12 rows above its RAM row.
THREE_ROWS = ((22, range(0, 5), False), (46, range(5, 10), True), (70, range(10, 16), False))
THREE_ROW_DSP = {22: 10, 46: 34, 70: 58}


def bind_three_rows(ctx):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites.setdefault(location.y, []).append((location.x, bel))
    for row in sites.values():
        row.sort()

    ports = {}
    rams = {}
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        port = PORT_RAM.match(name)
        ram = RAM.match(name)
        if port:
            ports.setdefault(int(port.group(1)), []).append(name)
        elif ram:
            rams.setdefault(int(ram.group(1)), []).append((ram.group(2) != "buffer", int(ram.group(3)), name))
    if sorted(ports) != list(range(len(PORT_ROWS))) or any(len(cells) != PORT_RAMS for cells in ports.values()):
        raise RuntimeError(f"partitions: expected {PORT_RAMS} RAMs in each of {len(PORT_ROWS)} MAC ports, "
                           f"found {[len(ports.get(p, [])) for p in range(len(PORT_ROWS))]}")
    if sorted(rams) != list(range(16)) or any(len(cells) != PER_PARTITION for cells in rams.values()):
        raise RuntimeError(f"partitions: expected {PER_PARTITION} RAMs in each of 16 partitions, "
                           f"found {[len(rams.get(q, [])) for q in range(16)]}")

    for port, cells in sorted(ports.items()):
        row = sites[PORT_ROWS[port]]
        chosen, sites[PORT_ROWS[port]] = row[:PORT_RAMS], row[PORT_RAMS:]
        for name, (_, bel) in zip(sorted(cells), chosen):
            ctx.cells[name].setAttr("BEL", bel)

    centres = {}
    dsp_row = {}
    for y, partitions, reverse in THREE_ROWS:
        row = sites[y]
        if len(row) < PER_PARTITION * len(partitions):
            raise RuntimeError(f"partitions: row {y} has {len(row)} free sites, needs {PER_PARTITION * len(partitions)}")
        order = list(partitions)[::-1] if reverse else list(partitions)
        for rank, partition in enumerate(order):
            chosen = row[PER_PARTITION * rank:PER_PARTITION * (rank + 1)]
            for (_, _, name), (_, bel) in zip(sorted(rams[partition]), chosen):
                ctx.cells[name].setAttr("BEL", bel)
            centres[partition] = sum(x for x, _ in chosen) / len(chosen)
            dsp_row[partition] = THREE_ROW_DSP[y]
    print(f"partitions: {PORT_RAMS * len(ports)} MAC port RAMs in rows {sorted(set(PORT_ROWS))}, "
          f"128 partition RAMs in rows {[y for y, _, _ in THREE_ROWS]}")
    bind_multipliers(ctx, centres, dsp_row)


def constrain_boxes(ctx):
    steered = {}
    for name, cell in ctx.cells:
        match = MEMBER.match(name)
        if match and cell.type in STEERED:
            steered[name] = int(match.group(1))

    follow_slice_drivers(ctx, steered)

    for partition in range(16):
        x0, x1 = COLUMNS[partition % 4]
        y0, y1 = BANDS[ROWS[partition // 4]]
        ctx.createRectangularRegion(f"partition{partition}", x0, y0, x1, y1)

    counts = [0] * 16
    for name, partition in steered.items():
        ctx.constrainCellToRegion(name, f"partition{partition}")
        counts[partition] += 1
    print(f"partitions: cells per partition box {counts}")
