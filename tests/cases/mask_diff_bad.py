"""A copy of a merged GDS with one Metal5 box added to its top cell, which
the mask comparison must refuse when Metal5 may not change."""
import sys

import klayout.db as db

source, target, top = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
box = cell.bbox().center()
cell.shapes(layout.layer(67, 0)).insert(db.Box(box.x, box.y, box.x + 2000, box.y + 2000))
layout.write(target)
