#!/usr/bin/env python3
# ==============================================================================
# move_arc.py : move one timing arc of a built timing model (deliberate fault)
# ==============================================================================
# Damages a copy of a hand-off timing model for the sign-off command's fault
# run: every value of one arc's delay or constraint tables (not its transition
# tables) is moved by the given time, and the file is written over in place.
# make check-model must then find the model apart from the layout.
#
#   python3 tests/faults/move_arc.py build/pdec/handoff/pdec_slow.lib \
#       --pin llr_valid --related clk --type setup_rising --ps 25

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, e.g. setup_rising or rising_edge")
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    pin = re.search(r'^    pin\("' + re.escape(args.pin) + r'"\) \{\n', text, re.M)
    if not pin:
        sys.exit(f"move_arc: no pin {args.pin} in {args.lib}")
    end = re.compile(r"^    \}\n", re.M).search(text, pin.end())
    body = text[pin.end():end.start()]

    # The arc's group; of an output's two groups, the late one, which has no sdf_cond
    groups = list(re.finditer(r"^      timing\(\) \{\n(.*?)^      \}\n", body, re.M | re.S))
    chosen = [group for group in groups
              if f'related_pin : "{args.related}";' in group.group(1)
              and f"timing_type : {args.type};" in group.group(1)
              and "sdf_cond" not in group.group(1)]
    if len(chosen) != 1:
        sys.exit(f"move_arc: {len(chosen)} arcs of {args.pin} from {args.related} of type {args.type}")
    group = chosen[0]

    def move(table):
        def shift(numbers):
            return ",".join(f"{float(number) + args.ps:g}" for number in numbers.group(0).split(","))
        return re.sub(r"-?[\d.]+(?:e[-+]?\d+)?(?:,-?[\d.]+(?:e[-+]?\d+)?)*", shift, table.group(0))

    moved, count = re.subn(r"(?:rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w+\) \{.*?\}",
                           lambda table: re.sub(r'values\((.*?)\);', lambda values: move(values), table.group(0),
                                                flags=re.S),
                           group.group(1), flags=re.S)
    if not count:
        sys.exit(f"move_arc: the arc of {args.pin} has no delay or constraint table")
    start = pin.end() + group.start(1)
    text = text[:start] + moved + text[start + len(group.group(1)):]
    open(args.lib, "w").write(text)
    print(f"move_arc: {count} tables of {args.pin} ({args.type} from {args.related}) moved by {args.ps:+g} ps")


if __name__ == "__main__":
    main()
