"""Reading of yosys synthesized netlists (JSON written by synth_ecp5)."""

import json


def load_module(path, module_name, check):
    """Cells and ports of one module, or None after printing a FAIL line of the named check."""
    with open(path) as handle:
        modules = json.load(handle)['modules']
    if module_name not in modules:
        print(f'FAIL {check}: no module {module_name} in {path}')
        return None
    return modules[module_name]


def output_drivers(module):
    """Map of each net bit to the cell name, cell and output port that drive it."""
    driver = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                for bit in bits:
                    driver[bit] = (name, cell, port)
    return driver
