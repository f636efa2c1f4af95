#!/usr/bin/env python3
# ==============================================================================
# mutate.py : broken netlist copies for the gate-level checks
# ==============================================================================
"""Writes a copy of a netlist with one fault that a gate-level check must
catch."""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import OUTPUT_PINS, Netlist, NetlistError, trace_chain  # noqa: E402


def reconnect(text, instance, pin, net):
    """Points one pin of one instance at another net."""
    head = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not head:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", head.end())
    statement = text[head.start():end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"instance {instance} has {count} pins {pin}")
    return text[:head.start()] + changed + text[end:]


def swap_link(netlist, text, chain, position):
    flops, _ = trace_chain(netlist, chain)
    if not 0 <= position < len(flops) - 1:
        raise NetlistError(f"chain {chain} has {len(flops)} flops, no link after place {position}")
    first, second = flops[position], flops[position + 1]
    first_input = netlist.pins[first]["SI"]
    second_input = netlist.pins[second]["SI"]
    text = reconnect(text, first, "SI", second_input)
    text = reconnect(text, second, "SI", first_input)
    return text, f"chain {chain}: scan inputs of {first} (place {position}) and {second} swapped"


def hold_output(netlist, text, port):
    if port not in netlist.drivers:
        raise NetlistError(f"no driver of {port}")
    queue = deque([port])
    seen = {port}
    while queue:
        net = queue.popleft()
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "assign":
            continue
        instance, _ = driver
        kind = netlist.kind(instance)
        if kind.startswith(("DFF", "SDF")):
            own = netlist.pins[instance]["QN"]
            text = reconnect(text, instance, "D", own)
            return text, f"{port}: D of {instance} tied to its own QN {own}"
        for pin in sorted(netlist.pins[instance]):
            source = netlist.pins[instance][pin]
            if pin not in OUTPUT_PINS and isinstance(source, str) and source not in seen:
                seen.add(source)
                queue.append(source)
    raise NetlistError(f"no flop drives {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="pdec")
    parser.add_argument("--swap-link", metavar="CHAIN:PLACE",
                        help="swap the scan inputs of the flop at PLACE and the next one, so the first "
                             "shifts into itself and drops off the chain")
    parser.add_argument("--hold-output", metavar="PORT",
                        help="tie D of the flop nearest to PORT to its own QN, so no reset or load reaches it")
    args = parser.parse_args()
    if bool(args.swap_link) == bool(args.hold_output):
        sys.exit("mutate: give exactly one of --swap-link and --hold-output")

    try:
        netlist = Netlist(args.netlist, args.top)
        with open(args.netlist) as source:
            text = source.read()
        if args.swap_link:
            chain, position = (int(part) for part in args.swap_link.split(":"))
            text, change = swap_link(netlist, text, chain, position)
        else:
            text, change = hold_output(netlist, text, args.hold_output)
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"mutate: {error}")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"mutate: {change}")


if __name__ == "__main__":
    main()
