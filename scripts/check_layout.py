#!/usr/bin/env python3
# ==============================================================================
# check_layout.py : floorplan, memory, pin and scan targets of the layout
# ==============================================================================
"""Holds the floorplan and placed DEF of pdec, and the flow settings, to the
floorplan and scan targets. Prints one line a check and exits 1 on any failure
that is not listed as open.

A check that fails and has a row 'own:check_layout:NAME  reason' in the file
given by --pending is printed as OPEN with that reason and does not fail the
run; a listed check that passes fails it, so that the row is removed."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]

# Pin sides: (pattern, edge, where along the edge as a share of the width)
PIN_SIDES = [
    (r"^(llr_|job_)", "north", None),
    (r"^(clk|rst_n)$", "north", "center"),
    (r"^res_", "south", None),
    (r"^(ahb_|hclk$|hresetn$)", "west", None),
    (r"^scan_", "south", "east"),
]

# Flops that have a scan twin in ASAP7 and must not remain after the swap.
PLAIN_FLOP = re.compile(r"^(DFFHQN|DFFHQ|DFFLQN|DFFLQ)x\d+_ASAP7_75t_")
NO_TWIN_FLOP = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\S+_ASAP7_75t_")

# Chains of the plan: 15 on clk and one on hclk. Only the four stages of the
# two reset synchronizers stay out of scan.
SCAN_CHAINS = 16
SCAN_CLOCKS = [("clk", set(range(15))), ("hclk", {15})]
SCAN_ENABLE = "scan_en"
RESET_STAGES = re.compile(r"^u_(rst_sync|ctl\\?\.u_core_flag)\\?\.\S*u_stage[12]$")
RESET_STAGE_COUNT = 4


class Failed(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_pending(path):
    """Rows 'own:check_layout:NAME  reason' of the open-item list."""
    rows = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^own:check_layout:(\w+)\s+(\S.*?)\s*$", line)
            if match:
                rows[match.group(1)] = match.group(2)
            elif line.startswith("own:check_layout:"):
                raise Failed(f"{path}: row without a reason: {line.strip()}")
    return rows


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Failed(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    if not macros:
        raise Failed("no LEF macro read")
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise Failed(f"{path}: no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failed(f"{path}: no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    if not design["rows"]:
        raise Failed(f"{path}: no ROW")

    design["components"] = []
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", item, re.S)
        if not match:
            raise Failed(f"{path}: unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        placed = None
        if place:
            placed = (int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"].append((name, master, placed))

    design["pins"] = []
    for item in section(text, "PINS", path):
        match = re.match(r"^-\s+(\S+)", item)
        if not match:
            raise Failed(f"{path}: unparsed pin: {item[:80]}")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        design["pins"].append((match.group(1), layer.group(1) if layer else None,
                               (int(place.group(2)), int(place.group(3))) if place else None,
                               use.group(1) if use else "SIGNAL"))

    design["routed_layers"] = set()
    design["scan_enable_pins"] = set()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if nets:
        design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", nets.group(1)))
        scan_enable = re.search(r"^\s*-\s+scan_en\s(.*?);", nets.group(1), re.S | re.M)
        if scan_enable:
            design["scan_enable_pins"] = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", scan_enable.group(1)))
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def macro_boxes(design, macros):
    boxes = {}
    for name, master, placed in design["components"]:
        if master in macros and macros[master][2] == "BLOCK":
            if not placed:
                raise Failed(f"memory {name} is not placed")
            width = round(macros[master][0] * design["dbu"])
            height = round(macros[master][1] * design["dbu"])
            x, y, orient = placed
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, master)
    if not boxes:
        raise Failed("no memory found in the DEF")
    return boxes


def core_box(design, settings):
    values = [round(float(value) * design["dbu"]) for value in settings["CORE_AREA"].split()]
    if len(values) != 4:
        raise Failed(f"CORE_AREA is not four numbers: {settings['CORE_AREA']}")
    return tuple(values)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(design, settings, macros, netlist_area):
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design["dbu"] ** 2
    memory_area = sum(macros[box[5]][0] * macros[box[5]][1] for box in macro_boxes(design, macros).values())
    target = float(settings["START_UTILIZATION"])
    utilization = 100.0 * (netlist_area + memory_area) / core_area
    x0, y0, x1, y1 = design["die"]
    die_aspect = (x1 - x0) / (y1 - y0)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    problems = []
    if abs(utilization - target) > 1.0:
        problems.append(f"utilization {utilization:.1f}% against {target:.1f}%")
    # The outline is 4:1, and the ring's margin makes the core somewhat flatter.
    if abs(die_aspect - 4.0) > 0.01:
        problems.append(f"die aspect {die_aspect:.3f}:1 against 4:1")
    if not 4.0 <= aspect <= 4.5:
        problems.append(f"core aspect {aspect:.2f}:1, not between 4:1 and 4.5:1")
    if not (x0 < core[0] and y0 < core[1] and core[2] < x1 and core[3] < y1):
        problems.append("core reaches the die edge")
    return problems, (f"utilization {utilization:.1f}% of {core_area:.0f} um2, die "
                      f"{(x1 - x0) / design['dbu']:.3f} x {(y1 - y0) / design['dbu']:.3f} um at "
                      f"{die_aspect:.3f}:1, core at {aspect:.2f}:1")


def netlist_cell_area(path, macros):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    area = 0.0
    count = 0
    for cell in re.findall(r"^\s*([A-Za-z0-9_]+)\s+\\?\S+\s*\(", text, re.M):
        if cell in ("module",):
            continue
        if cell not in macros:
            raise Failed(f"{path}: cell {cell} is in no LEF")
        if macros[cell][2] == "BLOCK":
            continue
        area += macros[cell][0] * macros[cell][1]
        count += 1
    if count == 0:
        raise Failed(f"{path}: no standard cell found")
    return area


def check_memories(design, settings, macros, sites):
    dbu = design["dbu"]
    core = core_box(design, settings)
    boxes = macro_boxes(design, macros)
    site_width = round(sites["asap7sc7p5t"][0] * dbu)
    row_height = round(sites["asap7sc7p5t"][1] * dbu)
    m4_pitch = round(0.048 * dbu)
    channel = float(settings["MEMORY_CHANNEL_UM"]) * dbu
    problems = []
    for name, (x0, y0, x1, y1, orient, master) in sorted(boxes.items()):
        if orient not in ("N", "FN"):
            problems.append(f"{name} in {orient}, not R0 or MY")
            continue
        if (x0 - core[0]) % site_width or (y0 - core[1]) % row_height or (y0 - design["die"][1]) % m4_pitch:
            problems.append(f"{name} at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) is off the site, row or M4 grid")
        # The fakeram pins lie on its west edge in R0 and its east edge in MY.
        facing_east = orient == "FN"
        edge = x1 if facing_east else x0
        free = (core[2] - edge) if facing_east else (edge - core[0])
        for other, box in boxes.items():
            if other == name or not (box[1] < y1 and y0 < box[3]):
                continue
            gap = box[0] - edge if facing_east else edge - box[2]
            if gap >= 0:
                free = min(free, gap)
        if free < channel / 2:
            problems.append(f"{name} pins face {free / dbu:.1f} um of room")
    return problems, f"{len(boxes)} memories in R0 or MY on the grid, pins toward the logic"


def check_halos(floorplan, placed, settings, macros, sites):
    dbu = floorplan["dbu"]
    halo = round(float(settings["MACRO_HALO_UM"]) * dbu)
    row_min = float(settings["ROW_MIN_UM"]) * dbu
    keepouts = [grown(box[:4], halo) for box in macro_boxes(floorplan, macros).values()]
    problems = []
    for site, x, y, count_x, count_y, step_x, step_y in floorplan["rows"]:
        width = count_x * step_x
        box = (x, y, x + width, y + round(sites[site][1] * dbu))
        if width < row_min:
            problems.append(f"row at ({x / dbu:.3f}, {y / dbu:.3f}) is {width / dbu:.2f} um wide")
        if any(overlaps(box, keepout) for keepout in keepouts):
            problems.append(f"row at ({x / dbu:.3f}, {y / dbu:.3f}) enters a memory halo")
    inside = 0
    for name, master, where in placed["components"]:
        if master not in macros or macros[master][2] == "BLOCK" or not where:
            continue
        width, height = macros[master][0] * dbu, macros[master][1] * dbu
        centre = (where[0] + width / 2, where[1] + height / 2)
        if any(k[0] < centre[0] < k[2] and k[1] < centre[1] < k[3] for k in keepouts):
            inside += 1
    if inside:
        problems.append(f"{inside} placed cells lie inside a memory halo")
    return problems, f"rows and cells clear of {halo / dbu:.1f} um halos, rows at least {row_min / dbu:.0f} um"


def check_pins(design, corner_um, after_eco=False):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    corner = corner_um * dbu
    problems = []
    near = []
    checked = 0
    for name, layer, where, use in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if where is None:
            problems.append(f"pin {name} is not placed")
            continue
        x, y = where
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        if distances[edge] > dbu:
            edge = "inside"
        base = name.split("[")[0]
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], base)), None)
        if rule is None:
            problems.append(f"pin {name} has no side rule")
            continue
        checked += 1
        if edge != rule[1]:
            problems.append(f"pin {name} on the {edge} edge, wanted {rule[1]}")
        elif rule[2] == "center" and abs(x - (x0 + x1) / 2) > 2 * dbu:
            problems.append(f"pin {name} is {abs(x - (x0 + x1) / 2) / dbu:.1f} um off the middle")
        elif rule[2] == "east" and x < x0 + width / 2:
            problems.append(f"pin {name} lies in the west half")
        along = min(x - x0, x1 - x) if edge in ("north", "south") else min(y - y0, y1 - y)
        if along < corner and after_eco:
            near.append(name)
        elif along < corner:
            problems.append(f"pin {name} on the {edge} edge is {along / dbu:.3f} um from a die corner, "
                            f"under {corner_um:.2f} um")
        if layer not in SIGNAL_LAYERS:
            problems.append(f"pin {name} on {layer}")
    if checked == 0:
        problems.append("no signal pin found")
    if after_eco:
        return problems, (f"{checked} pins held to their edges and places; {len(near)} stand nearer than "
                          f"{corner_um:.2f} um to a die corner, which the ECO moves (judged on the final layout)")
    return problems, f"{checked} pins held to their edges, places and {corner_um:.2f} um from the die corners"


def check_scan(design, floorplan, placed_path, spread):
    problems = []
    plain = [f"{name} ({master})" for name, master, _ in design["components"] if PLAIN_FLOP.match(master)]
    no_twin = [name for name, master, _ in design["components"] if NO_TWIN_FLOP.match(master)]
    scan = sum(1 for _, master, _ in design["components"] if SCAN_FLOP.match(master))
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if scan == 0:
        problems.append("no scan flop")
    # Before buffering, every scan flop and clock gate takes SE from the scan_en port.
    enabled = floorplan["scan_enable_pins"]
    gates = [name for name, master, _ in floorplan["components"] if CLOCK_GATE.match(master)]
    flops = [name for name, master, _ in floorplan["components"] if SCAN_FLOP.match(master)]
    missing = [name for name in gates + flops if (name, "SE") not in enabled]
    if missing:
        problems.append(f"{len(missing)} SE pins are not on scan_en at the floorplan, such as {missing[0]}")

    stray = [name for name in no_twin if not RESET_STAGES.match(name)]
    if len(no_twin) != RESET_STAGE_COUNT or stray:
        problems.append(f"{len(no_twin)} flops without a scan twin, wanted the {RESET_STAGE_COUNT} reset-synchronizer "
                        f"stages: {' '.join(no_twin[:8])}")

    # The chains of the placed design, traced from scan_out back to scan_in
    try:
        netlist = scan_chains.DefNetlist(placed_path)
    except (OSError, scan_chains.NetlistError) as error:
        raise Failed(str(error))
    ports = {port for port in netlist.inputs | netlist.outputs if port.startswith(("scan_in[", "scan_out["))}
    wanted = {f"scan_{way}[{index}]" for way in ("in", "out") for index in range(SCAN_CHAINS)}
    if ports != wanted:
        problems.append(f"scan ports {' '.join(sorted(ports ^ wanted))} differ from the {SCAN_CHAINS} chains")
    summary, errors, scan_count = scan_chains.check(netlist, SCAN_CHAINS, SCAN_CLOCKS, SCAN_ENABLE)
    problems.extend(errors)
    lengths = {index: len(chain) for index, _, chain, _ in summary}
    clk_lengths = [lengths[index] for index in sorted(SCAN_CLOCKS[0][1]) if index in lengths]
    if len(clk_lengths) == len(SCAN_CLOCKS[0][1]) and max(clk_lengths) - min(clk_lengths) > spread:
        problems.append(f"clk chains hold {min(clk_lengths)} to {max(clk_lengths)} flops, more than {spread} apart")
    chained = sum(lengths.values())
    clk_range = f"{min(clk_lengths)} to {max(clk_lengths)}" if clk_lengths else "no"
    hclk_chain = next(iter(SCAN_CLOCKS[1][1]))
    return problems, (f"{len(lengths)} of {SCAN_CHAINS} chains traced, {chained} of {scan_count} scan flops on them, "
                      f"{clk_range} flops on each clk chain (at most {spread} apart), {lengths.get(hclk_chain, 0)} on the "
                      f"hclk chain; SE of each scan flop and clock gate on scan_en; {len(no_twin)} reset-synchronizer "
                      f"stages out of scan: {' '.join(no_twin)}")


def check_layers(design, settings):
    problems = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if high != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {high}, not M7")
    if low not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {low}")
    above = design["routed_layers"] & set(SUPPLY_ONLY_LAYERS)
    if above:
        problems.append(f"signal wires on {' '.join(sorted(above))}")
    return problems, f"signals on {low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the supply grid")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="open items, a row 'own:check_layout:NAME  reason' each")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference in flops between two clk chains")
    parser.add_argument("--pin-corners-after-eco", action="store_true",
                        help="count the pins near the die corners, which the ECO moves, without judging them")
    args = parser.parse_args()

    failures = 0
    try:
        pending = read_pending(args.pending) if args.pending else {}
        settings = read_config(args.config)
        for key in ("START_UTILIZATION", "CORE_AREA", "PIN_CORNER_UM", "MACRO_HALO_UM", "ROW_MIN_UM", "MEMORY_CHANNEL_UM"):
            if key not in settings:
                raise Failed(f"{args.config} sets no {key}")
        macros, sites = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        area = netlist_cell_area(args.netlist, macros)
        checks = [
            ("utilization", lambda: check_utilization(floorplan, settings, macros, area)),
            ("memories", lambda: check_memories(placed, settings, macros, sites)),
            ("halos", lambda: check_halos(floorplan, placed, settings, macros, sites)),
            ("pins", lambda: check_pins(placed, float(settings["PIN_CORNER_UM"]), args.pin_corners_after_eco)),
            ("scan", lambda: check_scan(placed, floorplan, args.placed, args.chain_spread)),
            ("layers", lambda: check_layers(placed, settings)),
        ]
    except (OSError, Failed, KeyError) as error:
        print(f"check_layout: FAIL: {error}")
        return 1

    unknown = sorted(set(pending) - {name for name, _ in checks})
    if unknown:
        print(f"check_layout: FAIL: {args.pending} lists checks that do not exist: {' '.join(unknown)}")
        return 1
    opened = 0
    for name, check in checks:
        try:
            problems, summary = check()
        except (Failed, KeyError, ZeroDivisionError) as error:
            problems, summary = [str(error)], "could not run"
        if problems and name in pending and summary != "could not run":
            opened += 1
            print(f"check_layout: {name}: OPEN: {summary}; listed: {pending[name]}")
        elif problems:
            failures += 1
            print(f"check_layout: {name}: FAIL: {summary}")
        elif name in pending:
            failures += 1
            print(f"check_layout: {name}: FAIL: passes, but {args.pending} still lists it")
        else:
            print(f"check_layout: {name}: PASS: {summary}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")
    print(f"{len(checks) - failures - opened} passed, {opened} open, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
