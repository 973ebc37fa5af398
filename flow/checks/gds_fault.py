import sys

import klayout.db as db

source, damaged, top_name, black_box = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds fault: {source} holds no cell {top_name}")

# one M7 strap piece at the middle of the die, which lies in the reserved band
centre = top.bbox().center()
half = round(0.5 / layout.dbu)
top.shapes(layout.layer(70, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# a drawn M4 shape in an SRAM cell, which must stay empty
sram = layout.cell(black_box)
if sram is None:
    sys.exit(f"gds fault: {source} holds no cell {black_box}")
sram.shapes(layout.layer(40, 0)).insert(db.Box(0, 0, half, half))

layout.write(damaged)
print(f"gds fault: one M7 shape at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um and one M4 shape in {black_box} in {damaged}")
