"""Runs the kit's main and maximal KLayout decks over a whole layout, tile by
tile, with the SRAM macros' own shapes in it.

Sign-off's decks read each of the kit's macros as a black box, and over
10,000 cells its release leaves the maximal deck out. This check covers both:
it cuts the GDS into tiles of --tile um that overlap by --margin um, runs both
decks unchanged and flat on each cut in a pool of --jobs single-threaded
runs, and
counts each marker in the one tile whose own part (without the overlap) holds
the marker's centre. Markers in the overlap are the cut's own edges and are
left to the neighbouring tile. No rule of the two decks reaches further than
the 30 um overlap. Each macro master is also checked alone: a marker inside a
macro that the same deck finds at the same place in the macro alone is the
kit's own layout, and is listed but not counted.

    python3 scripts/kit_drc_tiles.py GDS --top TOP --out DIR [--jobs 12]

DIR gets the cuts, each deck's report and log, and summary.txt. The exit code
is 0 only if every run ended, every report was read and no marker was found.
"""
import argparse
import collections
import concurrent.futures
import math
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECKS = {
    "main": "klayout/tech/drc/ihp-sg13g2.drc",
    "maximal": "klayout/tech/drc/rule_decks/sg13g2_maximal.drc",
}
CUT_TOP = "tile"


def tiles_of(area, die, size, margin):
    """Yields (name, own box, cut box) for a grid of tiles over the area, each
    cut within the die."""
    columns = max(1, math.ceil(area.width() / size))
    rows = max(1, math.ceil(area.height() / size))
    width = area.width() / columns
    height = area.height() / rows
    for row in range(rows):
        for column in range(columns):
            own = db.DBox(area.left + column * width, area.bottom + row * height,
                          area.left + (column + 1) * width, area.bottom + (row + 1) * height)
            cut = own.enlarged(margin, margin) & die
            yield f"r{row}c{column}", own, cut


def write_cuts(layout, top, tiles, folder):
    paths = {}
    for name, _own, cut in tiles:
        index = layout.clip(top.cell_index(), cut)
        layout.cell(index).name = CUT_TOP
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        path = os.path.join(folder, f"{name}.gds")
        layout.write(path, options)
        paths[name] = path
        layout.cell(index).name = f"done_{name}"
    return paths


def write_macros(layout, top, prefix, folder):
    """Each macro master of the top alone, in a GDS of its own whose top cell
    is named as the cuts' are, and the transformation of each instance."""
    paths = {}
    placed = collections.defaultdict(list)
    for instance in top.each_inst():
        master = instance.cell
        if not master.name.startswith(prefix):
            continue
        for element in range(instance.size()) if instance.is_regular_array() else [None]:
            if element is not None:
                raise SystemExit(f"FAIL kit-drc: macro {master.name} is placed as an array")
        placed[master.name].append(instance.dcplx_trans)
        if master.name not in paths:
            holder = db.Layout()
            holder.dbu = layout.dbu
            copy = holder.create_cell(CUT_TOP)
            copy.copy_tree(master)
            path = os.path.join(folder, f"macro_{master.name}.gds")
            holder.write(path)
            paths[master.name] = path
    return paths, placed


