import sys

import klayout.db as db

source, damaged, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds fault: {source} holds no cell {top_name}")

# one M7 strap piece at the middle of the die, which lies in the reserved band
centre = top.bbox().center()
half = round(0.5 / layout.dbu)
top.shapes(layout.layer(70, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(damaged)
print(f"gds fault: one M7 shape at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um in {damaged}")
