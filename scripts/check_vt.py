#!/usr/bin/env python3
# ==============================================================================
# check_vt.py : SLVT share of the standard cells in a netlist
# ==============================================================================
"""Fails when more than --max-share percent of the logic cells are SLVT. Fill,
decap, tap and end-cap cells are counted apart and never judged. Reads a
structural Verilog netlist, or the COMPONENTS of a DEF."""

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
DECLARATION = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)


def statements(text):
    """Yields the statements of a structural netlist, comments removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def count_cell(cell, counts, path):
    flavour = CELL.match(cell)
    if flavour:
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        if not PHYSICAL.match(cell):
            key = "logic " + flavour.group(1)
            counts[key] = counts.get(key, 0) + 1
    elif not MACRO.match(cell):
        raise ValueError(f"{path}: cell {cell} is neither an ASAP7 cell nor a memory")


def count_def(path, text):
    counts = {}
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    items = [item.strip() for item in components.group(2).split(";") if item.strip()]
    if len(items) != int(components.group(1)):
        raise ValueError(f"{path}: {len(items)} components read, {components.group(1)} declared")
    for item in items:
        match = re.match(r"^-\s+\S+\s+(\S+)", item)
        if not match:
            raise ValueError(f"{path}: unparsed component: {item[:80]}")
        count_cell(match.group(1), counts, path)
    return counts


def count_flavours(path):
    counts = {}
    with open(path) as netlist:
        text = netlist.read()
    if path.endswith(".def"):
        return count_def(path, text)
    for statement in statements(text):
        if statement.split(None, 1)[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        count_cell(match.group(1), counts, path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the logic cells")
    args = parser.parse_args()

    try:
        counts = count_flavours(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_vt: FAIL: {error}")
        return 1

    logic = {flavour.split()[1]: count for flavour, count in counts.items() if flavour.startswith("logic ")}
    counts = {flavour: count for flavour, count in counts.items() if not flavour.startswith("logic ")}
    total = sum(counts.values())
    for flavour in sorted(counts):
        print(f"check_vt: all cells  {flavour:4s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    logic_total = sum(logic.values())
    if logic_total == 0:
        print(f"check_vt: FAIL: no logic cell found in {args.netlist}")
        return 1
    for flavour in sorted(logic):
        print(f"check_vt: logic cells {flavour:4s} {logic[flavour]:8d} {100.0 * logic[flavour] / logic_total:6.2f}%")

    share = 100.0 * logic.get("SL", 0) / logic_total
    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"check_vt: {verdict}: SLVT {share:.2f}% of {logic_total} logic cells (fill, decap, taps and end caps"
          f" apart), at most {args.max_share:.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
