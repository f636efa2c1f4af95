#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : changed register cones of a functional ECO
# ==============================================================================
"""Carries the changed register cones of a functional ECO from the netlist of
the patched RTL into the final netlist of the frozen layout.

The end points (register data, clock gate enables, macro inputs, output
ports) that changed are those that scripts/eco_changes.py lists from the
elaborated RTL, and those whose values differ between the two synthesized
netlists under random simulation. Synthesis maps the whole design afresh, so
the new netlist is matched to the layout by register names alone. Each
changed end point gets its cone from the new netlist, down to the first nets
that the layout already holds with the same structure (the same function of
the same registers, ports and memory outputs), so that unchanged logic is
used as it stands.

The edit file has one command a line, tab-separated:

    cell     NAME MASTER             a new gate, flop or clock gate
    net      NAME                    a new net
    connect  CELL PIN NET            CELL may be a new or a layout cell
    clock    FLOP GATE               FLOP's clock comes from the new clock gate GATE
    leaf     GATE                    GATE's clock comes from the nearest leaf of the tree
    scan     FLOP                    a new flop for the scan chains
    release  CELL PIN                the pin's old net, whose cone may now be dead

and a report of what changed goes to standard output.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
FUNCTION = re.compile(r'^([A-Z0-9]+)x')
SYMMETRIC = {'AND2', 'AND3', 'AND4', 'AND5', 'OR2', 'OR3', 'OR4', 'OR5', 'NAND2', 'NAND3', 'NAND4',
             'NOR2', 'NOR3', 'NOR4', 'XOR2', 'XNOR2', 'MAJ'}
BUFFERS = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4', 'BUFCK'}
INVERTERS = {'INV', 'CKINVDC'}


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def is_register(master):
    return re.match(r'^(DFF|SDF|DHL|DLL|ASYNC)', master) is not None


def is_gate(master):
    return master.startswith('ICG')


def is_macro(master):
    return master.startswith('fakeram')


def is_tie(master):
    return master.startswith('TIE')


# ------------------------------------------------------------------------------
# Pin directions from the LEF views
# ------------------------------------------------------------------------------
def read_lef_outputs(paths):
    outputs = defaultdict(set)
    buses = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                    bus = re.match(r'^(.*)\[(\d+)\]$', pin)
                    if bus:
                        name, bit = bus.group(1), int(bus.group(2))
                        buses[macro][name] = max(buses[macro].get(name, -1), bit)
                elif words[0] == 'DIRECTION' and macro and pin:
                    if words[1].startswith('OUTPUT'):
                        outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, buses


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class Netlist:
    def __init__(self, path, outputs, buses):
        self.cells = {}                 # name -> master
        self.pins = defaultdict(dict)   # cell -> pin -> net
        self.driver = {}                # net -> (cell, pin) or ('port', name)
        self.loads = defaultdict(list)  # net -> [(cell, pin)]
        self.inputs = []
        self.outputs = []
        self.outputs_of = outputs
        self.buses = buses
        self.ranges = {}
        self.read(path)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith('\\') else token

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        tokens = TOKEN.findall(text)
        index = 0
        statement = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            statement.append(token)
            if token == ';':
                self.statement(statement)
                statement = []

    def bits(self, tokens):
        """Net names of a connection, most significant first"""
        if not tokens:
            return []
        if tokens[0] == '{':
            parts = []
            depth = 0
            current = []
            for token in tokens[1:-1]:
                if token == ',' and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == '{'
                depth -= token == '}'
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = self.name(tokens[0])
        if len(tokens) >= 4 and tokens[1] == '[':
            if tokens[3] == ':':
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            return ['%s[%s]' % (name, tokens[2])]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ('module', 'endmodule'):
            if keyword == 'endmodule' and len(tokens) > 1:
                self.statement(tokens[1:])
            return
        if keyword in ('input', 'output', 'wire', 'inout'):
            rest = tokens[1:-1]
            span = None
            if rest and rest[0] == '[':
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ',':
                    continue
                name = self.name(token)
                if span:
                    self.ranges[name] = span
                nets = self.bits([token])
                if keyword == 'input':
                    self.inputs.extend(nets)
                    for net in nets:
                        self.driver[net] = ('port', net)
                elif keyword == 'output':
                    self.outputs.extend(nets)
            return
        if keyword == 'assign':
            raise SystemExit('eco_cones.py: assign statements are not read')
        # CELL NAME ( .PIN(net), ... ) ;
        master = keyword
        cell = self.name(tokens[1])
        self.cells[cell] = master
        index = 3
        while index < len(tokens) - 2:
            if tokens[index] != '.':
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += tokens[end] == '('
                depth -= tokens[end] == ')'
                end += 1
                if depth == 0:
                    break
            nets = self.bits(tokens[index + 3:end - 1])
            index = end
            if not nets:
                continue
            if len(nets) == 1 and pin not in self.buses.get(master, {}):
                self.connect(cell, pin, nets[0])
            else:
                width = len(nets)
                for offset, net in enumerate(nets):
                    self.connect(cell, '%s[%d]' % (pin, width - 1 - offset), net)

    def connect(self, cell, pin, net):
        self.pins[cell][pin] = net
        if pin in self.outputs_of.get(self.cells[cell], ()):
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].append((cell, pin))


def propagate(netlist, known, leaf, gate):
    """Fills in the value of every net, depth first from the leaves (a leaf
    function that returns None for a gate's output) through the gates, whose
    value gate(master, output pin, sorted (pin, net) inputs, known) gives"""
    for start in list(netlist.driver) + list(netlist.loads):
        if start in known:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                known[net] = value
                stack.pop()
                continue
            cell, out_pin = netlist.driver[net]
            master = netlist.cells[cell]
            inputs = sorted((pin, other) for pin, other in netlist.pins[cell].items()
                            if pin not in netlist.outputs_of.get(master, ()))
            missing = [other for _, other in inputs if other not in known]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            known[net] = gate(master, out_pin, inputs, known)
    return known


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
def structures(netlist, numbers):
    """Number of each net's structure: its gate's function over the numbers of
    its inputs, down to ports, registers, macros and constants, with drive
    strength, Vt flavour and buffers left out. Equal numbers in two netlists
    mean the same function of the same leaves."""
    structure = {'1\'b0': numbers.setdefault(('const', 0), len(numbers)),
                 '1\'b1': numbers.setdefault(('const', 1), len(numbers))}

    def intern(key):
        return numbers.setdefault(key, len(numbers))

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return intern(('undriven', net))
        cell, pin = source
        if cell == 'port':
            return intern(('port', pin))
        master = netlist.cells[cell]
        if is_tie(master):
            return intern(('const', 1 if 'HI' in master else 0))
        if is_register(master) or is_macro(master):
            return intern(('state', cell, pin))
        if is_gate(master):
            return intern(('gated', cell))
        return None

    def gate(master, out_pin, inputs, known):
        function = function_of(master)
        if function in BUFFERS and len(inputs) == 1:
            return known[inputs[0][1]]
        return intern((function, out_pin, tuple((pin, known[other]) for pin, other in inputs)))

    propagate(netlist, structure, leaf, gate)
    return structure


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
def read_functions(paths):
    """Output pin functions of each cell, as Python expressions of its input pins"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    text = re.sub(r'\b0\b', 'ZERO', re.sub(r'\b1\b', 'ONES', text))
                    functions[cell][pin] = text
    return functions


# ------------------------------------------------------------------------------
# Values from random simulation
# ------------------------------------------------------------------------------
# Every net gets the values that it takes under random values of the ports,
# of register and macro outputs and of nothing else, with equal values for
# equal names in every netlist. The words are drawn with several densities of
# ones, so that wide compares and decodes also switch. Equal values are taken
# as equal functions; the proof of the final netlist against the patched RTL
# settles the rest.
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
CHUNK = 256
WIDTH = CHUNK * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def random_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    word = 0
    for density in DENSITIES:
        chunk = 0
        for bit in range(CHUNK):
            if generator.random() < density:
                chunk |= 1 << bit
        word = (word << CHUNK) | chunk
    return word


class Simulation:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}
        self.leaves = {}

    def leaf_word(self, key):
        if key not in self.leaves:
            self.leaves[key] = random_word(key)
        return self.leaves[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit('eco_cones.py: no function for %s/%s' % (master, pin))
            self.compiled[key] = compile(text, key[0], 'eval')
        return self.compiled[key]

    def nets(self, netlist):
        """Simulated word of every net"""
        value = {'1\'b0': 0, '1\'b1': MASK}

        def leaf(net):
            source = netlist.driver.get(net)
            if source is None:
                return 0
            cell, pin = source
            if cell == 'port':
                return self.leaf_word('port ' + pin)
            master = netlist.cells[cell]
            if is_tie(master):
                return MASK if 'HI' in master else 0
            if is_register(master) or is_macro(master):
                return self.leaf_word('state %s %s' % (cell, pin))
            if is_gate(master):
                return self.leaf_word('gated ' + cell)
            return None

        def gate(master, out_pin, inputs, known):
            scope = {pin: known[other] for pin, other in inputs}
            scope['ZERO'] = 0
            scope['ONES'] = MASK
            return eval(self.function(master, out_pin), {}, scope) & MASK

        propagate(netlist, value, leaf, gate)
        return value


def clock_gate_of(netlist, cell):
    """The clock gate that clocks a register, or None for the clock port"""
    net = netlist.pins[cell].get('CLK')
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            raise SystemExit('eco_cones.py: the clock of %s has no driver' % cell)
        driver, _pin = source
        if driver == 'port':
            return None
        master = netlist.cells[driver]
        if is_gate(master):
            return driver
        net = [other for pin, other in netlist.pins[driver].items() if pin not in netlist.outputs_of[master]][0]
    raise SystemExit('eco_cones.py: the clock of %s is not traced' % cell)


def gated_sets(netlist):
    """Each clock gate by the sorted names of the registers below it"""
    below = defaultdict(list)
    gate_of = {}
    for cell, master in netlist.cells.items():
        if is_register(master):
            gate = clock_gate_of(netlist, cell)
            gate_of[cell] = gate
            if gate is not None:
                below[gate].append(cell)
    return {gate: tuple(sorted(cells)) for gate, cells in below.items()}, gate_of


def end_points(netlist, value):
    """Word of each end point: register data, clock gate enables by their registers, macro inputs, ports"""
    points = {}
    sets, gate_of = gated_sets(netlist)
    for cell, master in netlist.cells.items():
        if is_register(master):
            pins = netlist.pins[cell]
            points[(cell, 'D')] = value[pins['D']]
            for pin in ('SETN', 'RESETN'):
                if pin in pins:
                    points[(cell, pin)] = value[pins[pin]]
            gate = gate_of[cell]
            points[(cell, 'CLK')] = 'port' if gate is None else sets[gate]
        elif is_macro(master):
            for pin, net in netlist.pins[cell].items():
                if pin not in netlist.outputs_of[master] and pin != 'clk':
                    points[(cell, pin)] = value[net]
    for gate, cells in sets.items():
        points[('gate', cells)] = value[netlist.pins[gate]['ENA']]
    for port in netlist.outputs:
        points[('port', port)] = value.get(port)
    return points, sets


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
def scan_twin(master):
    match = re.match(r'^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$', master)
    if not match:
        raise SystemExit('eco_cones.py: no scan twin for %s' % master)
    return 'SDFHx%s_ASAP7_75t_%s' % match.groups()


def read_changed(path, new_points, new_sets):
    """End points that the compare of the elaborated RTL found changed

    'data REG' is a register's next state, 'enable REG' its enable. Synthesis
    can move an enable into a clock gate or into the data path, so both name
    the data input and, for a gated register, the enable of its gate."""
    changed = set()
    gate_of = {cell: cells for cells in new_sets.values() for cell in cells}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ('data', 'enable'):
                raise SystemExit('eco_cones.py: %s: line not understood: %s' % (path, line.strip()))
            name = words[1]
            if (name, 'D') not in new_points:
                raise SystemExit('eco_cones.py: %s: no register %s' % (path, name))
            changed.add((name, 'D'))
            if name in gate_of:
                changed.add(('gate', gate_of[name]))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='final netlist of the frozen layout')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='feco_')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--changed', help='registers whose RTL changed: data REG or enable REG a line')
    arguments = parser.parse_args()

    outputs, buses = read_lef_outputs(arguments.lef)
    simulation = Simulation(read_functions(arguments.liberty))
    old = Netlist(arguments.old, outputs, buses)
    new = Netlist(arguments.new, outputs, buses)
    layout = Netlist(arguments.layout, outputs, buses)
    old_value = simulation.nets(old)
    new_value = simulation.nets(new)
    layout_value = simulation.nets(layout)

    # Changed end points
    old_points, old_sets = end_points(old, old_value)
    new_points, new_sets = end_points(new, new_value)
    layout_points, layout_sets = end_points(layout, layout_value)
    lost = sorted(point for point in old_points if point not in new_points and point[0] != 'gate')
    if lost:
        raise SystemExit('eco_cones.py: end points that the new netlist lacks: %s' % lost[:10])
    unequal = sorted(point for point in old_points if point[0] != 'port' and point in layout_points
                     and old_points[point] != layout_points[point])
    if unequal or sorted(old_sets.values()) != sorted(layout_sets.values()):
        raise SystemExit('eco_cones.py: the layout differs from the frozen netlist at %s' % unequal[:10])
    changed = {point for point, word in new_points.items() if old_points.get(point) != word}
    simulated = len(changed)
    if arguments.changed:
        changed |= read_changed(arguments.changed, new_points, new_sets)
    changed = sorted(changed, key=str)
    print('eco_cones: %d changed end points from simulation, %d with the listed ones' % (simulated, len(changed)))

    added_registers = sorted({cell for cell, pin in changed if cell not in ('port', 'gate')
                              and cell not in layout.cells})
    added = set(added_registers)
    print('eco_cones: %d end points, %d changed, %d of them on %d new registers' %
          (len(new_points), len(changed), sum(1 for cell, _ in changed if cell in added), len(added)))
    for cell, pin in changed:
        if cell == 'gate':
            print('eco_cones: changed enable of the clock gate of %s (%d registers)' % (pin[0], len(pin)))
        elif cell not in added:
            print('eco_cones: changed %s/%s' % (cell, pin))

    # Layout nets by structure: a gate's own output ahead of a buffer's, and
    # for a port the output of its input buffer ahead of the port's own net,
    # so that the ports keep the loads that the layout gave them
    numbers = {}
    layout_structure = structures(layout, numbers)
    new_structure = structures(new, numbers)

    def rank(net):
        cell = layout.driver[net][0]
        if cell == 'port':
            return (3, net)
        if function_of(layout.cells[cell]) not in BUFFERS:
            return (0, net)
        inputs = [other for pin, other in layout.pins[cell].items() if other != net]
        if inputs and layout.driver.get(inputs[0], ('',))[0] == 'port':
            return (1, net)
        return (2, net)

    by_structure = {}
    for net in layout.driver:
        number = layout_structure[net]
        if number not in by_structure or rank(net) < rank(by_structure[number]):
            by_structure[number] = net

    edits = []
    built = {}
    new_cells = []
    reused = set()
    counter = [0]

    def build(net):
        """Layout net that carries the new netlist's net"""
        number = new_structure[net]
        if number in by_structure:
            reused.add(by_structure[number])
            return by_structure[number]
        if net in built:
            return built[net]
        source = new.driver.get(net)
        if source is None or source[0] == 'port':
            raise SystemExit('eco_cones.py: %s has no driver in the layout' % net)
        cell, out_pin = source
        master = new.cells[cell]
        if is_register(master) or is_macro(master) or is_gate(master):
            if cell not in added:
                raise SystemExit('eco_cones.py: %s/%s has no equal in the layout' % (cell, out_pin))
            name = '%s%s' % (arguments.prefix, re.sub(r'\W', '_', cell))
            built[net] = name
            edits.append(('net', name))
            edits.append(('connect', cell, out_pin, name))
            return name
        counter[0] += 1
        gate = '%sgate_%d' % (arguments.prefix, counter[0])
        name = '%snet_%d' % (arguments.prefix, counter[0])
        built[net] = name
        edits.append(('cell', gate, master))
        edits.append(('net', name))
        edits.append(('connect', gate, out_pin, name))
        new_cells.append(gate)
        for pin, other in sorted(new.pins[cell].items()):
            if pin != out_pin:
                edits.append(('connect', gate, pin, build(other)))
        return name

    # New registers and their clock gates
    layout_gate_of = {cells: gate for gate, cells in layout_sets.items()}
    new_gate_of = {cells: gate for gate, cells in new_sets.items()}
    gates = {}
    for cell in added_registers:
        edits.append(('cell', cell, scan_twin(new.cells[cell])))
        edits.append(('scan', cell))
    for cell in added_registers:
        cells = new_points[(cell, 'CLK')]
        if cells == 'port':
            raise SystemExit('eco_cones.py: %s is clocked by the port, not by a gate' % cell)
        if not set(cells) <= added:
            raise SystemExit('eco_cones.py: the gate of %s also clocks layout registers' % cell)
        if cells not in gates:
            gates[cells] = '%sclock_gate_%d' % (arguments.prefix, len(gates) + 1)
            edits.append(('cell', gates[cells], new.cells[new_gate_of[cells]]))
            edits.append(('leaf', gates[cells]))
        edits.append(('clock', cell, gates[cells]))
    for cells, gate in sorted(gates.items()):
        edits.append(('connect', gate, 'ENA', build(new.pins[new_gate_of[cells]]['ENA'])))

    # Changed inputs of layout registers, gates and macros, and of the new registers
    for cell, pin in changed:
        if cell == 'port':
            raise SystemExit('eco_cones.py: output port %s changed; not handled' % pin)
        if cell == 'gate':
            if pin in gates:
                continue
            if pin not in layout_gate_of:
                raise SystemExit('eco_cones.py: clock gates regrouped at %s; not handled' % pin[0])
            target = build(new.pins[new_gate_of[pin]]['ENA'])
            edits.append(('release', layout_gate_of[pin], 'ENA'))
            edits.append(('connect', layout_gate_of[pin], 'ENA', target))
            continue
        if pin == 'CLK':
            if cell in added:
                continue
            raise SystemExit('eco_cones.py: the clock gate of %s changed; not handled' % cell)
        target = build(new.pins[cell][pin])
        if cell not in added:
            edits.append(('release', cell, pin))
        edits.append(('connect', cell, pin, target))

    with open(arguments.edits, 'w') as out:
        for edit in edits:
            out.write('\t'.join(edit) + '\n')
    print('eco_cones: %d new registers, %d new clock gates, %d new gates, %d layout nets reused' %
          (len(added_registers), len(gates), len(new_cells), len(reused)))


if __name__ == '__main__':
    main()