def box_key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def run_deck(kit, deck, cut, folder, name, timeout):
    report = os.path.join(folder, f"{name}.{deck}.lyrdb")
    log = os.path.join(folder, f"{name}.{deck}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", os.path.join(kit, DECKS[deck]),
               "-rd", f"input={cut}", "-rd", f"topcell={CUT_TOP}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "threads=1", "-rd", "run_mode=flat"]
    env = dict(os.environ, KLAYOUT_PATH=os.path.join(kit, "klayout"))
    started = time.time()
    try:
        done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=timeout, text=True)
    except subprocess.TimeoutExpired:
        return name, deck, report, f"timed out after {timeout} s", time.time() - started
    if done.returncode != 0:
        return name, deck, report, f"exit {done.returncode}: {done.stdout.strip().splitlines()[-1:]}", time.time() - started
    if not os.path.isfile(report):
        return name, deck, report, "no report written", time.time() - started
    return name, deck, report, "", time.time() - started


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def markers(report, own=None):
    """(rule, description, box) of each marker whose centre lies in the tile's
    own box, or of every marker without one. The own box is half open, so a
    centre on a shared side counts once."""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        box = db.DBox()
        for value in item.each_value():
            shape_box = value_box(value)
            if shape_box is None:
                raise ValueError(f"{report}: a marker of {category.name()} holds a value of an unread kind")
            box += shape_box
        if box.empty():
            raise ValueError(f"{report}: a marker of {category.name()} has no shape")
        cell = database.cell_by_id(item.cell_id())
        if cell.name() != CUT_TOP:
            raise ValueError(f"{report}: a marker of {category.name()} lies in cell {cell.qname()}, not in the flat top")
        centre = box.center()
        if own is None or (own.left <= centre.x < own.right and own.bottom <= centre.y < own.top):
            found.append((category.name().strip("'"), category.description, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=400.0, help="um")
    parser.add_argument("--margin", type=float, default=30.0, help="um")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one deck on one tile")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_", help="masters of the kit's macros")
    parser.add_argument("--area", help="x1,y1,x2,y2 in um: tiles over this part of the die only, for a trial")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech"))
    args = parser.parse_args()

    failures = []
    if not os.path.isfile(args.gds):
        print(f"FAIL kit-drc: no GDS at {args.gds}")
        return 1
    decks = args.decks.split(",")
    for deck in decks:
        if deck not in DECKS or not os.path.isfile(os.path.join(args.kit, DECKS[deck])):
            print(f"FAIL kit-drc: no deck {deck} in {args.kit}")
            return 1
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL kit-drc: no cell {args.top} in {args.gds}")
        return 1
    die = top.dbbox()
    area = die & db.DBox(*[float(value) for value in args.area.split(",")]) if args.area else die
    tiles = list(tiles_of(area, die, args.tile, args.margin))
    macro_paths, macro_places = write_macros(layout, top, args.macro_prefix, args.out)
    cuts = write_cuts(layout, top, tiles, args.out)
    del layout
    own_boxes = {name: own for name, own, _cut in tiles}
    print(f"kit-drc: {os.path.basename(args.gds)}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{len(tiles)} tiles of {area.width() / math.ceil(area.width() / args.tile):.1f} x "
          f"{area.height() / math.ceil(area.height() / args.tile):.1f} um with {args.margin:.0f} um overlap, "
          f"{len(macro_paths)} macro masters alone, decks {', '.join(decks)}, {args.jobs} jobs", flush=True)

    seconds = collections.Counter()
    results = {}
    jobs = [(deck, f"macro_{master}", path) for deck in reversed(decks) for master, path in macro_paths.items()]
    jobs += [(deck, name, cuts[name]) for deck in reversed(decks) for name in cuts]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, args.kit, deck, path, args.out, name, args.timeout) for deck, name, path in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, deck, report, error, spent = future.result()
            seconds[deck] += spent
            if error:
                failures.append(f"{deck} deck on {name}: {error}")
                continue
            try:
                results[(deck, name)] = markers(report, own_boxes.get(name))
            except (ValueError, RuntimeError) as problem:
                failures.append(f"{deck} deck on {name}: report not read ({problem})")

    # A marker inside a macro that the same deck finds at the same place in
    # that macro alone belongs to the kit's macro layout: listed, not counted.
    alone = collections.defaultdict(set)
    for master in macro_paths:
        for deck in decks:
            for rule, _description, box in results.get((deck, f"macro_{master}"), []):
                alone[(deck, master)].add(box_key(rule, box))
    counts = collections.Counter()
    kit_counts = collections.Counter()
    descriptions = {}
    places = collections.defaultdict(list)
    for (deck, name), found in results.items():
        if name.startswith("macro_"):
            continue
        for rule, description, box in found:
            descriptions[(deck, rule)] = description
            own_macro = False
            for master, placements in macro_places.items():
                for trans in placements:
                    if box_key(rule, trans.inverted() * box) in alone[(deck, master)]:
                        own_macro = True
            if own_macro:
                kit_counts[(deck, rule)] += 1
            else:
                counts[(deck, rule)] += 1
                places[(deck, rule)].append(box.center())

    lines = [f"kit-drc on {args.gds} (top {args.top}), {len(tiles)} tiles"
             f"{f' over {area} um only' if args.area else ''}, "
             f"deck time {', '.join(f'{deck} {seconds[deck] / 60:.0f} min' for deck in decks)}"]
    for (deck, rule), count in sorted(kit_counts.items()):
        lines.append(f"{deck:8s} {rule:14s} {count:6d}  in a macro, as in that macro alone (the kit's layout, not counted): "
                     f"{descriptions[(deck, rule)]}")
    for (deck, rule), count in sorted(counts.items()):
        where = "; ".join(f"({point.x:.3f}, {point.y:.3f})"
                          for point in sorted(places[(deck, rule)], key=lambda point: (point.x, point.y))[:5])
        lines.append(f"{deck:8s} {rule:14s} {count:6d}  {descriptions[(deck, rule)]}  at {where}")
    for failure in failures:
        lines.append(f"not run: {failure}")
    total = sum(counts.values())
    passed = not failures and total == 0
    lines.append(f"{'PASS' if passed else 'FAIL'} kit-drc: {total} markers in {len(counts)} rules"
                 f"{f', {len(failures)} runs failed' if failures else ''}")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
