"""A layout that the drawing-grid check must fail: the partition's GDS with one Metal2 box drawn 1 nm off the
grid in its top cell, and that cell's first instance moved 1 nm to the east.

Usage: python grid_off.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.Box(1001, 1000, 1501, 1500))
for inst in top.each_inst():
    inst.transform(db.Trans(1, 0))
    break
layout.write(sys.argv[2])
