#!/usr/bin/env python3
# ==============================================================================
# cells_by_step.py : cells each flow step adds, removes and resizes
# ==============================================================================
"""Reads the instance lists of the saved stages (scripts/instances.tcl) and
prints, for each step, the cells it added and removed by kind, the cells it
resized or moved to another Vt, and the logic cells and SLVT share after it."""
import argparse
import collections
import re
import sys

KINDS = [
    ("filler", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^(TAP|PHY)")),
    ("tree", re.compile(r"^(clkbuf|clkload|clock_driver|cts)")),
    ("rebuffer", re.compile(r"^rebuffer")),
    ("split", re.compile(r"^split")),
    ("slew/load", re.compile(r"^(load_slew|max_length|max_cap|wire)")),
    ("hold", re.compile(r"^hold")),
    ("rebuilt", re.compile(r"^remap")),
    ("clone", re.compile(r"^clone")),
    ("port", re.compile(r"^(input|output)\d")),
    ("test-control", re.compile(r"^scan_")),
]
PHYSICAL = {"filler", "tap", "memory"}
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kind_of(name, master):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    if master.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "filler"
    if master.startswith("fakeram"):
        return "memory"
    if re.match(r"^[A-Za-z_]+\d*$", name) and not name.startswith("_"):
        return "other:" + re.sub(r"\d+$", "", name)
    return "synthesis"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="stage, instance and cell on each line")
    args = parser.parse_args()

    stages = collections.OrderedDict()
    with open(args.instances) as lines:
        for line in lines:
            stage, name, master = line.rstrip("\n").split("\t")
            stages.setdefault(stage, {})[name] = master
    if len(stages) < 2:
        sys.exit("cells_by_step: fewer than two stages read")

    names = list(stages)
    kinds = sorted({kind_of(n, m) for s in stages.values() for n, m in s.items()} - PHYSICAL)
    print("step\t" + "\t".join(f"+{k}" for k in kinds) + "\tremoved\tresized\tvt_swaps\tlogic_cells\tslvt_pct")
    for before, after in zip(names, names[1:]):
        old, new = stages[before], stages[after]
        added = collections.Counter(kind_of(n, m) for n, m in new.items() if n not in old)
        removed = sum(1 for n, m in old.items() if n not in new and kind_of(n, m) not in PHYSICAL)
        resized = vt_swaps = 0
        for n, m in new.items():
            if n in old and old[n] != m:
                if VT.sub("", old[n]) == VT.sub("", m):
                    vt_swaps += 1
                else:
                    resized += 1
        logic = [m for n, m in new.items() if kind_of(n, m) not in PHYSICAL]
        slvt = sum(1 for m in logic if m.endswith("_SL"))
        row = [f"{before}>{after}"] + [str(added.get(k, 0)) for k in kinds]
        row += [str(removed), str(resized), str(vt_swaps), str(len(logic)), f"{100.0 * slvt / len(logic):.2f}"]
        print("\t".join(row))


if __name__ == "__main__":
    main()
