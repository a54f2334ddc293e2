"""Writes a small GDS that the kit-drc check must refuse: two Metal2 lines
0.15 um apart, where the main deck's M2.b asks for 0.21, and a piece of
TopMetal2 fill 4.9 um wide, where the maximal deck's TM2Fil.a asks for 5.
It was written by hand from the kit's rule values."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kit_drc_bad")
metal2 = layout.layer(10, 0)
fill2 = layout.layer(134, 22)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


box(metal2, 10.0, 10.0, 20.0, 10.5)
box(metal2, 10.0, 10.65, 20.0, 11.15)
box(fill2, 30.0, 10.0, 34.9, 20.0)
layout.write(sys.argv[1])
