#!/usr/bin/env python3
"""usage: check_io_registers.py NETLIST_JSON [MODULE]

Checks the SDRAM I/O registers in a synthesized netlist of the shell (module
shell) or of the SDRAM pair alone. Every command, address and mask register and
every DQ enable register must be a register of its own pin that loads straight
from a fabric flip-flop or a constant, with no LUT, reset or clock enable in
front of it, and the DQ enable registers must come up released (REGSET SET).
CKE is the only output allowed to be a constant.
"""

import re
import sys

from routed import load_json

PIN = re.compile(r"sdram[01]_(cke|cs_n|ras_n|cas_n|we_n|ba|a|dqm|dq)$")


def in_io_cell(cell):
    return str(cell["attributes"].get("syn_useioff", "0")).lstrip("0") != ""


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    top = argv[2] if len(argv) == 3 else "shell"
    netlist = load_json(argv[1])
    if top not in netlist.get("modules", {}):
        sys.exit(f"check_io_registers.py: no module {top} in {argv[1]}")
    module = netlist["modules"][top]
    cells = module["cells"]

    # drivers and pin names by bit
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, port)
    pins = []
    for name, port in sorted(module["ports"].items()):
        match = PIN.match(name)
        if match:
            for index, bit in enumerate(port["bits"]):
                pins.append((f"{name}[{index}]", match.group(1), bit))
    dq_pin_of = {bit: pin for pin, kind, bit in pins if kind == "dq"}

    problems = []
    checked = {"control": 0, "dq enable": 0}
    pins_seen = set()
    constants = []
    owner = {}

    def register_of(pin, bit, what):
        source = driver.get(bit)
        if source is None or cells[source[0]]["type"] != "TRELLIS_FF" or source[1] != "Q":
            problems.append(f"{pin}: {what} is not driven by a flip-flop")
            return None
        register = cells[source[0]]
        if not in_io_cell(register):
            problems.append(f"{pin}: {source[0]} is not marked syn_useioff")
        if source[0] in owner:
            problems.append(f"{pin}: {source[0]} also drives {owner[source[0]]}")
        owner[source[0]] = pin
        return source[0]

    def check_input(pin, register_name):
        register = cells[register_name]
        connections = register["connections"]
        if connections.get("LSR", ["0"])[0] != "0":
            problems.append(f"{pin}: {register_name} has a reset")
        if connections.get("CE", ["1"])[0] != "1":
            problems.append(f"{pin}: {register_name} has a clock enable")
        data = connections["DI"][0]
        if data in ("0", "1"):
            return
        source = driver.get(data)
        if source is None:
            problems.append(f"{pin}: {register_name} DI is undriven")
        elif cells[source[0]]["type"] != "TRELLIS_FF" or source[1] != "Q":
            problems.append(f"{pin}: {register_name} DI comes from {cells[source[0]]['type']} {source[0]}")
        elif in_io_cell(cells[source[0]]):
            problems.append(f"{pin}: {register_name} DI comes from another I/O register {source[0]}")

    # DQ enables, at the T input of each bidirectional buffer
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"]["B"][0]
        if pad not in dq_pin_of:
            continue
        pin = dq_pin_of[pad]
        pins_seen.add(pin)
        register = register_of(pin, cell["connections"]["T"][0], "T")
        if register is None:
            continue
        check_input(pin, register)
        if cells[register]["parameters"].get("REGSET") != "SET":
            problems.append(f"{pin}: enable register {register} does not come up released (REGSET "
                            f"{cells[register]['parameters'].get('REGSET')})")
        checked["dq enable"] += 1

    # outputs, driven by their registers directly until the pads are inserted
    for pin, kind, bit in pins:
        if kind == "dq":
            continue
        if bit in ("0", "1"):
            constants.append(pin)
            if kind != "cke":
                problems.append(f"{pin}: constant {bit}")
            continue
        register = register_of(pin, bit, "the port")
        if register is None:
            continue
        check_input(pin, register)
        checked["control"] += 1

    # a constant CKE needs no register
    expected = {"control": 2 * 24 - len(constants), "dq enable": 2 * 32}
    for kind, count in expected.items():
        if checked[kind] != count:
            problems.append(f"{checked[kind]} {kind} registers checked, {count} expected")
    if len(pins_seen) != len(dq_pin_of):
        problems.append(f"{len(dq_pin_of) - len(pins_seen)} DQ pins without a TRELLIS_IO")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"{checked['control']} control and {checked['dq enable']} DQ enable registers checked, "
          f"constant outputs: {' '.join(constants) or 'none'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
