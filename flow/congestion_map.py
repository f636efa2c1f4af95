# ==============================================================================
# congestion_map.py : global-route overflow map with the center line
# ==============================================================================
# Run by KLayout: klayout -zz -r congestion_map.py -rd def_file=... -rd report=...
# -rd lefs="..." -rd out=... The router's heat map stays empty once a route ends
# with overflow, so the overflowing gcells of its report are drawn here instead,
# over the die, the memories and the center line.
import re

import pya

RATIO_BINS = [(1.00, 0xffe066), (1.20, 0xff9933), (1.40, 0xe0301e)]


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files.split():
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"CLASS\s+BLOCK", body):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    memories = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            memories.append((name.split(".")[0], int(x) / dbu, int(y) / dbu, width, height))
    return die, memories


def read_report(path):
    cells = []
    with open(path) as report:
        text = report.read()
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        ratio = int(usage) / max(int(capacity), 1)
        cells.append((ratio, float(x0), float(y0), float(x1), float(y1)))
    return cells


def box(layout, x0, y0, x1, y1):
    dbu = layout.dbu
    return pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))


sizes = macro_sizes(lefs)
die, memories = read_def(def_file, sizes)
cells = read_report(report)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
memory_layer = layout.layer(2, 0)
line_layer = layout.layer(3, 0)
bin_layers = [layout.layer(10 + index, 0) for index in range(len(RATIO_BINS))]

top.shapes(outline).insert(box(layout, *die))
for name, x, y, width, height in memories:
    top.shapes(memory_layer).insert(box(layout, x, y, x + width, y + height))
    top.shapes(memory_layer).insert(pya.Text(name, pya.Trans(pya.Trans.R90, int((x + width / 2) / layout.dbu),
                                                              int((y + height / 2) / layout.dbu))))
for ratio, x0, y0, x1, y1 in cells:
    index = max(i for i, (low, _) in enumerate(RATIO_BINS) if ratio >= low) if ratio >= RATIO_BINS[0][0] else None
    if index is not None:
        top.shapes(bin_layers[index]).insert(box(layout, x0, y0, x1, y1))
center = (die[0] + die[2]) / 2
top.shapes(line_layer).insert(box(layout, center - 0.6, die[1], center + 0.6, die[3]))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3")
for layer, color, fill in [(outline, 0x404040, False), (memory_layer, 0x8fbc8f, True)] + \
        [(layer, color, True) for layer, (_, color) in zip(bin_layers, RATIO_BINS)] + [(line_layer, 0x1f3fbf, True)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, int(2400 * (die[3] - die[1]) / (die[2] - die[0])) + 40)

total = sum(1 for ratio, *_ in cells if ratio >= 1.0)
print(f"congestion_map: {total} overflowing gcells drawn, center line at {center:.3f} um")
