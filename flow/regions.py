import re

# shell regions as unions of inclusive tile rectangles (x0, y0, x1, y1); they
# leave out the multiplier rows (10, 34, 58) and take block RAM rows (22, 46,
# 70, 82) only where the shell needs RAM sites
REGIONS = {
    "shell_mac": [
        (0, 0, 36, 9), (0, 11, 36, 33), (0, 35, 36, 45), (0, 47, 36, 57), (0, 59, 36, 81), (0, 83, 36, 95),
    ],
    "shell_registers": [
        (37, 14, 44, 21), (37, 23, 44, 33), (37, 35, 44, 57), (37, 59, 44, 69),
    ],
    "shell_sdram": [
        (120, 0, 126, 9), (120, 11, 126, 33), (120, 35, 126, 57), (120, 59, 126, 95), (94, 84, 119, 95),
        (116, 0, 119, 9), (116, 11, 119, 21), (116, 23, 119, 33), (116, 35, 119, 45), (116, 47, 119, 57),
        (116, 59, 119, 69), (116, 71, 119, 81), (116, 83, 119, 83),
    ],
}

SHELL_PREFIX = "u_shell."

# first match wins, on the cell name below the shell instance
RULES = [
    (r"^port\[\d+\]\.u_mac_port\.", "shell_mac"),
    (r"^u_sdram\.", "shell_sdram"),
    (r"^u_(write|read)_(skid|slice)\.", "shell_sdram"),
    (r"^u_(memory|controller)_reset_copy\.", "shell_sdram"),
    (r"^(mem_|read_return|u_port_sync\.)", "shell_sdram"),
    (r"", "shell_registers"),
]

# only fabric cells are steered; pins, I/O registers, the PLL and the clock
# buffers sit where their sites are
STEERED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# Each MAC port's six block RAMs are bound in the MAC region's RAM row nearest its PHY pins
# before placement, the even port of a row on its leftmost MAC region sites
# and the odd port on its rightmost. The golden image holds the ports of RAM
# row 22 in the MAC region's rows above RAM row 46 and those of row 70 below
# it.
PORT_RAM_ROWS = (22, 22, 70, 70)
PORT_RAMS = 6
MAC_HALVES = {"shell_mac_north": (0, 45), "shell_mac_south": (47, 95)}
PORT_HALVES = ("shell_mac_north", "shell_mac_north", "shell_mac_south", "shell_mac_south")

# sites the core needs outside the shell
REQUIRED_OUTSIDE = {"DP16KD": 146, "MULT18X18D": 110}


def region_of(name):
    local = name[len(SHELL_PREFIX):]
    for pattern, region in RULES:
        if re.search(pattern, local):
            return region
    return None


def contains(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in REGIONS[region])


def port_ram_sites(ctx):
    """MAC region RAM sites of each port, in port order."""
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            if location.y in PORT_RAM_ROWS and contains("shell_mac", location.x, location.y):
                rows.setdefault(location.y, []).append((location.x, bel))
    sites = []
    for port, row in enumerate(PORT_RAM_ROWS):
        free = sorted(rows.get(row, []))
        if PORT_RAM_ROWS.count(row) > 2:
            raise RuntimeError(f"regions: {PORT_RAM_ROWS.count(row)} MAC ports in RAM row {row}, at most two fit")
        if len(free) < PORT_RAMS * PORT_RAM_ROWS.count(row):
            raise RuntimeError(f"regions: RAM row {row} has {len(free)} sites in shell_mac, "
                               f"{PORT_RAMS * PORT_RAM_ROWS.count(row)} needed by the MAC ports")
        side = free[:PORT_RAMS] if PORT_RAM_ROWS[:port].count(row) % 2 == 0 else free[-PORT_RAMS:]
        sites.append([bel for _, bel in side])
    return sites


def halves_of_row(y):
    """MAC region halves whose rows include row y."""
    return [half for half, (y0, y1) in MAC_HALVES.items() if y0 <= y <= y1]


def mac_half(port):
    """Half of the MAC region that holds a port in the golden image."""
    half = PORT_HALVES[port]
    row = PORT_RAM_ROWS[port]
    y0, y1 = MAC_HALVES[half]
    if not y0 <= row <= y1:
        raise RuntimeError(f"regions: RAM row {row} of MAC port {port} lies outside {half}, rows {y0} to {y1}")
    return half


def follow_slice_drivers(ctx, steered):
    """A flip-flop fed on DI by a LUT is packed with that LUT into one slice,
    so it takes the LUT's region, or stays free when the LUT is free. Split
    between two regions, the pair has no legal site and the placer searches
    without end. Returns the number of flip-flops moved to their LUT's region."""
    followers = 0
    for name in list(steered):
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_FF":
            continue
        for port, info in cell.ports:
            if port != "DI" or info.net is None or info.net.driver.cell is None:
                continue
            driver = info.net.driver.cell
            if driver.name in steered:
                if steered[driver.name] != steered[name]:
                    steered[name] = steered[driver.name]
                    followers += 1
            elif driver.type == "TRELLIS_COMB":
                del steered[name]
    return followers

