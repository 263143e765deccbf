"""Reading of nextpnr routed netlists and reports."""

import json
import re
import sys

SHELL_PREFIX = "u_shell."
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")

# cells that hold closed sites while a locked run is placed (flow/closed_blockers.py)
BLOCKER_PREFIX = "$closed_blocker$"


def clock_key(name):
    """Net name of a clock as its constraint names it."""
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def fail(message):
    sys.exit(message)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def top_module(design, path):
    """The one module of a netlist written by nextpnr."""
    modules = design.get("modules")
    if not isinstance(modules, dict) or len(modules) != 1:
        fail(f"{path}: expected exactly one module in a placed or routed netlist")
    (module,) = modules.values()
    return module


def load_module(path):
    """Top module of a placed or routed netlist."""
    return top_module(load_json(path), path)


def load_cells(path, module=None):
    """Cells of the routed top module: name -> {type, bel, x, y}."""
    if module is None:
        module = load_module(path)
    cells = {}
    for name, cell in module.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail(f"{path}: cell {name} has no placement")
        match = BEL.match(bel)
        if not match:
            fail(f"{path}: cannot parse site {bel!r} of cell {name}")
        cells[name] = {"type": cell["type"], "bel": bel, "x": int(match.group(1)), "y": int(match.group(2))}
    if not cells:
        fail(f"{path}: no cells")
    return cells


CHAIN_START = re.compile(r"^(\$nextpnr_CCU2C_\d+)\$CCU2_COMB([01])$")


def chain_cells(path, module):
    """Carry cells that the packer adds at the ends of a shell carry chain. They
    have no shell name but can be the root of the chain, so they are named
    after the shell carry cell they join: chain:<cell>:<half> -> site."""
    cells = module["cells"]
    ends = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port in ("FCI", "FCO") and bits and isinstance(bits[0], int):
                ends.setdefault(bits[0], []).append((name, port))
    found = {}
    for name, cell in cells.items():
        match = CHAIN_START.match(name)
        if not match:
            continue
        pair = match.group(1)
        joined = None
        for port in ("FCO", "FCI"):
            bits = cells.get(f"{pair}$CCU2_COMB1" if port == "FCO" else f"{pair}$CCU2_COMB0", {}).get("connections", {}).get(port)
            if not bits or not isinstance(bits[0], int):
                continue
            for other, other_port in ends.get(bits[0], []):
                if other.startswith(SHELL_PREFIX) and other_port != port:
                    joined = other
        if joined is None:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail(f"{path}: cell {name} has no placement")
        alias = f"chain:{joined}:{match.group(2)}"
        # two end cells on one shell cell would share a name and hide each other
        if alias in found:
            fail(f"{path}: cell {name} and another carry cell both join {joined}")
        found[alias] = bel
    return found


def flip_flop_inputs(module):
    """Data input of each flip-flop: DI or M."""
    inputs = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        used = [port for port in ("DI", "M") if cell["connections"].get(port) and isinstance(cell["connections"][port][0], int)]
        if len(used) == 1:
            inputs[name] = used[0]
    return inputs


def placed_pins(path):
    """Top module of a placed or routed netlist and its cell pins by net bit: bit -> [(x, y, cell name)]."""
    module = load_module(path)
    pins = {}
    for name, cell in module.get("cells", {}).items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            fail(f"{path}: cell {name} has no placed site")
        x, y = int(match.group(1)), int(match.group(2))
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins.setdefault(bit, []).append((x, y, name))
    return module, pins
