#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : cell counts by unit, synthesis and layout
# ==============================================================================
"""Prints a table of cells by unit for the synthesized netlist and the COMPONENTS
of a layout DEF, beside the first estimate."""

import argparse
import collections
import re
import sys

# First estimate of the Arica-PDEC architecture plan, section 8, for three
# engines. The control units and the tree with the hold buffers were
# estimated as groups.
ROWS = [
    ("Engine 0 (u_engine0)", ["engine0"], "9,000"),
    ("Engine 1 (u_engine1)", ["engine1"], "9,000"),
    ("Engine 2 (u_engine2)", ["engine2"], "9,000"),
    ("Sorters and arbiter (u_sort_arb)", ["sorters"], "6,000"),
    ("Crossbar (u_xbar)", ["xbar"], "6,000"),
    ("Intake (u_intake)", ["intake"], ""),
    ("Scheduler (u_sched)", ["sched"], ""),
    ("Page allocator (u_palloc)", ["palloc"], ""),
    ("Frozen-set builder (u_fsb)", ["fsb"], ""),
    ("Result unit (u_result)", ["result"], ""),
    ("Control port and resets (u_ctl)", ["ctl"], ""),
    ("Control units together", ["intake", "sched", "palloc", "fsb", "result", "ctl"], "10,000"),
    ("Clock gates", ["gates"], ""),
    ("Scan output buffers", ["scan"], ""),
    ("Tie cells", ["ties"], ""),
    ("Clock tree buffers (clkbuf)", ["tree"], ""),
    ("Hold buffers and delay cells (hold)", ["hold"], ""),
    ("Clock tree and hold cells together", ["tree", "hold"], "5,000 to 9,000"),
    ("Repair buffers and inverters (rebuffer)", ["rebuffer"], ""),
    ("Gates rebuilt by the repair (remap)", ["remap"], ""),
    ("Slew and load buffers (load_slew, wire)", ["slew"], ""),
    ("Port buffers (input, output)", ["ports"], ""),
    ("Other", ["other"], ""),
    ("Logic cells", None, "53,000 to 57,000"),
    ("Tap and end cap cells", ["taps"], ""),
    ("Filler cells", ["fillers"], ""),
    ("Decap cells", ["decaps"], ""),
    ("Memories", ["memories"], "10"),
]
PHYSICAL = {"taps", "fillers", "decaps", "memories"}

# Units by the first part of an instance name
UNITS = {
    "u_engine0": "engine0", "u_engine1": "engine1", "u_engine2": "engine2",
    "u_sort_arb": "sorters", "u_xbar": "xbar", "u_intake": "intake", "u_sched": "sched",
    "u_palloc": "palloc", "u_fsb": "fsb", "u_result": "result", "u_ctl": "ctl",
    "u_rst_sync": "ctl", "g_gate": "gates",
}
MEMORY = re.compile(r"^u_(llr|chan|dec|rel)\d*$")

