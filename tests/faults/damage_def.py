#!/usr/bin/env python3
# ==============================================================================
# damage_def.py : deliberate test fault for the sign-off command's fault runs
# ==============================================================================
"""Deliberate test fault: damages a copy of the final DEF in place, so that
one of the project's own layout checks must fail on it.

--slvt-share P     RVT logic cells become their SLVT twins until P percent
                   of the logic cells (no fill, decap, taps or end caps)
                   are SLVT
--turn NAME        the memory NAME is turned by 180 degrees (orientation S)
--swap-link C:P    the scan inputs of the flop at place P of chain C and of
                   the next one are swapped, so the first shifts into itself
                   and drops off the chain
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import DefNetlist, NetlistError, trace_chain  # noqa: E402


COMPONENT = re.compile(r"(\n\s*- \S+ )(\S+)_ASAP7_75t_(R|L|SL|SRAM) ")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def raise_slvt(text, percent):
    """Turns RVT logic cells SLVT, in DEF order, until percent of the logic
    cells are SLVT."""
    components = re.search(r"^COMPONENTS\s+\d+\s*;.*?^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit("damage_def: no COMPONENTS section")
    logic = [match for match in COMPONENT.finditer(text, components.start(), components.end())
             if not PHYSICAL.match(match.group(2))]
    slvt = sum(1 for match in logic if match.group(3) == "SL")
    wanted = math.ceil(percent / 100.0 * len(logic))
    turned = [match for match in logic if match.group(3) == "R"][:max(0, wanted - slvt)]
    if slvt + len(turned) < wanted:
        sys.exit(f"damage_def: too few RVT logic cells to reach {percent}% SLVT")
    pieces = []
    last = 0
    for match in turned:
        pieces.append(text[last:match.start(3)])
        pieces.append("SL")
        last = match.end(3)
    pieces.append(text[last:])
    share = 100.0 * (slvt + len(turned)) / len(logic)
    return "".join(pieces), len(turned), f"{len(turned)} RVT logic cells made SLVT, {share:.2f}% of {len(logic)} logic cells"


def swap_link(path, text, chain, place):
    try:
        flops, _ = trace_chain(DefNetlist(path), chain)
    except NetlistError as error:
        sys.exit(f"damage_def: {error}")
    if not 0 <= place < len(flops) - 1:
        sys.exit(f"damage_def: chain {chain} has {len(flops)} flops, no link after place {place}")
    first, second = flops[place], flops[place + 1]
    spans = []
    for name in (first, second):
        found = list(re.finditer(r"\(\s*" + re.escape(name) + r"\s+SI\s*\)", text))
        if len(found) != 1:
            sys.exit(f"damage_def: {len(found)} connections of {name} SI")
        spans.append(found[0].span())
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    a_text, b_text = text[a_start:a_end], text[b_start:b_end]
    text = text[:a_start] + b_text + text[a_end:b_start] + a_text + text[b_end:]
    return text, 1, f"chain {chain}: scan inputs of {first} (place {place}) and {second} swapped"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--slvt-share", type=float, metavar="P")
    parser.add_argument("--turn", metavar="NAME")
    parser.add_argument("--swap-link", metavar="C:P")
    args = parser.parse_args()
    if [args.slvt_share is not None, args.turn is not None, args.swap_link is not None].count(True) != 1:
        sys.exit("damage_def: give exactly one of --slvt-share, --turn and --swap-link")

    with open(args.def_file) as source:
        text = source.read()
    if args.slvt_share is not None:
        text, count, change = raise_slvt(text, args.slvt_share)
    elif args.swap_link is not None:
        chain, place = (int(part) for part in args.swap_link.split(":"))
        text, count, change = swap_link(args.def_file, text, chain, place)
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
