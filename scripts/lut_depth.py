#!/usr/bin/env python3
"""usage: lut_depth.py NETLIST_JSON MODULE [--limit GROUP=LEVELS ...] [--wide BITS=LEVELS] [--default LEVELS]

Prints, for every register of a module in a netlist written by synth_ecp5, the
number of LUT4 levels between flip-flops, block RAM outputs or input ports and
each of its pins (DI, CE, LSR), and the same for the output ports. A CCU2C
counts as one level from its A to D inputs, and its carry input adds none, so a
counter counts as one level. A register is named by its flip-flop cells with
the bit suffix taken off, and its width is the number of those cells.

A limit given for a register, a wide-register limit or a default that is
exceeded fails the check, and so does a limit that names no register.
"""
import argparse
import collections
import re
import sys

import netlist

SEQUENTIAL = {'TRELLIS_FF', 'DP16KD', 'PDPW16KD', 'TRELLIS_DPR16X4'}


def register_name(cell_name):
    name = re.sub(r'_TRELLIS_FF_Q(_\d+)?$', '', cell_name)
    return re.sub(r'\$.*$', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('module')
    parser.add_argument('--limit', action='append', default=[])
    parser.add_argument('--wide')
    parser.add_argument('--default', type=int)
    arguments = parser.parse_args()

    module = netlist.load_module(arguments.netlist, arguments.module, 'lut depth')
    if module is None:
        return 1
    cells = module['cells']
    driver = {bit: (name, port) for bit, (name, _, port) in netlist.output_drivers(module).items()}

    memo = {}

    def depth(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in memo:
            return memo[bit]
        memo[bit] = 0
        name, port = driver[bit]
        cell = cells[name]
        kind = cell['type']
        connections = cell['connections']
        if kind in SEQUENTIAL:
            level = 0
        elif kind == 'LUT4':
            level = 1 + max(depth(b) for pin in 'ABCD' for b in connections.get(pin, []))
        elif kind == 'CCU2C':
            logic = 1 + max(depth(b) for pin in ('A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1')
                            for b in connections.get(pin, []))
            level = max(logic, max((depth(b) for b in connections.get('CIN', [])), default=0))
        else:
            level = 1 + max((depth(b) for pin, bits in connections.items()
                             if cell['port_directions'].get(pin) == 'input' for b in bits), default=0)
        memo[bit] = level
        return level

    sys.setrecursionlimit(100000)
    width = collections.Counter()
    levels = collections.defaultdict(dict)
    for name, cell in cells.items():
        if cell['type'] != 'TRELLIS_FF':
            continue
        register = register_name(name)
        width[register] += 1
        for pin in ('DI', 'CE', 'LSR'):
            bits = cell['connections'].get(pin, [])
            if bits and isinstance(bits[0], int) and bits[0] in driver:
                levels[register][pin] = max(levels[register].get(pin, 0), depth(bits[0]))
    for name, port in module['ports'].items():
        if port['direction'] == 'output':
            width['port ' + name] = len(port['bits'])
            levels['port ' + name]['out'] = max(depth(b) for b in port['bits'])

    limits = {}
    for entry in arguments.limit:
        group, value = entry.split('=')
        limits[group] = int(value)
    for group in limits:
        if group not in width:
            print(f'FAIL lut depth: no register {group}')
            return 1
    wide_bits, wide_levels = (int(v) for v in arguments.wide.split('=')) if arguments.wide else (None, None)

    failed = 0
    print(f'{"register":40s} {"bits":>4s} {"DI":>3s} {"CE":>3s} {"LSR":>3s} {"out":>3s}')
    for register in sorted(width):
        pins = levels[register]
        worst = max(pins.values(), default=0)
        limit = limits.get(register)
        if limit is None and wide_bits is not None and width[register] >= wide_bits:
            limit = wide_levels
        if limit is None:
            limit = arguments.default
        over = limit is not None and worst > limit
        failed += over
        row = ' '.join(f'{pins[pin]:>3d}' if pin in pins else '  -' for pin in ('DI', 'CE', 'LSR', 'out'))
        print(f'{register:40s} {width[register]:>4d} {row}{"  over " + str(limit) if over else ""}')
    if failed:
        print(f'FAIL lut depth: {failed} registers over their limit')
        return 1
    print('PASS lut depth')
    return 0


if __name__ == '__main__':
    sys.exit(main())
