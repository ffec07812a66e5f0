"""Layout picture from a shape list that flow/picture.tcl writes: one "kind x0 y0 x1 y1" a line, in um.

Cells are coloured by kind, so flops, clock gates, repair buffers and logic can be told apart."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow), drawing order
styles = {
    "die": (0xFFFFFF, 0x000000, 1),
    "core": (0xF4F4F4, 0xB0B0B0, 0),
    "blockage": (0xF0E0C0, 0xD0B080, 0),
    "macro": (0xC8D8F0, 0x4060A0, 0),
    "block": (0xD8E8D0, 0x408040, 0),
    "tap": (0xD0D0D0, 0xD0D0D0, 0),
    "logic": (0x909090, 0x909090, 0),
    "buffer": (0xE0A020, 0xE0A020, 0),
    "flop": (0x2060D0, 0x2060D0, 0),
    "clock_gate": (0xD02020, 0xD02020, 0),
    "pin": (0xC00000, 0xC00000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
with open(args.shapes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, (fill, frame, pattern) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.name = kind
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
