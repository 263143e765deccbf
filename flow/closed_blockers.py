# Pre-pack script of the locked runs (SHELL_CELLS set, BLOCK_CLOSED=1): one
# blocker cell with no connection on each slice site of the shell regions
# closed to the core (CORE_CLOSED) that no shell cell takes in the golden
# image. The static placer's analytic stage sees neither regions nor
# closed sites: it counts the free sites of the MAC region as room for the
# core, spreads core cells into it, and its legaliser then moves each such
# cell to a core site taken at random within the distance it has to travel,
# up to 70 rows from its registers (ninth locked series). Bound blockers make
# those sites full in the density that the analytic stage spreads against.
# flow/strip_blockers.py removes them from the placed netlist before routing,
# so they reach neither the router nor the bitstream.
#
# A blocker LUT takes each free LUT site and a blocker flip-flop each free
# flip-flop site. The flip-flops of a tile share clock and set/reset, and
# those of a slice share the clock enable, so a blocker flip-flop beside a
# shell flip-flop copies the settings and those three nets of a shell
# flip-flop in its slice, or else in its tile (one with its own settings
# failed the post-placement validity check). Tiles with a shell LUT RAM are
# left as they are, because its write port takes the LUT sites of slice C.
import os
import re
import sys

sys.path.insert(0, "flow")
sys.path.insert(0, "scripts")
from regions import contains  # noqa: E402
from routed import BLOCKER_PREFIX  # noqa: E402
SLICE_SITE = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(K0|K1|FF0|FF1|RAMW)$")
FLIP_FLOP = {"GSR": "DISABLED", "CEMUX": "CE", "CLKMUX": "CLK", "LSRMUX": "LSR", "REGSET": "RESET",
             "SRMODE": "LSR_OVER_CE"}


def blocker_sites(bels, taken, closed):
    """Sites that get a blocker. bels: (name, type, x, y) of every slice
    site; taken: site names of shell cells."""
    lutram_tiles = set()
    for site in taken:
        match = SLICE_SITE.match(site)
        if match and match.group(4) == "RAMW":
            lutram_tiles.add((int(match.group(1)), int(match.group(2))))
    slices = {}
    for name, kind, x, y in bels:
        if not any(contains(region, x, y) for region in closed) or (x, y) in lutram_tiles:
            continue
        match = SLICE_SITE.match(name)
        if not match:
            raise RuntimeError(f"closed_blockers: slice site {name!r} of type {kind} not understood")
        slices.setdefault((x, y, match.group(3)), []).append((name, kind))
    chosen = []
    for key in sorted(slices):
        free = [(name, kind) for name, kind in slices[key] if name not in taken]
        chosen.extend(free)
    return chosen


def flip_flop_models(ctx, owners):
    """Shell flip-flop whose settings and control nets a blocker copies, by
    slice (x, y, letter) and by tile (x, y)."""
    models = {}
    for site, name in sorted(owners.items()):
        match = SLICE_SITE.match(site)
        if not match or not match.group(4).startswith("FF") or name not in ctx.cells:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        models.setdefault((x, y, match.group(3)), name)
        models.setdefault((x, y), name)
    return models


def add_blockers(ctx, sites, models):
    copied = 0
    for name, kind in sites:
        if kind == "TRELLIS_COMB":
            cell = ctx.createCell(BLOCKER_PREFIX + name, "LUT4")
            cell.setParam("INIT", "0" * 16)
            for port in "ABCD":
                cell.addInput(port)
            cell.addOutput("Z")
        else:
            match = SLICE_SITE.match(name)
            x, y = int(match.group(1)), int(match.group(2))
            model = models.get((x, y, match.group(3)), models.get((x, y)))
            cell = ctx.createCell(BLOCKER_PREFIX + name, "TRELLIS_FF")
            settings = FLIP_FLOP
            if model is not None:
                params = ctx.cells[model].params
                settings = {parameter: str(params[parameter]) for parameter in FLIP_FLOP if parameter in params}
            for parameter, value in settings.items():
                cell.setParam(parameter, value)
            for port in ("CLK", "LSR", "CE", "DI"):
                cell.addInput(port)
            cell.addOutput("Q")
            if model is not None:
                for port, info in ctx.cells[model].ports:
                    if port in ("CLK", "LSR", "CE") and info.net is not None:
                        ctx.connectPort(info.net.name, BLOCKER_PREFIX + name, port)
                copied += 1
        cell.setAttr("BEL", name)
    return copied


if os.environ.get("SHELL_CELLS") and os.environ.get("BLOCK_CLOSED", "0") == "1":
    closed = tuple(os.environ.get("CORE_CLOSED", "shell_mac shell_sdram").split())
    with open(os.environ["SHELL_CELLS"]) as handle:
        owners = {fields[1]: fields[0] for fields in (line.split() for line in handle) if fields}
    taken = set(owners)
    bels = []
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            location = ctx.getBelLocation(bel)
            bels.append((str(bel), kind, location.x, location.y))
    sites = blocker_sites(bels, taken, closed)
    if not sites:
        raise RuntimeError(f"closed_blockers: no free slice site in {', '.join(closed)}")
    copied = add_blockers(ctx, sites, flip_flop_models(ctx, owners))
    luts = sum(1 for _, kind in sites if kind == "TRELLIS_COMB")
    print(f"closed_blockers: {luts} LUT and {len(sites) - luts} flip-flop blockers on the free slice sites of "
          f"{', '.join(closed)}, {copied} flip-flops with the settings and control nets of a shell flip-flop")
else:
    print("closed_blockers: none (not a locked run or BLOCK_CLOSED is not 1)")
