#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chains of a gate-level netlist
# ==============================================================================
"""Traces the scan chains of a flat ASAP7 netlist from scan_out back to
scan_in and writes the length and inversion of each for the flush
testbench. A broken, looping or shared chain, a scan flop left off every
chain, a scan enable other than scan_en and a chain on the wrong clock fail
the run."""

import argparse
import re
import sys

# Output pins of the kit's cells, every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        self.cells = {}       # instance -> cell
        self.pins = {}        # instance -> {pin: net}
        self.drivers = {}     # net -> (instance, pin), or ("assign", source)
        self.inputs = set()
        self.outputs = set()
        with open(path) as source:
            text = COMMENT.sub(" ", source.read())
        tokens = [self.name(token) for token in TOKEN.findall(text)]
        self.parse(tokens, top, path)

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            body = token[1:]
            return body if SIMPLE_NAME.match(body) else token
        return token

    def parse(self, tokens, top, path):
        position = 0
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                break
            position += 1
        else:
            raise NetlistError(f"{path}: no module {top}")
        while tokens[position] != ";":
            position += 1
        position += 1

        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                return
            try:
                end = tokens.index(";", position)
            except ValueError:
                break
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.declare(statement)
            elif word == "assign":
                self.assign(statement, path)
            elif word in ("wire", "tri", "supply0", "supply1", "reg"):
                continue
            else:
                self.instance(statement, path)
        raise NetlistError(f"{path}: module {top} has no endmodule")

    def declare(self, statement):
        ports = self.inputs if statement[0] == "input" else self.outputs
        words = statement[1:]
        width = None
        if words and words[0] == "wire":
            words = words[1:]
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for port in (word for word in words if word != ","):
            if width is None:
                ports.add(port)
            else:
                low, high = sorted(width)
                ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))

    @staticmethod
    def nets(tokens):
        """Net names of one connection, a concatenation flattened."""
        names = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
            elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                names.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            else:
                names.append(token)
                position += 1
        return names

    def assign(self, statement, path):
        equals = statement.index("=")
        targets = self.nets(statement[1:equals])
        sources = self.nets(statement[equals + 1:])
        if len(targets) != len(sources):
            raise NetlistError(f"{path}: assign of {len(sources)} bits to {len(targets)}: {' '.join(statement)}")
        for target, source in zip(targets, sources):
            self.drivers[target] = ("assign", source)

    def instance(self, statement, path):
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"{path}: statement not understood: {' '.join(statement[:12])}")
        cell, name = statement[0], statement[1]
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise NetlistError(f"{path}: {name}: connections by order are not read")
            pin = statement[position + 1]
            depth, close = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                if depth == 0:
                    break
                close += 1
            nets = self.nets(statement[position + 3:close])
            connections[pin] = (nets[0] if len(nets) == 1 else nets) if nets else None
            position = close + 1
        self.cells[name] = cell
        self.pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and isinstance(net, str) and CELL_SUFFIX.search(cell):
                if net in self.drivers:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)

    def kind(self, instance):
        return CELL_SUFFIX.sub("", self.cells[instance])


class DefNetlist(Netlist):
    """The connections of a placed or routed DEF, read like a netlist. A net
    on a port takes the port's name by an assign, so that the chains are
    traced between the same names as in Verilog."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as source:
            text = source.read()
        for item in self.section(text, "COMPONENTS", path):
            match = re.match(r"^-\s+(\S+)\s+(\S+)", item)
            if not match:
                raise NetlistError(f"{path}: unparsed component: {item[:80]}")
            self.cells[match.group(1)] = match.group(2)
            self.pins[match.group(1)] = {}
        directions = {}
        for item in self.section(text, "PINS", path):
            match = re.match(r"^-\s+(\S+)", item)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
            if not match or not direction:
                raise NetlistError(f"{path}: unparsed pin: {item[:80]}")
            directions[match.group(1)] = direction.group(1)
            (self.inputs if direction.group(1) == "INPUT" else self.outputs).add(match.group(1))
        for item in self.section(text, "NETS", path):
            match = re.match(r"^-\s+(\S+)(.*?)(?:\s\+\s|$)", item, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed net: {item[:80]}")
            net = match.group(1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                if instance == "PIN":
                    self.port_net(pin, net, directions.get(pin), path)
                    continue
                if instance not in self.cells:
                    raise NetlistError(f"{path}: net {net} reaches {instance}, which is no component")
                self.pins[instance][pin] = net
                if pin in OUTPUT_PINS and CELL_SUFFIX.search(self.cells[instance]):
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)

    @staticmethod
    def section(text, name, path):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            raise NetlistError(f"{path}: no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    def port_net(self, port, net, direction, path):
        if direction is None:
            raise NetlistError(f"{path}: net {net} reaches port {port}, which PINS does not list")
        if port == net:
            return
        if direction == "INPUT":
            if net in self.drivers:
                raise NetlistError(f"{path}: net {net} has two drivers")
            self.drivers[net] = ("assign", port)
        else:
            self.drivers[port] = ("assign", net)


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
def is_buffer(kind):
    return kind.startswith(("BUF", "HB"))


def is_inverter(kind):
    return kind.startswith(("INV", "CKINV"))


def source_of(netlist, net, through_gates=False):
    """Follows a net back through buffers and inverters, and through clock
    gates when asked, to the first other driver. Gives the net reached, its
    driver and the number of inversions on the way."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return net, None, inversions
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, None, inversions
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        kind = netlist.kind(instance)
        if is_buffer(kind):
            net = netlist.pins[instance].get("A")
        elif is_inverter(kind):
            inversions += 1
            net = netlist.pins[instance].get("A")
        elif through_gates and kind.startswith("ICG"):
            net = netlist.pins[instance].get("CLK")
        else:
            return net, driver, inversions


