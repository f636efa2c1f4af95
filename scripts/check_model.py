#!/usr/bin/env python3
# ==============================================================================
# check_model.py : hand-off views against the final layout
# ==============================================================================
# The project's own check of what the sign-off command does not judge: the
# block's timing models and abstract against its layout, and the hand-off
# constraints against the flow's. Subcommands:
#
#   wrapper  the block as one cell of its timing model, in a Verilog netlist
#   timing   port slacks of the model in the wrapper against those of the final
#            netlist with its parasitics, under the same constraints
#   sdc      port slacks under the hand-off constraints against those under
#            the flow's own, on the final netlist
#   lef      the abstract's size, pins and layers against the final DEF
#   terms    the four terms of the timing check's tolerance, measured on the
#            layout, and the tolerance that they give, which the check's must
#            cover (make model-tolerance)
#
# Each prints one line a finding and ends with PASS or FAIL; it exits with 1
# on a failure and 2 on a file it cannot read.

import argparse
import csv
import math
import re
import sys

GROUPS = ["llr_", "job_", "res_", "ahb_", "scan_", "resets"]
RESETS = {"rst_n", "hresetn"}
CHECKS = [("setup_rise_ps", "setup"), ("setup_fall_ps", "setup"),
          ("hold_rise_ps", "hold"), ("hold_fall_ps", "hold")]


def fail_read(message):
    print(message)
    sys.exit(2)


def group_of(port):
    if port in RESETS:
        return "resets"
    for group in GROUPS:
        if port.startswith(group):
            return group
    return "other"


