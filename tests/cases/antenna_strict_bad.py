import os
import sys

import klayout.db as db

# Writes a small GDS that the strict antenna check must refuse. Three
# inverters each have a Metal2 plate on their input.
#   inv_far: 100 um2, a ratio of about 410, far over the allowance
#   inv_near: 50 um2, a ratio of about 210, over the rule but within the allowance
#   inv_late: 100 um2 with a diode that only Metal3 joins, which the kit's
#             own deck counts from Metal1 on and the strict copy does not
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(cells)
layout.dbu = 0.001
top = layout.create_cell("antenna_strict_bad")
METAL2, VIA1, VIA2, METAL3 = (10, 0), (19, 0), (29, 0), (30, 0)


def place(name, x):
    top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(x, 0)))


def box(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


def plate(x, area):
    # Via1 on the input pin (Metal1 at 0.31..0.625, 1.52..1.85), then a 1 um wide plate upwards
    box(VIA1, x + 0.37, 1.59, x + 0.56, 1.78)
    box(METAL2, x + 0.2, 1.5, x + 1.2, 1.5 + area)


place("sg13g2_inv_1", 0.0)
plate(0.0, 100.0)

place("sg13g2_inv_1", 20.0)
plate(20.0, 50.0)

place("sg13g2_inv_1", 40.0)
plate(40.0, 100.0)
place("sg13g2_antennanp", 45.0)
box(VIA1, 45.6, 2.29, 45.79, 2.48)
box(METAL2, 45.4, 2.2, 46.0, 4.0)
box(VIA2, 45.6, 3.6, 45.79, 3.79)
box(VIA2, 40.6, 90.0, 40.79, 90.19)
box(METAL3, 40.4, 3.5, 46.0, 4.0)
box(METAL3, 40.4, 3.5, 41.0, 90.5)

layout.write(sys.argv[1])
