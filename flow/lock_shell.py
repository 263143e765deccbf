import os
import re
import sys

sys.path.insert(0, "flow")

SHELL_PREFIX = "u_shell."

sites = {}
inputs = {}
with open(os.environ["SHELL_CELLS"]) as handle:
    for line in handle:
        fields = line.split()
        sites[fields[0]] = fields[1]
        if len(fields) > 2:
            inputs[fields[0]] = fields[2]

# cell classes, for runs that bind only some of the shell
def cell_class(name, cell):
    mode = cell.params["MODE"] if "MODE" in cell.params else ""
    if name.endswith("$constant"):
        return "constant"
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB"):
        return "io"
    if cell.type == "DP16KD":
        return "ram"
    if cell.type == "TRELLIS_RAMW" or mode in ("DPRAM", "RAMW_BLOCK"):
        return "lutram"
    if mode == "CCU2":
        return "carry"
    return "ff" if cell.type == "TRELLIS_FF" else "comb"


classes = os.environ.get("LOCK_CLASSES", "all").split(",")
if "logic" in classes:
    classes += ["ff", "comb"]

# LOCK_METHOD picks how a cell is held: bel (a BEL attribute), bind (bound
# locked before placement, cells the packer placed excepted), bind_carry (only
# carry cells bound), or regions (flip-flops and carry cells in a region of their
# one site plus the corner tile 0/0, which has no slice sites). Only bel is
# used by the release flow; the others were tried for the placer faults.
method = os.environ.get("LOCK_METHOD", "bel")
bels = {}
if method == "regions":
    for bel in ctx.getBels():
        bels[str(bel)] = bel

# A BEL attribute set before placement is taken as a user constraint, and the
# regions are left out because every shell cell is bound anyway. The
# constant LUT of a flip-flop whose input is a constant only in the golden
# image (driven so by its stand-in core) has no cell here, and is not needed.
# The packer adds a carry cell at the start or end of some carry chains, which
# can be the root of the chain and carries no shell name, so the sites file
# names it after the shell carry cell it joins. Left free, it would take the
# whole chain with it.
def chain_name(name):
    match = re.match(r"^(\$nextpnr_CCU2C_\d+)\$CCU2_COMB([01])$", name)
    if not match:
        return None
    pair = match.group(1)
    joined = None
    for half, port in (("1", "FCO"), ("0", "FCI")):
        for port_name, info in ctx.cells[f"{pair}$CCU2_COMB{half}"].ports:
            if port_name != port or info.net is None:
                continue
            ends = []
            users = iter(info.net.users)
            while True:
                try:
                    user = next(users)
                except StopIteration:
                    break
                ends.append((user.cell.name, user.port))
            if info.net.driver.cell is not None:
                ends.append((info.net.driver.cell.name, info.net.driver.port))
            for other, other_port in ends:
                if other.startswith(SHELL_PREFIX) and other_port != port:
                    joined = other
    return None if joined is None else f"chain:{joined}:{match.group(2)}"


locked = 0
unplaced = []
present = set()
shell_chain_ends = set()
for name, cell in ctx.cells:
    alias = chain_name(name) if name.startswith("$nextpnr_CCU2C_") else None
    # a chain end of a shell chain without a golden site would be placed
    # with the core while its chain is bound in the shell
    if alias is not None and alias not in sites:
        unplaced.append(alias)
        continue
    if alias is not None:
        shell_chain_ends.add(name)
        name = alias
    present.add(name)
    if name in sites and ("all" in classes or cell_class(name, cell) in classes
                          or ("carry_half" in classes and cell_class(name, cell) == "carry"
                              and sites[name].split("/")[-1].startswith(("SLICEA", "SLICEC")))):
        if cell.bel is not None and method == "bind":
            pass
        elif method == "bind" or (method == "bind_carry" and cell_class(name, cell) == "carry"):
            ctx.bindBel(sites[name], cell, STRENGTH_LOCKED)
        elif method == "regions" and cell_class(name, cell) in ("ff", "carry") and not name.startswith("chain:"):
            region = f"lock{locked}"
            ctx.createRectangularRegion(region, 0, 0, 0, 0)
            ctx.addBelToRegion(region, bels[sites[name]])
            ctx.constrainCellToRegion(name, region)
        else:
            cell.setAttr("BEL", sites[name])
        locked += 1
    elif name.startswith(SHELL_PREFIX) and name not in sites:
        unplaced.append(name)

# The packer picks which flip-flop loads a shared LUT output on DI, which
# must come from the LUT of its own slice, and which on M, and the pick can
# differ between images. Each shell flip-flop takes the input it had in the
# golden image, or a DI from another slice would be left unroutable.
rewired = 0
for name, port in inputs.items():
    if name not in present or not name.startswith(SHELL_PREFIX):
        continue
    if f"{name}$constant" in sites and f"{name}$constant" not in present:
        continue
    other = "M" if port == "DI" else "DI"
    net = None
    has_port = False
    for port_name, info in ctx.cells[name].ports:
        if port_name == other and info.net is not None:
            net = info.net.name
        has_port = has_port or port_name == port
    if net is None:
        continue
    ctx.disconnectPort(name, other)
    if not has_port:
        ctx.cells[name].addInput(port)
    ctx.connectPort(net, name, port)
    ctx.cells[name].setParam("SD", "1" if port == "DI" else "0")
    rewired += 1
print(f"lock_shell: {rewired} shell flip-flops moved to the data input of the golden image")

absent = [name for name in sites if name not in present]
unneeded = [name for name in absent if name.endswith("$constant")]
missing = [name for name in absent if not name.endswith("$constant")]
print(f"lock_shell: {locked} of {len(sites)} shell cells locked ({','.join(classes)}), {len(unneeded)} constant LUTs not needed")
if unplaced or missing:
    raise RuntimeError(f"shell differs from the golden image: {len(unplaced)} cells without a site, "
                       f"first {unplaced[:5]}, {len(missing)} sites without a cell, first {missing[:5]}")

# The core is kept out of the MAC and SDRAM regions. With the shell bound,
# about 43% of the MAC region is free, and without this the placer spread
# cache logic into it, far from the cache RAMs (core_clk 66.65 MHz on A in the
# first locked series). The registers region is left open to the core: it
# sits between the MAC region and the partitions.
if os.environ.get("CORE_REGION", "1") == "1":
    from core_floorplan import bind_drain_buffers, bind_multipliers, bind_partition_rams, bind_staging, constrain_core
    locations = {}
    for bel in ctx.getBels():
        locations[str(bel)] = ctx.getBelLocation(bel)
    taken = set(sites.values())
    centres = bind_partition_rams(ctx, taken)
    if centres:
        bind_multipliers(ctx, centres, taken)
    bind_drain_buffers(ctx, taken, locations)
    bind_staging(ctx, taken, required=bool(centres))
    constrain_core(ctx, SHELL_PREFIX, shell_chain_ends)
