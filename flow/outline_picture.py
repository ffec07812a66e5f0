"""Outline picture of a level's final DEF: macros and slices by name over the cell density."""
import argparse
import math
import re

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--run", help="run number for the title")
args = parser.parse_args()

# master class and size from the LEFs
masters = {}
for path in args.lefs:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", name]:
                name = None

# Die and placed components. Only the header and the COMPONENTS section are read, so the
# wiring of a routed DEF is never parsed.
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
units = 1000.0
design = "?"
die = None
components = []
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if line.startswith("DESIGN"):
            design = words[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = float(words[3])
        elif line.startswith("DIEAREA"):
            points = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif line.startswith("COMPONENTS"):
            break
    statement = ""
    for line in handle:
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not statement.rstrip().endswith(";"):
            continue
        match = placement.search(statement)
        statement = ""
        if match:
            instance, master, x, y, orientation = match.groups()
            instance = instance.replace("\\", "")
            components.append((instance, master, float(x) / units, float(y) / units, orientation))
if die is None or not components:
    raise SystemExit(f"{args.def_file}: no DIEAREA or no placed components")
missing = sorted({master for _, master, *_ in components if master not in masters})
if missing:
    raise SystemExit(f"no LEF gives the size of {', '.join(missing[:5])}")

# blocks, and cells for the density; fillers, decaps and taps say nothing about density
blocks = []
cell_x, cell_y, cell_area = [], [], []
for instance, master, x, y, orientation in components:
    kind = masters[master]["class"]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if kind.startswith("BLOCK"):
        blocks.append((instance, master, db.DBox(x, y, x + width, y + height)))
    elif kind.split()[:1] == ["CORE"] and kind not in ("CORE SPACER", "CORE WELLTAP"):
        cell_x.append(x + width / 2)
        cell_y.append(y + height / 2)
        cell_area.append(width * height)


# search macros by field and level, bitmap macros by field and word, on two lines
def label(instance):
    search = re.search(r"g_field\[(\d+)\].*u_level(\d+)", instance)
    bitmap = re.search(r"g_field\[(\d+)\]\.g_word\[(\d+)\]", instance)
    if search:
        return f"f{search[1]}\nL{search[2]}"
    if bitmap:
        return f"f{bitmap[1]}\nw{bitmap[2]}"
    return instance


# Picture frame: the die with a margin at the sides, a title line above and the key below
margin = 0.02 * die.width()
um_per_px = (die.width() + 2 * margin) / args.width
frame = db.DBox(die.left - margin, die.bottom - 48 * um_per_px, die.right + margin, die.top + 36 * um_per_px)
height_px = round(frame.height() / um_per_px)

# kind: fill, frame, dither pattern (0 solid, 1 hollow, 3 sparse dots), frame width
styles = {}
density_levels = 8
for level in range(1, density_levels + 1):
    grey = round(244 - 112 * level / density_levels)
    styles[f"density{level}"] = (grey * 0x10101, grey * 0x10101, 0, 0)
styles.update({
    "region": (0xC08010, 0xC08010, 3, 0),
    "slice": (0xDCEBD4, 0x3C7A3C, 0, 1),
    "macro": (0xCCDAF0, 0x3C5A9A, 0, 1),
    "die": (0xFFFFFF, 0x000000, 1, 1),
    "bar": (0x000000, 0x000000, 0, 0),
    "region_text": (0x000000, 0x8A5A00, 0, 0),
    "text": (0x000000, 0x202020, 0, 0),
})
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}


def box(kind, shape):
    top.shapes(layers[kind]).insert(shape)


def text(string, x, y, align=db.HAlign.HAlignCenter, kind="text"):
    item = db.DText(string, x, y)
    item.halign = align
    item.valign = db.VAlign.VAlignCenter
    top.shapes(layers[kind]).insert(item)


# cell area per bin, in eight shades; the bins along the north and east edges are cut short
bin_um = die.width() / 120
x_edges = np.minimum(die.left + bin_um * np.arange(math.ceil(die.width() / bin_um) + 1), die.right)
y_edges = np.minimum(die.bottom + bin_um * np.arange(math.ceil(die.height() / bin_um) + 1), die.top)
area = np.histogram2d(cell_x, cell_y, bins=(x_edges, y_edges), weights=cell_area)[0]
density = area / np.outer(np.diff(x_edges), np.diff(y_edges))
shade = np.minimum(np.ceil(density * density_levels), density_levels).astype(int)
for column, row in zip(*np.nonzero(shade)):
    shape = db.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
    box(f"density{shade[column, row]}", shape)

# Spine and result region, from where the slices stand: the spine is the band between the north
# and the south slices, and the result region lies east of them. The result region is too narrow
# for its name, which stands above it.
slices = [shape for _, master, shape in blocks if not master.startswith("fakeram")]
if slices:
    north = [shape for shape in slices if shape.center().y > die.center().y]
    south = [shape for shape in slices if shape.center().y <= die.center().y]
    west = min(shape.left for shape in slices)
    east = max(shape.right for shape in slices)
    result = db.DBox(east, die.bottom, die.right, die.top)
    if result.width() > 0:
        box("region", result)
        text("result region", die.right, die.top + 18 * um_per_px, db.HAlign.HAlignRight, "region_text")
    if north and south:
        spine = db.DBox(west, max(shape.top for shape in south), east, min(shape.bottom for shape in north))
        if spine.height() > 0:
            box("region", spine)
            first = min(north, key=lambda shape: shape.left)
            text("spine", first.center().x, spine.center().y, kind="region_text")

# macros and slices with their labels
for instance, master, shape in blocks:
    box("macro" if master.startswith("fakeram") else "slice", shape)
    text(label(instance), shape.center().x, shape.center().y)
box("die", die)

# title above the die, scale bar and density key below
title = f"{design}, {die.width():.3f} x {die.height():.3f} um, routed"
if args.run:
    title += f", run {args.run}"
text(title, die.left, die.top + 18 * um_per_px, db.HAlign.HAlignLeft)
scale = 10 ** math.floor(math.log10(die.width() / 5))
scale *= max(step for step in (1, 2, 5) if step * scale <= die.width() / 5)
bar_y = die.bottom - 26 * um_per_px
box("bar", db.DBox(die.left, bar_y - 2 * um_per_px, die.left + scale, bar_y + 2 * um_per_px))
for x in (die.left, die.left + scale):
    box("bar", db.DBox(x - um_per_px, bar_y - 8 * um_per_px, x + um_per_px, bar_y + 8 * um_per_px))
text(f"{scale:g} um", die.left + scale + 10 * um_per_px, bar_y, db.HAlign.HAlignLeft)
key_x = die.right - (80 + 16 * density_levels) * um_per_px
for level in range(1, density_levels + 1):
    x = key_x + 16 * (level - 1) * um_per_px
    box(f"density{level}", db.DBox(x, bar_y - 8 * um_per_px, x + 14 * um_per_px, bar_y + 8 * um_per_px))
text("cell density  0", key_x - 8 * um_per_px, bar_y, db.HAlign.HAlignRight)
text("100 %", die.right, bar_y, db.HAlign.HAlignRight)

# The view's bitmap font is the only one with lower case that stays legible at this size. A
# resolution of 0.5 draws it, and every frame, twice as large as on screen.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-point-mode", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, (fill, frame_color, pattern, width) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@1"
    props.fill_color = fill
    props.frame_color = frame_color
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.save_image_with_options(args.png, args.width, height_px, 0, 1, 0.5, frame, False)
print(f"outline picture: {args.png}, {len(blocks)} blocks, {len(cell_area)} cells, {bin_um:.2f} um bins")
