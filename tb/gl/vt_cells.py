#!/usr/bin/env python3
# ==============================================================================
# vt_cells.py : LVT and SLVT cells over the kit's RVT models
# ==============================================================================
"""The kit has Verilog models of its RVT cells only. Each flavour that the
netlists use gets a thin module of the same ports that instantiates the RVT
model, so that the netlist is simulated as written."""

import argparse
import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([\w\s,]+);", re.M)


def cells_of(path):
    try:
        with open(path) as model:
            text = model.read()
    except OSError as error:
        sys.exit(f"vt_cells: {error}")
    cells = {}
    for header in HEADER.finditer(text):
        body = text[header.end():text.index("endmodule", header.end())]
        ports = [name.strip() for name in (header.group(2) or "").split(",") if name.strip()]
        directions = {}
        for declaration in DIRECTION.finditer(body):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        missing = [port for port in ports if port not in directions]
        if missing:
            sys.exit(f"vt_cells: {path}: {header.group(1)} has no direction for {', '.join(missing)}")
        cells[header.group(1)] = [(directions[port], port) for port in ports]
    return cells


def wrapper(base, flavour, ports):
    name = f"{base}_ASAP7_75t_{flavour}"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for _, port in ports)});"]
    lines += [f"  {direction} {port};" for direction, port in ports]
    lines.append(f"  {base}_ASAP7_75t_R rvt ({', '.join(f'.{port}({port})' for _, port in ports)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs="+", required=True, help="RVT model files of the kit")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.models:
        for base, ports in cells_of(path).items():
            if base in cells and cells[base] != ports:
                sys.exit(f"vt_cells: {base} has two port lists")
            cells[base] = ports
    if not cells:
        sys.exit("vt_cells: no RVT cell found in the models")

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for base in sorted(cells):
            for flavour in args.flavours:
                out.write(wrapper(base, flavour, cells[base]) + "\n")
    print(f"vt_cells: {len(cells)} cells in {len(args.flavours)} flavours")


if __name__ == "__main__":
    main()
