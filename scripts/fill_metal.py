"""Density fill and pin copies on the routed GDS, run as klayout -b -r with
-rd input=, output= and top=, and tm2_cell= for TopMetal2 fill in a cell of its own."""
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# LAYERS
ACTIV, GATPOLY, TRANS = 1, 5, 26
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
macro_instances = [instance for instance in top_cell.each_inst() if instance.cell_index in macro_cells]


def shapes(number, datatype=0):
    """Shapes of the layer outside the macros, flattened and merged."""
    iterator = top_cell.begin_shapes_rec(layer(number, datatype))
    if macro_cells:
        iterator.unselect_cells(macro_cells)
    region = pya.Region(iterator)
    region.merge()
    return region


macro_area_cache = {}


def macro_area(number):
    """Drawn area of the layer inside the macros, one flattening for each kind of macro."""
    total = 0.0
    for instance in macro_instances:
        key = (instance.cell_index, number)
        if key not in macro_area_cache:
            region = pya.Region(instance.cell.begin_shapes_rec(layer(number)))
            region.merge()
            macro_area_cache[key] = region.area() * dbu * dbu
        total += macro_area_cache[key]
    return total


def area_um2(region):
    return region.area() * dbu * dbu


# OUTLINES
die = pya.Region(top_cell.bbox())
die_box = die.bbox()
die_area = area_um2(die)
inside_die = die.sized(-um(1.0))

macro_boxes = pya.Region()
for instance in macro_instances:
    macro_boxes.insert(instance.bbox())
macro_boxes.merge()

# TopMetal2 belongs to the chip along the north and south edges, where its
# straps come down to our taps, so the whole margin band stays clear there.
corridor = um(30.24)
top_metal2_corridors = pya.Region()
top_metal2_corridors.insert(pya.Box(die_box.left, die_box.top - corridor, die_box.right, die_box.top))
top_metal2_corridors.insert(pya.Box(die_box.left, die_box.bottom, die_box.right, die_box.bottom + corridor))


def fill(name, target, free, tiles, holder=None):
    """Fills the free region with boxes on a regular grid, each smaller size
    taking what the larger one left, and returns the filled area. The boxes
    go into the top cell, or into the holder cell, which the top cell then
    places once."""
    into = holder or top_cell
    for index, (width, height, space) in enumerate(tiles):
        fill_cell = layout.create_cell(f"fill_{name}_{index}")
        fill_cell.shapes(layer(target, FILL_DATATYPE)).insert(pya.Box(0, 0, um(width), um(height)))
        remaining = pya.Region()
        into.fill_region(free, fill_cell.cell_index(), fill_cell.bbox().enlarged(um(space / 2), um(space / 2)),
                             pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                             die_box.p1, remaining, pya.Vector(um(space / 2), um(space / 2)))
        free = remaining
    if holder:
        top_cell.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    filled = pya.Region(top_cell.begin_shapes_rec(layer(target, FILL_DATATYPE)))
    return area_um2(filled)


def report(name, drawn_area, fill_area):
    print(f"fill {name:9s} drawn {100 * drawn_area / die_area:5.1f}%  fill {100 * fill_area / die_area:5.1f}%"
          f"  total {100 * (drawn_area + fill_area) / die_area:5.1f}%", flush=True)


# ACTIV AND GATPOLY
# The cells, decap and macros already cover more than the kit asks of
# Activ and GatPoly, so only the figures are printed.
for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    report(name, area_um2(shapes(number)) + macro_area(number), 0.0)

# METAL1 TO METAL5
# The macros draw Metal1 to Metal4 to their edges, so those layers are not
# filled over them. Metal5 runs over the macros and is filled there too.
# Metal2 needs the densest tiles: an 800 um window over the east macros
# came out at 24.4% with 4.8 um tiles, under the 25% floor.
metal_tiles = {
    "Metal1": [(4.0, 4.0, 1.2)],
    "Metal2": [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6)],
    "Metal3": [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6)],
    "Metal4": [(5.0, 5.0, 0.6), (2.0, 2.0, 0.6)],
    "Metal5": [(4.8, 4.8, 0.8), (2.0, 2.0, 0.8)],
}
trans = shapes(TRANS).sized(um(1.0))
for name, number in METALS.items():
    drawn = shapes(number)
    keepout = drawn.sized(um(0.45)) + trans
    if name != "Metal5":
        keepout += macro_boxes.sized(um(0.45))
    filled = fill(name, number, inside_die - keepout, metal_tiles[name])
    report(name, area_um2(drawn) + macro_area(number), filled)

# TOPMETAL1 AND TOPMETAL2
# Each fill piece is 5 x 10 um, the kit's smallest filler width (TM1Fil.a,
# TM2Fil.a) by its largest (TM1Fil.a1, TM2Fil.a1). Given tm2_cell, TopMetal2
# fill goes into a cell of that name, so that the chip can drop it in one
# step.
tm2_cell = globals().get("tm2_cell", "")
for name, number in TOP_METALS.items():
    drawn = shapes(number)
    keepout = drawn.sized(um(3.0))
    holder = None
    if name == "TopMetal2":
        keepout += top_metal2_corridors
        if tm2_cell:
            holder = layout.create_cell(tm2_cell)
    filled = fill(name, number, inside_die - keepout, [(5.0, 10.0, 3.0)], holder)
    report(name, area_um2(drawn) + macro_area(number), filled)

# PINS
# Pin shapes on datatype 16 are copied to 20, where the decks look for them.
# The kit's own stream puts pins on datatype 2, so this finds none there.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    for cell in layout.each_cell():
        for shape in cell.shapes(source).each():
            cell.shapes(target).insert(shape)
            copied += 1
print(f"fill pins: {copied} shapes copied from datatype 16 to 20")

layout.write(output)  # noqa: F821
