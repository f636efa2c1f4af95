#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py : registers whose RTL logic changed
# ==============================================================================
"""Compares the elaborated RTL of the frozen and of the patched design, both
flattened by Yosys without optimisation (write_json after proc and flatten),
and lists every register bit whose next state or enable is built otherwise.

Elaboration is local, so logic that the patch leaves alone comes out the same
in both designs, while any change of function changes the structure. The list
therefore holds every changed register, and may hold a few whose logic was
only written otherwise. Each line is 'data REG' or 'enable REG', with REG the
register's name in the synthesis netlist (u_ctl.read_core[3]$_DFFE_PP_),
found from the register's name and bit.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

REGISTERS = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe',
             '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr'}
CONTROL_PINS = ('EN', 'SRST', 'ARST', 'SET', 'CLR', 'AD', 'ALOAD')


def design(path):
    with open(path) as source:
        modules = json.load(source)['modules']
    tops = [name for name, module in modules.items() if int(module.get('attributes', {}).get('top', 0) or 0)]
    if len(tops) != 1:
        raise SystemExit('eco_changes.py: %s: no single top module' % path)
    return modules[tops[0]]


def bit_names(top):
    """Public names and indexes of each bit, shortest first"""
    names = defaultdict(list)
    for name, net in sorted(top['netnames'].items(), key=lambda item: (len(item[0]), item[0])):
        if name.startswith('$'):
            continue
        offset = net.get('offset', 0)
        upto = net.get('upto', 0)
        width = len(net['bits'])
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names[bit].append((name, offset + (width - 1 - index if upto else index)))
    return names


def signatures(top, names, table):
    """Structure number of every bit, down to ports, registers and macro outputs"""

    def intern(key):
        return table.setdefault(key, len(table))

    driver = {}
    for cell_name, cell in top['cells'].items():
        directions = cell.get('port_directions', {})
        for port, bits in cell['connections'].items():
            if directions.get(port) == 'output':
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port, index)
    for port_name, port in top['ports'].items():
        if port['direction'] == 'input':
            for index, bit in enumerate(port['bits']):
                driver[bit] = ('port', port_name, index)

    signature = {}

    def leaf(bit):
        if not isinstance(bit, int):
            return intern(('const', bit))
        source = driver.get(bit)
        if source is None:
            return intern(('undriven', tuple(names.get(bit, ()))))
        cell_name, port, index = source
        if cell_name == 'port':
            return intern(('port', port, index))
        cell = top['cells'][cell_name]
        if cell['type'] in REGISTERS or not cell['type'].startswith('$'):
            return intern(('state', tuple(names.get(bit, ())) or (cell['type'], cell_name, port, index)))
        return None

    cell_signature = {}
    for start in list(driver):
        if start in signature:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in signature:
                stack.pop()
                continue
            value = leaf(bit)
            if value is not None:
                signature[bit] = value
                stack.pop()
                continue
            cell_name, port, index = driver[bit]
            if cell_name not in cell_signature:
                cell = top['cells'][cell_name]
                directions = cell['port_directions']
                inputs = [(name, bits) for name, bits in sorted(cell['connections'].items())
                          if directions[name] == 'input']
                missing = [other for _, bits in inputs for other in bits
                           if isinstance(other, int) and other not in signature and leaf(other) is None]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = tuple((name, tuple(signature[other] if other in signature else leaf(other)
                                               for other in bits)) for name, bits in inputs)
                parameters = tuple(sorted(cell.get('parameters', {}).items()))
                cell_signature[cell_name] = intern((cell['type'], parameters, arguments))
            stack.pop()
            signature[bit] = intern((cell_signature[cell_name], port, index))
    return signature, leaf


def register_points(top, names, signature, leaf):
    """Next state and controls of every register bit, by its name and bit"""
    points = {}

    def value(bit):
        return signature[bit] if bit in signature else leaf(bit)

    for cell_name, cell in top['cells'].items():
        if cell['type'] not in REGISTERS:
            continue
        connections = cell['connections']
        for index, bit in enumerate(connections['Q']):
            key = tuple(names.get(bit, ()))
            if not key:
                raise SystemExit('eco_changes.py: register %s has an unnamed output' % cell_name)
            points[key] = {
                'data': value(connections['D'][index]),
                'enable': tuple((pin, value(connections[pin][index if len(connections[pin]) > 1 else 0]))
                                for pin in CONTROL_PINS if pin in connections),
                'kind': (cell['type'], tuple(sorted(cell.get('parameters', {}).items()))),
            }
    return points


def netlist_registers(path):
    """Register instances of the synthesis netlist by their name and bit"""
    registers = {}
    pattern = re.compile(r'^\s*(?:DFF|SDF|DHL|DLL)\w*\s+\\?(\S+)\s*\(')
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1)
            base = name.split('$')[0]
            bus = re.match(r'^(.*)\[(\d+)\]$', base)
            key = (bus.group(1), int(bus.group(2))) if bus else (base, 0)
            registers.setdefault(key, []).append(name)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='elaborated frozen RTL (Yosys JSON)')
    parser.add_argument('--new', required=True, help='elaborated patched RTL (Yosys JSON)')
    parser.add_argument('--netlist', required=True, help='synthesis netlist of the patched RTL')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    old_top = design(arguments.old)
    new_top = design(arguments.new)
    old_names = bit_names(old_top)
    new_names = bit_names(new_top)

    # One table for both, so that equal structure gets equal numbers
    table = {}
    old_signature, old_leaf = signatures(old_top, old_names, table)
    new_signature, new_leaf = signatures(new_top, new_names, table)
    old_points = register_points(old_top, old_names, old_signature, old_leaf)
    new_points = register_points(new_top, new_names, new_signature, new_leaf)
    registers = netlist_registers(arguments.netlist)

    lines = []
    missing = []
    for key in sorted(new_points):
        old = old_points.get(key)
        new = new_points[key]
        kinds = []
        if old is None or old['data'] != new['data'] or old['kind'] != new['kind']:
            kinds.append('data')
        if old is None or old['enable'] != new['enable']:
            kinds.append('enable')
        if not kinds:
            continue
        found = [registers[name] for name in key if name in registers]
        if not found:
            missing.append('%s[%d]' % key[0])
            continue
        cells = found[0]
        for cell in cells:
            for kind in kinds:
                lines.append('%s %s' % (kind, cell))
    if missing:
        raise SystemExit('eco_changes.py: %d changed register bits have no register in the netlist, such as %s'
                         % (len(missing), ', '.join(missing[:8])))
    with open(arguments.out, 'w') as out:
        out.write(''.join(line + '\n' for line in lines))
    print('eco_changes: %d register bits in the patched RTL, %d changed, %d lines written'
          % (len(new_points), len({line.split()[1] for line in lines}), len(lines)))


if __name__ == '__main__':
    main()
