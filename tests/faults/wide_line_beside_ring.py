"""Deliberate test bug: a 10 um TopMetal2 line, 200 um long, 2.0 um beside the outer
south side of the core supply ring in the final GDS, which the wide-line space check
(TM2.bR) must catch.

Usage: $PYTHON_EXE wide_line_beside_ring.py GDS TOP (the GDS is written in place)
"""

import sys

import klayout.db as db

path, top_name = sys.argv[1:]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
layer = layout.find_layer(134, 0)
um = round(1 / layout.dbu)
# the ring's outer south side: the lowest TopMetal2 shape of the top cell that runs
# over 1,000 um east to west and is 10 um wide (the seal ring's is narrower)
sides = [box for box in (shape.bbox() for shape in top.shapes(layer).each()) if box.width() > 1000 * um and box.height() == 10 * um]
if not sides:
    sys.exit(f"no TopMetal2 ring side in {top_name}")
side = min(sides, key=lambda box: box.bottom)
middle = side.center().x
top.shapes(layer).insert(db.Box(middle - 100 * um, side.bottom - 12 * um, middle + 100 * um, side.bottom - 2 * um))
layout.write(path)
print(f"TopMetal2 line at ({middle / um:.2f}, {(side.bottom - 7 * um) / um:.2f}), 2.0 um below the ring side at y = {side.bottom / um:.2f}")
