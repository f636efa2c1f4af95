#!/usr/bin/env python3
# ==============================================================================
# damage_def.py : deliberate test fault for the sign-off command's fault runs
# ==============================================================================
"""Deliberate test fault: damages a copy of the final DEF in place, so that
one of the project's own layout checks must fail on it.

--slvt          every RVT standard cell becomes its SLVT twin
--turn NAME     the memory NAME is turned by 180 degrees (orientation S)
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--slvt", action="store_true")
    parser.add_argument("--turn", metavar="NAME")
    args = parser.parse_args()
    if args.slvt == bool(args.turn):
        sys.exit("damage_def: give exactly one of --slvt and --turn")

    with open(args.def_file) as source:
        text = source.read()
    if args.slvt:
        text, count = re.subn(r"(\n\s*- \S+ \S+)_ASAP7_75t_R ", r"\1_ASAP7_75t_SL ", text)
        change = f"{count} RVT cells made SLVT"
    else:
        pattern = r"(\n\s*- " + re.escape(args.turn) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)"
        text, count = re.subn(pattern, r"\1S", text)
        change = f"{args.turn} turned to S"
    if count == 0:
        sys.exit(f"damage_def: nothing to damage in {args.def_file}")
    with open(args.def_file, "w") as out:
        out.write(text)
    print(f"damage_def: {change}")


if __name__ == "__main__":
    main()
