#!/usr/bin/env python3
"""usage: enable_cone.py NETLIST_JSON MODULE FLOP_REGEX [--forbid REGEX]

Lists the flip-flops and input ports that reach the clock enables of the
TRELLIS_FF cells whose names match FLOP_REGEX in a netlist written by
synth_ecp5, through LUTs and carry cells, with the number of bits by which
each is reached summed over the cones. A source whose name matches --forbid
fails the check, and so does a regex that matches no flip-flop or a module that
is not in the netlist.
"""
import argparse
import collections
import re
import sys

import netlist

COMBINATIONAL = {'LUT4', 'CCU2C', 'PFUMX', 'L6MUX21'}


def register_name(cell_name):
    return re.sub(r'_TRELLIS_FF_Q.*$', '', cell_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('module')
    parser.add_argument('flops')
    parser.add_argument('--forbid')
    arguments = parser.parse_args()

    module = netlist.load_module(arguments.netlist, arguments.module, 'enable cone')
    if module is None:
        return 1
    driver = {bit: (name, cell) for bit, (name, cell, _) in netlist.output_drivers(module).items()}
    inputs = {}
    for name, port in module['ports'].items():
        if port['direction'] == 'input':
            for bit in port['bits']:
                inputs[bit] = name

    chosen = [(name, cell) for name, cell in module['cells'].items()
              if cell['type'] == 'TRELLIS_FF' and re.search(arguments.flops, name)]
    if not chosen:
        print(f'FAIL enable cone: no flip-flop matches {arguments.flops}')
        return 1

    # walk back from every CE pin to flip-flop outputs and ports
    sources = collections.Counter()
    deepest = 0
    for name, cell in chosen:
        pending = [(bit, 0) for bit in cell['connections'].get('CE', []) if isinstance(bit, int)]
        seen = set()
        while pending:
            bit, level = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source_name, source = driver.get(bit, (None, None))
            if bit in inputs:
                sources['port ' + inputs[bit]] += 1
            elif source and source['type'] == 'TRELLIS_FF':
                sources[register_name(source_name)] += 1
            elif source and source['type'] in COMBINATIONAL:
                deepest = max(deepest, level + 1)
                for port, bits in source['connections'].items():
                    if source['port_directions'].get(port) == 'input':
                        pending += [(other, level + 1) for other in bits if isinstance(other, int)]

    print(f'{len(chosen)} flip-flops match {arguments.flops}, enable cones up to {deepest} LUT levels deep')
    forbidden = []
    for source, count in sorted(sources.items()):
        marked = arguments.forbid and re.search(arguments.forbid, source)
        if marked:
            forbidden.append(source)
        print(f'  {source}: {count}{"  (forbidden)" if marked else ""}')
    if forbidden:
        print(f'FAIL enable cone: {len(forbidden)} forbidden sources')
        return 1
    print('PASS enable cone')
    return 0


if __name__ == '__main__':
    sys.exit(main())