# Cells that the layout adds, by the names that the flow gives them
ADDED = [
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(remap|split|clone)\d+$"), "remap"),
    (re.compile(r"^(load_slew|wire|max_cap|max_length|fanout)\d+$"), "slew"),
    (re.compile(r"^(input|output)\d+$"), "ports"),
    (re.compile(r"^(clkbuf|clkload|clkinv)_"), "tree"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan"),
]

DECLARATION = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class Failed(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_directions(paths):
    """{master: {pin: direction}} from the LEF files, bus bits joined by name."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    if not directions:
        raise Failed("no MACRO in the LEF files")
    return directions


def read_netlist(path, directions):
    """[(name, master, inputs, outputs)] of a flat structural netlist."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        match = INSTANCE.match(statement)
        if not match or match.group(1) in DECLARATION:
            continue
        master, name, body = match.groups()
        if master not in directions:
            raise Failed(f"{path}: {name.lstrip(chr(92))} is a {master}, which no LEF defines")
        inputs, outputs = [], []
        for pin, value in PIN.findall(body):
            nets = [net.strip() for net in value.strip().strip("{}").split(",")]
            nets = [net for net in nets if net and not re.match(r"\d+'", net)]
            if directions[master].get(pin) == "OUTPUT":
                outputs += nets
            else:
                inputs += nets
        cells.append((name.lstrip("\\").strip(), master, inputs, outputs))
    if not cells:
        raise Failed(f"{path}: no cell instances")
    return cells


def read_components(path):
    """[(name, master)] of the COMPONENTS section of a DEF."""
    components, inside, stated = [], False, None
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)", line)
                if match:
                    inside, stated = True, int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components.append((words[1].replace("\\", ""), words[2]))
    if stated is None:
        raise Failed(f"{path}: no COMPONENTS section")
    if len(components) != stated:
        raise Failed(f"{path}: COMPONENTS states {stated} and lists {len(components)}")
    return components


# ------------------------------------------------------------------------------
# Units of the synthesized cells
# ------------------------------------------------------------------------------
def named_unit(name):
    first = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if first in UNITS:
        return UNITS[first]
    if MEMORY.match(first):
        return "memories"
    if "." not in name and re.match(r"^[\w$\[\]]+\$_\w+_$", name):
        return "ctl"
    return None


def synthesis_units(cells):
    """{name: row key} of every synthesized cell.

    A named cell takes the unit of its name. An unnamed cell takes the unit
    that most of its loads belong to, and where its loads give none (ports
    and memories), the unit of most of its drivers. A clock gate is counted
    apart but votes for the unit of the registers that it clocks."""
    driver, loads = {}, collections.defaultdict(list)
    for index, (_, _, inputs, outputs) in enumerate(cells):
        for net in outputs:
            driver[net] = index
        for net in inputs:
            loads[net].append(index)

    count = len(cells)
    key = [None] * count
    vote = [None] * count
    for index, (name, master, _, _) in enumerate(cells):
        if master.startswith("fakeram"):
            key[index] = "memories"
        elif master.startswith("ICG"):
            key[index] = "gates"
        elif not re.match(r"^_\d+_$", name):
            key[index] = named_unit(name)
            if key[index] is None:
                raise Failed(f"no unit for the cell {name}")
            vote[index] = key[index] if key[index] not in ("gates", "memories") else None

    def sinks(index):
        return [load for net in cells[index][3] for load in loads.get(net, [])]

    # clock gates vote for the registers behind them
    for index in range(count):
        if key[index] == "gates":
            units = collections.Counter(vote[load] for load in sinks(index) if vote[load])
            vote[index] = units.most_common(1)[0][0] if units else None

    # unnamed cells from the loads back, in reverse topological order
    unnamed = [index for index in range(count) if key[index] is None]
    pending = {index: sum(1 for load in sinks(index) if key[load] is None) for index in unnamed}
    ready = [index for index, left in pending.items() if left == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for net in cells[index][2]:
            source = driver.get(net)
            if source is not None and key[source] is None and source in pending:
                pending[source] -= 1
                if pending[source] == 0:
                    ready.append(source)
    looped = [index for index, left in pending.items() if left > 0]
    for index in order + looped:
        units = collections.Counter(vote[load] for load in sinks(index) if vote[load])
        if units:
            vote[index] = units.most_common(1)[0][0]

    # cells whose loads gave no unit, from the drivers forward
    guessed = 0
    for index in reversed(order + looped):
        if vote[index] is None:
            units = collections.Counter(vote[driver[net]] for net in cells[index][2]
                                        if net in driver and vote[driver[net]])
            vote[index] = units.most_common(1)[0][0] if units else "ctl"
            guessed += not units
    for index in unnamed:
        key[index] = vote[index]
    return {cells[index][0]: key[index] for index in range(count)}, guessed


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def layout_key(name, master, units):
    if name in units:
        return units[name]
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "taps"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("fakeram"):
        return "memories"
    for pattern, key in ADDED:
        if pattern.match(name):
            return key
    return named_unit(name) or "other"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def table(synthesis, flops, layout):
    logic = [key for _, keys, _ in ROWS if keys and len(keys) == 1 for key in keys if key not in PHYSICAL]
    header = ("Unit", "First estimate", "Flip-flops", "Synthesis", "Placed")
    body = []
    for label, keys, estimate in ROWS:
        keys = keys or logic
        if keys == ["other"] and not synthesis["other"] and not layout["other"]:
            continue
        body.append((label, estimate, f"{sum(flops[key] for key in keys):,}",
                     f"{sum(synthesis[key] for key in keys):,}", f"{sum(layout[key] for key in keys):,}"))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and memories")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist, read_directions(args.lef))
        units, guessed = synthesis_units(cells)
        components = read_components(args.def_file)
    except (Failed, OSError) as error:
        print(f"unit_cells: FAIL: {error}", file=sys.stderr)
        return 1

    synthesis = collections.Counter(units.values())
    flops = collections.Counter(units[name] for name, master, _, _ in cells if master.startswith(("DFF", "SDF")))
    layout = collections.Counter(layout_key(name, master, units) for name, master in components)
    text = table(synthesis, flops, layout)
    print(text)
    others = sorted({re.sub(r"\d+", "N", name) for name, master in components
                     if layout_key(name, master, units) == "other"})
    for pattern in others[:20]:
        print(f"unit_cells: no unit for cells named {pattern}", file=sys.stderr)
    if guessed:
        print(f"unit_cells: {guessed} unnamed cells reach no register either way and are counted with u_ctl",
              file=sys.stderr)
    if args.out:
        with open(args.out, "w") as out:
            out.write(f".. Written by scripts/unit_cells.py from {args.def_file} and {args.netlist}\n\n")
            out.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
