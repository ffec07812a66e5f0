# Copy of a hardened block's GDS for merging into the level above: the block's own via cells are
# renamed after the block. Both levels' DEF vias become cells named VIA_<via>, and a block via
# and a top via of one name but different shapes merge into one cell of both shapes.
import sys

import klayout.db as db

source, target, block = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{block}_{cell.name}"
        renamed += 1
layout.write(target)
print(f"gds: {renamed} via cells of {block} renamed in {target}")