def trace_chain(netlist, index):
    """Flops of one chain from scan_in to scan_out and the inversions on it."""
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net == start:
            break
        if net in seen:
            raise NetlistError(f"chain {index} loops at net {net}")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            where = "another chain's input" if net.startswith("scan_in[") else "no driver"
            raise NetlistError(f"chain {index} breaks at net {net}: {where}")
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        kind = netlist.kind(instance)
        if is_buffer(kind):
            net = netlist.pins[instance].get("A")
        elif is_inverter(kind):
            inversions += 1
            net = netlist.pins[instance].get("A")
        elif kind.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = netlist.pins[instance].get("SI")
        else:
            raise NetlistError(f"chain {index} breaks at net {net}: driven by {instance} ({netlist.cells[instance]}.{pin})")
        if net is None or not isinstance(net, str):
            raise NetlistError(f"chain {index} breaks at {instance}: its input is unconnected")
    flops.reverse()
    return flops, inversions


def parse_clock(option):
    name, _, chains = option.partition("=")
    indexes = set()
    for part in chains.split(","):
        first, _, last = part.partition("-")
        indexes.update(range(int(first), int(last or first) + 1))
    return name, indexes


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check(netlist, chain_count, clocks, scan_enable):
    errors = []
    chains = []
    owner = {}
    for index in range(chain_count):
        try:
            flops, inversions = trace_chain(netlist, index)
        except NetlistError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        for flop in flops:
            if flop in owner:
                errors.append(f"chain {index} shares flop {flop} with chain {owner[flop]}")
            owner[flop] = index
        chains.append((flops, inversions))

    scan_flops = [name for name in netlist.cells if netlist.kind(name).startswith("SDF")]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, first {', '.join(unchained[:5])}")

    for name in scan_flops:
        root, driver, inversions = source_of(netlist, netlist.pins[name].get("SE"))
        if root != scan_enable or driver is not None or inversions % 2:
            errors.append(f"scan flop {name}: SE comes from {root}, not {scan_enable}")
    for name in netlist.cells:
        if netlist.kind(name).startswith("ICG"):
            root, driver, inversions = source_of(netlist, netlist.pins[name].get("SE"))
            if root != scan_enable or driver is not None or inversions % 2:
                errors.append(f"clock gate {name}: SE comes from {root}, not {scan_enable}")

    clock_of_chain = {}
    for position, (name, indexes) in enumerate(clocks):
        for index in indexes:
            clock_of_chain[index] = (position, name)
    summary = []
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops, inversions = chain
        if not flops:
            errors.append(f"chain {index} holds no flop")
            continue
        roots = {}
        for flop in flops:
            root, driver, clock_inversions = source_of(netlist, netlist.pins[flop].get("CLK"), through_gates=True)
            if driver is not None or clock_inversions % 2:
                root = f"{root} (inverted or not from a port)"
            roots.setdefault(root, flop)
        wanted = clock_of_chain.get(index)
        if wanted is None:
            errors.append(f"chain {index} has no clock given")
        elif set(roots) != {wanted[1]}:
            found = ", ".join(f"{root} at {flop}" for root, flop in roots.items())
            errors.append(f"chain {index} should shift on {wanted[1]}, its flops are clocked by {found}")
        summary.append((index, wanted, flops, inversions))
    return summary, errors, len(scan_flops)


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_include(path, source, chain_count, summary):
    lengths = ", ".join(str(len(flops)) for _, _, flops, _ in summary)
    inverts = ", ".join(str(inversions % 2) for _, _, _, inversions in summary)
    clocks = ", ".join(str(wanted[0]) for _, wanted, _, _ in summary)
    with open(path, "w") as out:
        out.write(f"// Scan chains of {source}\n")
        out.write(f"localparam int SCAN_CHAINS = {chain_count};\n")
        out.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};\n")
        out.write(f"localparam int CHAIN_CLOCK [SCAN_CHAINS] = '{{{clocks}}};\n")


def write_report(out, source, summary, scan_flop_count):
    out.write(f"Scan chains of {source}\n\n")
    out.write(f"{'chain':>5}  {'clock':<6} {'length':>6}  {'inverts':>7}  first flop / last flop\n")
    for index, wanted, flops, inversions in summary:
        out.write(f"{index:>5}  {wanted[1]:<6} {len(flops):>6}  {inversions % 2:>7}  {flops[0]} / {flops[-1]}\n")
    chained = sum(len(flops) for _, _, flops, _ in summary)
    out.write(f"\n{chained} of {scan_flop_count} scan flops on {len(summary)} chains\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pdec")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock", action="append", required=True,
                        help="NAME=CHAINS, such as clk=0-14, in the order of the testbench's clocks")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--include", help="SystemVerilog include with the chain table")
    parser.add_argument("--report", help="text report, else standard output")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, NetlistError) as error:
        sys.exit(f"scan_chains: {error}")
    summary, errors, scan_flop_count = check(netlist, args.chains, [parse_clock(option) for option in args.clock],
                                             args.scan_enable)

    if args.report:
        with open(args.report, "w") as out:
            write_report(out, args.netlist, summary, scan_flop_count)
    else:
        write_report(sys.stdout, args.netlist, summary, scan_flop_count)
    for error in errors[:40]:
        print(f"scan_chains: {error}", file=sys.stderr)
    if len(errors) > 40:
        print(f"scan_chains: {len(errors) - 40} more errors", file=sys.stderr)
    if errors:
        sys.exit(1)
    if args.include:
        write_include(args.include, args.netlist, args.chains, summary)
    print(f"scan_chains: {args.chains} chains traced, {scan_flop_count} scan flops")


if __name__ == "__main__":
    main()
