import sys

import klayout.db as db

# Writes a small GDS that the TopMetal2 spacing check must refuse. A 10 um
# strap has a 3 um line beside it at 4 um for 100 um, which breaks the rule.
# Three pairs that keep the rule are drawn too. They are the same gap over a
# 40 um run, two 4 um lines 3 um apart, and a second strap 6 um from the first.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_bad")
metal = layout.layer(134, 0)


def box(left, bottom, right, top_edge):
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))


box(0, 0, 10, 200)
box(14, 20, 17, 120)
box(-8, 140, -4, 180)
box(100, 0, 104, 200)
box(107, 0, 111, 200)
box(16, 150, 26, 400)

layout.write(sys.argv[1])