# ------------------------------------------------------------------------------
# Liberty: the block's pins
# ------------------------------------------------------------------------------
def liberty_cell(path):
    """Name, pins {name: direction}, buses {name: (from, to, direction)} and
    pin capacitances {name: fF} of a library's one cell."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(f"check_model: cannot read {path}: {error}")
    types = {}
    for match in re.finditer(r'type \("?([\w]+)"?\) \{(.*?)\}', text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from : (\d+);", body)
        end = re.search(r"bit_to : (\d+);", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cells = list(re.finditer(r'^  cell \("?([\w]+)"?\) \{', text, re.M))
    if len(cells) != 1:
        fail_read(f"check_model: {path} holds {len(cells)} cells, not one")
    body = text[cells[0].end():]
    pins, buses, capacitances = {}, {}, {}
    for match in re.finditer(r'^    (pin|bus)\("?([^")]+)"?\) \{(.*?)(?=^    (?:pin|bus|pg_pin)\(|^  \}|\Z)',
                             body, re.M | re.S):
        kind, name, inner = match.groups()
        direction = re.search(r"direction : (\w+);", inner)
        direction = direction.group(1) if direction else "unknown"
        capacitance = re.search(r"^      capacitance : ([-\d.eE+]+);", inner, re.M)
        if kind == "pin":
            capacitances[name] = float(capacitance.group(1)) if capacitance else 0.0
        if kind == "bus":
            bus_type = re.search(r"bus_type : \"?(\w+)\"?;", inner)
            if not bus_type or bus_type.group(1) not in types:
                fail_read(f"check_model: bus {name} of {path} has no type with a range")
            buses[name] = types[bus_type.group(1)] + (direction,)
        else:
            pins[name] = direction
    return cells[0].group(1), pins, buses, capacitances


def wrapper(args):
    cell, pins, buses, _ = liberty_cell(args.lib)
    declarations, connections = [], []
    for name, direction in sorted(pins.items()):
        if "[" in name:
            continue
        declarations.append(f"  {direction} {name};")
        connections.append(f"    .{name}({name})")
    for name, (start, end, direction) in sorted(buses.items()):
        declarations.append(f"  {direction} [{start}:{end}] {name};")
        connections.append(f"    .{name}({name})")
    ports = sorted([name for name in pins if "[" not in name] + list(buses))
    lines = [f"// The block as one cell of its timing model ({cell}), for 'make check-model'",
             f"module {args.module} ({', '.join(ports)});"]
    lines += declarations
    lines.append(f"  {cell} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------
def read_slacks(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail_read(f"check_model: cannot read {path}: {error}")
    table = {}
    for row in rows:
        table[row["port"]] = row
    if not table:
        fail_read(f"check_model: {path} holds no port")
    return table


def value(text):
    return math.inf if text == "inf" else float(text)


def compare_slacks(reference, other, tolerance, label, names):
    """Worst difference of each group, direction and check; the failures.

    tolerance(port, direction) gives the largest difference allowed at a port."""
    failures = []
    worst = {}
    for port in sorted(set(reference) ^ set(other)):
        where = names[1] if port in reference else names[0]
        failures.append(f"{label}: port {port} is missing from the {where}")
    for port in sorted(set(reference) & set(other)):
        group = group_of(port)
        direction = reference[port]["direction"]
        if other[port]["direction"] != direction:
            failures.append(f"{label}: {port} is an {direction} of the {names[0]}, "
                            f"an {other[port]['direction']} of the {names[1]}")
            continue
        limit = tolerance(port, direction)
        for column, check in CHECKS:
            first, second = value(reference[port][column]), value(other[port][column])
            key = (group, direction, check)
            worst.setdefault(key, (0.0, "", first, second, limit))
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    failures.append(f"{label}: {port} {column}: {names[0]} {reference[port][column]}, "
                                    f"{names[1]} {other[port][column]} (a path on one side only)")
                continue
            difference = second - first
            if not worst[key][1] or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, first, second, limit)
            if abs(difference) > limit:
                failures.append(f"{label}: {port} {column}: {names[0]} {first:+.3f} ps, "
                                f"{names[1]} {second:+.3f} ps, {difference:+.3f} ps (at most {limit:.2f})")
    return worst, failures


def print_worst(label, worst, names):
    for (group, direction, check), (difference, port, first, second, limit) in sorted(worst.items()):
        if not port:
            print(f"{label}: {group:7s} {direction:6s} {check:5s} no constrained path")
            continue
        print(f"{label}: {group:7s} {direction:6s} {check:5s} worst difference {difference:+8.3f} ps at {port} "
              f"({names[0]} {first:+.3f}, {names[1]} {second:+.3f}; at most {limit:.2f})")


def timing(args):
    failures = []
    for corner, lib, layout_path, model_path in zip(args.corners, args.libs, args.layout, args.model):
        capacitance = liberty_cell(lib)[3]
        layout, model = read_slacks(layout_path), read_slacks(model_path)
        base, per_ff, output = TOLERANCE[corner]

        def tolerance(port, direction):
            return base + per_ff * capacitance.get(port, 0.0) if direction == "input" else output

        worst, found = compare_slacks(layout, model, tolerance, f"check_model: {corner}", ("layout", "model"))
        print_worst(f"check_model: {corner}", worst, ("layout", "model"))
        failures += found
    finish("check_model: timing", failures)


def sdc(args):
    failures = []
    for log in args.logs or []:
        failures += constraint_messages(log)
    for label, original_path, handoff_path in zip(args.labels, args.original, args.handoff):
        original, handoff = read_slacks(original_path), read_slacks(handoff_path)
        worst, found = compare_slacks(original, handoff, lambda *key: args.tolerance,
                                      f"check_sdc: {label}", ("flow", "hand-off"))
        print_worst(f"check_sdc: {label}", worst, ("flow", "hand-off"))
        failures += found
    finish("check_sdc", failures)


def constraint_messages(log):
    """Warnings and errors that a timer printed while it read the constraints."""
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail_read(f"check_model: cannot read {log}: {error}")
    reading = None
    found = []
    for line in lines:
        if line.startswith("port_slacks: reading "):
            reading = line.split()[-1]
        elif line.startswith("port_slacks: read "):
            print(f"check_sdc: {reading} read in {log.rsplit('/', 1)[-1]} with "
                  f"{len(found)} warnings and errors")
            return found
        elif reading and re.match(r"(Warning|Error)", line):
            found.append(f"check_sdc: {reading}: {line}")
    return found + [f"check_sdc: {log} does not show the constraints read to their end"]


def finish(label, failures):
    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"{label}: {len(failures) - 40} more differences")
    print(f"{label}: {'FAIL' if failures else 'PASS'}")
    if failures:
        sys.exit(1)


# ------------------------------------------------------------------------------
# Terms of the tolerance
# ------------------------------------------------------------------------------
# Five timings of one corner, each a slack table: the final netlist (A) and
# the model (B) under the hand-off constraints, the two again with every
# driver replaced by an ideal input transition (C, D), and the final layout in
# the router's own timer under the ideal copy (E). For each port and check:
#   timer   E - C   the router's flat timing against OpenSTA's
#   tables  D - E   the model against the router's flat timing it came from
#   drivers (B - D) - (A - C)   what the drivers do to the model, less what
#           they do to the netlist: at an output the clock pins' lumped load
#           alone, at an input that and the data pin's lumped load.
# The three add up to B - A, the difference that the check judges. The clock
# term is the largest driver term at an output; an input's data term is what
# its driver term has beyond that, per fF of the model's pin capacitance.
def terms(args):
    failures = []
    derived = {}
    for index, corner in enumerate(args.corners):
        capacitance = liberty_cell(args.libs[index])[3]
        tables = [read_slacks(paths[index]) for paths in
                  (args.layout, args.model, args.layout_ideal, args.model_ideal, args.router_ideal)]
        ports = set(tables[0])
        for table in tables[1:]:
            if set(table) != ports:
                failures.append(f"terms: {corner}: the five tables hold different ports")
        worst = {}
        clock = 0.0
        data_ratio = 0.0
        rows = []
        for port in sorted(ports):
            direction = tables[0][port]["direction"]
            for column, check in CHECKS:
                a, b, c, d, e = (value(table[port][column]) for table in tables)
                if any(math.isinf(x) for x in (a, b, c, d, e)):
                    if not all(math.isinf(x) for x in (a, b, c, d, e)):
                        failures.append(f"terms: {corner}: {port} {column}: a path in some timings only")
                    continue
                term = {"timer": e - c, "tables": d - e, "drivers": (b - d) - (a - c)}
                rows.append((port, direction, column, term))
                for name, figure in term.items():
                    key = (direction, name)
                    if key not in worst or abs(figure) > abs(worst[key][0]):
                        worst[key] = (figure, port, column)
                if direction == "output":
                    clock = max(clock, abs(term["drivers"]))
        for port, direction, column, term in rows:
            if direction == "input" and capacitance.get(port, 0.0) > 0:
                data_ratio = max(data_ratio, (abs(term["drivers"]) - clock) / capacitance[port])
        for (direction, name), (figure, port, column) in sorted(worst.items()):
            print(f"terms: {corner}: {direction:6s} {name:7s} worst {figure:+7.3f} ps at {port} {column}")
        print(f"terms: {corner}: clock pins {clock:.3f} ps; data pins {data_ratio:.4f} ps per fF")
        timer_in = abs(worst.get(("input", "timer"), (0.0,))[0])
        tables_in = abs(worst.get(("input", "tables"), (0.0,))[0])
        timer_out = abs(worst.get(("output", "timer"), (0.0,))[0])
        tables_out = abs(worst.get(("output", "tables"), (0.0,))[0])
        inputs = timer_in + tables_in + clock
        outputs = timer_out + tables_out + clock
        # Rounded up to the next 0.5 ps and 0.05 ps per fF above the sums
        derived[corner] = (math.floor(inputs / 0.5 + 1) * 0.5, math.floor(max(data_ratio, 0.0) / 0.05 + 1) * 0.05,
                           math.floor(outputs / 0.5 + 1) * 0.5)
        print(f"terms: {corner}: sums: inputs {inputs:.3f} ps + {data_ratio:.4f} ps per fF, outputs {outputs:.3f} ps")
        print(f"terms: {corner}: tolerance derived: inputs {derived[corner][0]:.1f} ps + "
              f"{derived[corner][1]:.2f} ps per fF, outputs {derived[corner][2]:.1f} ps; "
              f"in the check: inputs {TOLERANCE[corner][0]:.1f} ps + {TOLERANCE[corner][1]:.2f} ps per fF, "
              f"outputs {TOLERANCE[corner][2]:.1f} ps")
        for figure, name in zip(range(3), ("inputs", "inputs per fF", "outputs")):
            if derived[corner][figure] > TOLERANCE[corner][figure] + 1e-9:
                failures.append(f"terms: {corner}: {name}: the terms measured on this layout need "
                                f"{derived[corner][figure]:.2f}, more than the check's {TOLERANCE[corner][figure]:.2f}")
    finish("terms", failures)


# Tolerances of check-model at each corner, derived in doc/integration.rst,
# section 8.3: an input's is the first figure plus the second times the model's
# capacitance at the pin, in fF; an output's is the third. In ps. Each figure
# is the larger of those that 'make model-tolerance' derived on two layouts of
# the frozen RTL (r18, and r18's trial with its pins moved out of the corners).
TOLERANCE = {
    "slow": (11.5, 0.60, 5.5),
    "fast": (8.0, 0.15, 4.5),
}


# ------------------------------------------------------------------------------
# Abstract against the DEF
# ------------------------------------------------------------------------------
ORIENT = {  # (x, y) of a shape in the pin's frame to the die's, by orientation
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    """Die, units, pins {name: (direction, use, {(layer, box)})} and the extent of the wiring on each layer."""
    die, units = None, None
    pins, wiring = {}, {}
    section = None
    pin, shapes = None, []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        fail_read(f"check_model: cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1] == "DISTANCE":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = box(*values[:4]) if len(values) == 4 else None
                elif words[0] == "PINS":
                    section = "pins"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                if words[0] == "-":
                    name = words[1]
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    pin = pins.setdefault(name, [direction.group(1) if direction else "",
                                                 use.group(1) if use else "SIGNAL", set()])
                    shapes = []
                match = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shapes.append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
                elif "POLYGON" in words:
                    pin[2].add(("polygon", line.strip()))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    turn = ORIENT[orient]
                    for layer, x1, y1, x2, y2 in shapes:
                        a, b = turn(x1, y1)
                        c, d = turn(x2, y2)
                        pin[2].add((layer, box(a + x, b + y, c + x, d + y)))
                    shapes = []
            elif section == "nets":
                at = 0
                while True:
                    match = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)", line[at:])
                    if not match:
                        break
                    layer = match.group(1)
                    rest = line[at + match.end():]
                    end = re.search(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", rest)
                    chunk = rest[:end.start()] if end else rest
                    last_x = last_y = None
                    for px, py in point.findall(chunk):
                        x = last_x if px == "*" else int(px)
                        y = last_y if py == "*" else int(py)
                        last_x, last_y = x, y
                        if x is None or y is None:
                            continue
                        extent = wiring.get(layer)
                        wiring[layer] = (x, y, x, y) if extent is None else \
                            (min(extent[0], x), min(extent[1], y), max(extent[2], x), max(extent[3], y))
                    at += match.end() + (end.start() if end else len(rest))
    if die is None or units is None:
        fail_read(f"check_model: {path} has no DIEAREA or UNITS")
    return die, units, pins, wiring


def read_lef(path):
    """Macro name, size in um, pins {name: (direction, use, {(layer, box um)})} and obstructions {layer: [box um]}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(f"check_model: cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail_read(f"check_model: {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    pins, obstructions = {}, {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [float(v) for v in words[1:5]]
                shapes.add((layer, box(*values)))
            elif words[:1] == ["POLYGON"]:
                shapes.add(("polygon", line.strip()))
        pins[name] = [direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes]
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(box(*[float(v) for v in words[1:5]]))
    return (macros[0], (float(size.group(1)), float(size.group(2))) if size else None,
            (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), pins, obstructions)


def read_pin_table(path):
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail_read(f"check_model: cannot read {path}: {error}")
    return list(csv.DictReader(lines))


def lef(args):
    failures = []
    die, units, def_pins, wiring = read_def(args.def_file)
    macro, size, origin, lef_pins, obstructions = read_lef(args.lef)

    def um(value):
        return round(value / units, 3)

    # Outline
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    if size != (width, height):
        failures.append(f"size: LEF {size}, DEF die {width} x {height} um")
    if die[:2] != (0, 0) or origin != (0.0, 0.0):
        failures.append(f"origin: DEF die from ({um(die[0])}, {um(die[1])}), LEF origin {origin}")
    print(f"check_model: lef: {macro} {size[0]} x {size[1]} um, DEF die {width} x {height} um")

    # Pins: names, direction, use, layers and shapes
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF, not in the DEF")
    shapes_checked = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or def_use != lef_use:
            failures.append(f"pin {name}: DEF {def_direction} {def_use}, LEF {lef_direction} {lef_use}")
        expected = {(layer, tuple(um(v) for v in shape)) for layer, shape in def_shapes if layer != "polygon"}
        found = {(layer, tuple(round(v, 3) for v in shape)) for layer, shape in lef_shapes if layer != "polygon"}
        shapes_checked += len(expected)
        for layer, shape in sorted(expected - found):
            failures.append(f"pin {name}: DEF shape {layer} {shape} is not in the LEF")
        for layer, shape in sorted(found - expected):
            failures.append(f"pin {name}: LEF shape {layer} {shape} is not in the DEF")
        if any(layer == "polygon" for layer, _ in def_shapes | lef_shapes):
            failures.append(f"pin {name}: a polygon, which this check does not compare")
    signal = sum(1 for pin in def_pins.values() if pin[1] == "SIGNAL")
    print(f"check_model: lef: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF ({signal} signal), "
          f"{shapes_checked} shapes compared")

    # Layers: every layer that the DEF wires is obstructed over its wiring
    for layer, extent in sorted(wiring.items()):
        extent_um = tuple(um(v) for v in extent)
        covered = any(b[0] <= extent_um[0] and b[1] <= extent_um[1] and b[2] >= extent_um[2] and b[3] >= extent_um[3]
                      for b in obstructions.get(layer, []))
        if not covered:
            failures.append(f"layer {layer}: DEF wiring over {extent_um} um is not obstructed in the LEF")
    print(f"check_model: lef: DEF wiring on {', '.join(sorted(wiring, key=lambda l: (len(l), l)))}; "
          f"LEF obstructs {', '.join(sorted(obstructions, key=lambda l: (len(l), l)))}")

    # Pin table: the same pins, layers and centers
    if args.pins:
        table = read_pin_table(args.pins)
        listed = {row["port"] for row in table}
        signal_pins = {name for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
        for name in sorted(signal_pins ^ listed):
            failures.append(f"pin table: {name} is {'missing' if name in signal_pins else 'not a DEF pin'}")
        for row in table:
            if row["port"] not in def_pins:
                continue
            centers = {(layer, round((b[0] + b[2]) / 2 / units, 3), round((b[1] + b[3]) / 2 / units, 3))
                       for layer, b in def_pins[row["port"]][2] if layer != "polygon"}
            if (row["layer"], float(row["x_um"]), float(row["y_um"])) not in centers:
                failures.append(f"pin table: {row['port']} at {row['layer']} {row['x_um']}, {row['y_um']} "
                                f"is not a center of its DEF shapes")
        print(f"check_model: lef: pin table of {len(table)} rows against the DEF")
    finish("check_model: lef", failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--lib", required=True)
    command.add_argument("--module", default="pdec_model")
    command.add_argument("--out", required=True)
    command = commands.add_parser("timing")
    command.add_argument("--corners", nargs="+", required=True, choices=sorted(TOLERANCE))
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--layout", nargs="+", required=True)
    command.add_argument("--model", nargs="+", required=True)
    command = commands.add_parser("sdc")
    command.add_argument("--labels", nargs="+", required=True)
    command.add_argument("--original", nargs="+", required=True)
    command.add_argument("--handoff", nargs="+", required=True)
    command.add_argument("--tolerance", type=float, default=0.01)
    command.add_argument("--logs", nargs="*")
    command = commands.add_parser("lef")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pins")
    command = commands.add_parser("terms")
    command.add_argument("--corners", nargs="+", required=True, choices=sorted(TOLERANCE))
    command.add_argument("--libs", nargs="+", required=True)
    for name in ("layout", "model", "layout-ideal", "model-ideal", "router-ideal"):
        command.add_argument(f"--{name}", nargs="+", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "timing": timing, "sdc": sdc, "lef": lef, "terms": terms}[args.command](args)


if __name__ == "__main__":
    main()
