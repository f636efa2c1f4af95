#!/usr/bin/env python3
# ==============================================================================
# estimate_errors.py : error of the global-route setup estimate
# ==============================================================================
"""Summarizes the table of scripts/estimate_table.tcl: for the worst ends on
the global routes and the worst ends once extracted, how far the extracted
slack lies from the estimate, and how many ends the estimate overstated."""
import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    args = parser.parse_args()

    rows = {}
    with open(args.table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["set", "end", "global_route_ps", "extracted_ps", "error_ps",
                      "arrival_change_ps", "required_change_ps"]:
            sys.exit(f"estimate_errors: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("estimate", "extracted"):
                sys.exit(f"estimate_errors: line {number} unreadable: {line.rstrip()}")
            rows.setdefault(fields[0], []).append(fields)
    if set(rows) != {"estimate", "extracted"}:
        sys.exit("estimate_errors: the table lacks one of its two sets")

    print("set        ends  paired  worst_gr  worst_ext  err_min  err_median  err_max  over_5  over_10  over_20"
          "  arrival_median  required_median")
    for name in ("estimate", "extracted"):
        ends = rows[name]
        paired = [r for r in ends if r[4] != "-"]
        if not paired:
            sys.exit(f"estimate_errors: no end of the {name} set has both slacks")
        errors = [float(r[4]) for r in paired]
        worst_gr = min(float(r[2]) for r in ends if r[2] != "-")
        worst_ext = min(float(r[3]) for r in ends if r[3] != "-")
        over = [sum(1 for e in errors if e < -limit) for limit in (5, 10, 20)]
        arrival = statistics.median(float(r[5]) for r in paired)
        required = statistics.median(float(r[6]) for r in paired)
        print(f"{name:<10} {len(ends):5d} {len(paired):7d} {worst_gr:9.1f} {worst_ext:10.1f} {min(errors):8.1f}"
              f" {statistics.median(errors):11.1f} {max(errors):8.1f} {over[0]:7d} {over[1]:8d} {over[2]:8d}"
              f" {arrival:15.1f} {required:16.1f}")


if __name__ == "__main__":
    main()
