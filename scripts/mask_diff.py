"""Masks that differ between two merged GDS files of one block.

Cells are compared by name: each cell's own shapes layer by layer, and its
instances by child and placement. A layer whose shapes differ in a cell
changes its mask, and so does every layer of an instance that was added,
removed or moved. Layers are named, and joined into masks, by the kit's
layer map, so that the drawing, pin and fill datatypes of a metal count as
one mask. Any change on a mask that is not allowed fails.
"""
import argparse
import collections
import os
import sys

import klayout.db as db

# Datatypes that no mask is made from
NOT_A_MASK = {25}   # text


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} mask-diff: {text}")
    sys.exit(0 if passed else 1)


def read_layer_names(path):
    # Layer number to name from the kit's layer properties: <name>Metal1.drawing</name>
    # followed by <source>8/0</source>
    names = {}
    name = None
    with open(path) as properties:
        for line in properties:
            line = line.strip()
            if line.startswith("<name>"):
                name = line[len("<name>"):-len("</name>")].split(".")[0]
            elif line.startswith("<source>") and name:
                layer = line[len("<source>"):-len("</source>")].split("/")[0].split("@")[0]
                if layer.isdigit():
                    names.setdefault(int(layer), name)
                name = None
    return names


def read(path):
    if not os.path.isfile(path):
        verdict(False, f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        verdict(False, f"cannot read {path}: {error}")
    return layout


def cell_layers(layout, cell, memo):
    # Every layer that a cell holds, its children included
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {(layout.get_info(index).layer, layout.get_info(index).datatype)
             for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def instances(layout, cell):
    placed = collections.Counter()
    for instance in cell.each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of the released layout")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allow", nargs="*", default=[], help="masks that may change")
    args = parser.parse_args()

    names = read_layer_names(args.layers)
    if not names:
        verdict(False, f"no layer names in {args.layers}")
    start = read(args.start)
    final = read(args.final)

    def mask(layer):
        return names.get(layer[0], f"{layer[0]}/{layer[1]}")

    changed = collections.defaultdict(set)   # mask -> cells where it changed
    memo_start = {}
    memo_final = {}
    cells = {cell.name for cell in start.each_cell()} | {cell.name for cell in final.each_cell()}
    for name in sorted(cells):
        old = start.cell(name)
        new = final.cell(name)
        if old is None or new is None:
            # A cell of one file alone counts through the instances that place it
            continue

        layers = {(start.get_info(index).layer, start.get_info(index).datatype) for index in start.layer_indexes()}
        layers |= {(final.get_info(index).layer, final.get_info(index).datatype) for index in final.layer_indexes()}
        for layer in sorted(layers):
            if layer[1] in NOT_A_MASK:
                continue
            old_index = start.find_layer(*layer)
            new_index = final.find_layer(*layer)
            old_shapes = db.Region(old.shapes(old_index)) if old_index is not None else db.Region()
            new_shapes = db.Region(new.shapes(new_index)) if new_index is not None else db.Region()
            if not (old_shapes ^ new_shapes).is_empty():
                changed[mask(layer)].add(name)

        old_placed = instances(start, old)
        new_placed = instances(final, new)
        for child_name, transformation, size in (old_placed - new_placed) + (new_placed - old_placed):
            layout, memo = (start, memo_start) if (child_name, transformation, size) in old_placed else (final, memo_final)
            for layer in cell_layers(layout, layout.cell(child_name), memo):
                if layer[1] not in NOT_A_MASK:
                    changed[mask(layer)].add(f"{name} (instance of {child_name})")

    masks = sorted({mask(layer) for layout in (start, final) for index in layout.layer_indexes()
                    for layer in [(layout.get_info(index).layer, layout.get_info(index).datatype)]
                    if layer[1] not in NOT_A_MASK})
    for name in masks:
        where = sorted(changed.get(name, []))
        state = "changed" if where else "same"
        extra = f" in {', '.join(where[:3])}{' and more' if len(where) > 3 else ''}" if where else ""
        print(f"mask {name:12} {state}{extra}")
    refused = sorted(set(changed) - set(args.allow))
    allowed = sorted(set(changed) & set(args.allow))
    if refused:
        verdict(False, f"{len(refused)} masks changed that must not: {' '.join(refused)}")
    verdict(True, f"{len(allowed)} of {len(masks)} masks changed ({' '.join(allowed) or 'none'}), all allowed")


if __name__ == "__main__":
    main()
