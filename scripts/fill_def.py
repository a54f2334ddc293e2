"""Copies the final DEF with the metal fill of the merged GDS added as the
special wires of one grounded net, so that the extractor counts it."""
import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file", metavar="def")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--net", default="fill")
args = parser.parse_args()

# Fill layers of the kit, datatype 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL fill: {args.gds} has no cell {args.top}")

with open(args.def_file) as handle:
    lines = handle.readlines()
units = next((int(match[1]) for match in map(re.compile(r"^UNITS DISTANCE MICRONS (\d+)").match, lines) if match), None)
if units is None:
    sys.exit(f"FAIL fill: {args.def_file} gives no units")
scale = units * layout.dbu

# SHAPES
# The macros' own layouts are left out, since their abstracts stand for them
macros = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
rectangles = []
counts = collections.Counter()
areas = collections.Counter()
for name, number in METALS.items():
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    if macros:
        shapes.unselect_cells(macros)
    for polygon in db.Region(shapes).each():
        if not polygon.is_box():
            sys.exit(f"FAIL fill: a fill shape on {name} at {polygon.bbox()} is not a rectangle")
        box = polygon.bbox()
        rectangles.append(f"  + RECT {name} ( {round(box.left * scale)} {round(box.bottom * scale)} )"
                          f" ( {round(box.right * scale)} {round(box.top * scale)} )\n")
        counts[name] += 1
        areas[name] += box.area() * layout.dbu ** 2
if not rectangles:
    sys.exit(f"FAIL fill: {args.gds} holds no fill on datatype {FILL_DATATYPE}")
for name in METALS:
    print(f"fill {name:9s} {counts[name]:7d} shapes {areas[name]:10.0f} um2")

# DEF
net = [f"- {args.net}\n", *rectangles, "  + USE GROUND ;\n"]
output = []
added = False
for line in lines:
    match = re.match(r"^SPECIALNETS (\d+) ;", line)
    if match:
        line = f"SPECIALNETS {int(match[1]) + 1} ;\n"
    elif line.startswith("END SPECIALNETS"):
        output.extend(net)
        added = True
    elif line.startswith("NETS ") and not added:
        output.extend(["SPECIALNETS 1 ;\n", *net, "END SPECIALNETS\n"])
        added = True
    output.append(line)
if not added:
    sys.exit(f"FAIL fill: {args.def_file} has neither special nor signal nets")
with open(args.output, "w") as handle:
    handle.writelines(output)
print(f"fill: {len(rectangles)} shapes on net {args.net} in {args.output}")
