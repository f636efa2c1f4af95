#!/usr/bin/env python3
# ==============================================================================
# sram_power.py : table of the memory power figures that sign-off used
# ==============================================================================
# The memories have no power model of their own, so the sign-off power and
# drop checks take a figure for each memory macro from [power.macro_mw] of the
# configuration (signoff/pdec.limits.toml, the specification's part), and the
# flow's drop estimate (flow/ir_estimate.tcl) takes the same figures. This
# script writes one row for each memory instance of the final netlist with the
# figure used for it, and stops if the two sources disagree or a memory of the
# netlist has no figure.

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="TOML with [power.macro_mw]")
    parser.add_argument("--estimate", required=True, help="flow script with the memory_mw list")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--layout", required=True, help="the final layout's DEF and its MD5, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        figures = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not figures:
        sys.exit(f"sram_power: {args.limits} has no [power.macro_mw]")

    text = open(args.estimate).read()
    match = re.search(r"set memory_mw \{([^}]*)\}", text)
    if not match:
        sys.exit(f"sram_power: {args.estimate} sets no memory_mw")
    words = match.group(1).split()
    estimate = {name: float(value) for name, value in zip(words[::2], words[1::2])}
    if estimate != {name: float(value) for name, value in figures.items()}:
        sys.exit(f"sram_power: {args.limits} gives {figures}, {args.estimate} {estimate}")

    instances = []
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(name) for name in figures) + r")\s+(\S+)\s*\(")
    others = re.compile(r"^\s*(fakeram\S*)\s+(\S+)\s*\(")
    for line in open(args.netlist):
        found = pattern.match(line)
        if found:
            instances.append((found.group(2).lstrip("\\"), found.group(1)))
        elif others.match(line):
            sys.exit(f"sram_power: memory {others.match(line).group(2)} of {others.match(line).group(1)} has no figure")
    if not instances:
        sys.exit(f"sram_power: {args.netlist} holds no memory")

    total = sum(figures[macro] for _, macro in instances)
    def_file, digest = args.layout.split()
    lines = [
        "# pdec_sram_power.csv : memory power figures of pdec's power and drop sign-off",
        "#",
        "# Generator: make handoff, scripts/sram_power.py, from [power.macro_mw] of",
        f"#            {args.limits} and the memories of the final netlist",
        f"# Layout:    {def_file}, the final layout,",
        f"#            MD5 {digest}",
        "# Committed as views/pdec_sram_power.csv; the sign-off run compares it with",
        "# the build's copy ([[rebuilt]] of signoff/pdec.toml).",
        "#",
        "# The sign-off power and ir checks take these figures for the memories, which",
        f"# have no power model, and so does the flow's drop estimate ({args.estimate}).",
        "# They are the specification's estimates in the mission mode (plan, section",
        f"# 6.4), not measured. Memory total {total:.1f} mW.",
        "instance,macro,power_mw",
    ]
    lines += [f"{instance},{macro},{figures[macro]:.1f}" for instance, macro in sorted(instances)]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
