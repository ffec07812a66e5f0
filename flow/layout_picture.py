"""Picture of a level's final GDS: the routing layers M2 to M7 in the kit's colours, seen whole."""
import os
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# routing metals only; the implant, well and fill layers hide everything else
shown = {20, 30, 40, 50, 60, 70}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in shown
    iterator.next()
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
