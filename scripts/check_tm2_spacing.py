import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
NEAREST_REPORTED = 50.0   # um, how far we look for the closest wide-line run


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} tm2-spacing: {text}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, where the file holds more than one")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="um, a line wider than this is wide")
    parser.add_argument("--run", type=float, default=50.0, help="um, parallel run beyond which the rule applies")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        verdict(False, f"no GDS at {args.gds}")

    # Only TopMetal2 and the inductor marker are read, to keep a full chip GDS fast
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(*TOPMETAL2), 0)
    layers.map(db.LayerInfo(*INDUCTOR), 1)
    options.layer_map = layers
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        verdict(False, f"cannot read {args.gds}: {error}")

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            verdict(False, f"no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            verdict(False, f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])

    def shapes(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    metal = shapes(TOPMETAL2).merged()
    if metal.is_empty():
        verdict(True, f"no TopMetal2 in {top.name} ({os.path.basename(args.gds)})")
    inductor = shapes(INDUCTOR)

    # Wide parts survive a shrink by half the width and the grow back
    dbu = layout.dbu
    half_width = int(round(args.width / 2 / dbu))
    wide = (metal - inductor).sized(-half_width).sized(half_width)
    if wide.is_empty():
        verdict(True, f"{metal.count()} TopMetal2 shapes, none wider than {args.width:g} um")

    # Edges of any TopMetal2 shape facing a wide part over more than the run length
    run = int(round(args.run / dbu)) + 1
    nearby = metal.separation_check(wide, int(round(NEAREST_REPORTED / dbu)), False,
                                    db.Metrics.Euclidian, None, run, None)
    pairs = sorted(nearby.each(), key=lambda pair: pair.distance())
    errors = [pair for pair in pairs if pair.distance() * dbu < args.space - dbu / 2]
    for pair in errors[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

    if pairs:
        nearest = f"closest wide-line run {pairs[0].distance() * dbu:.2f} um"
    else:
        nearest = f"no wide-line run within {NEAREST_REPORTED:g} um"
    verdict(not errors,
            f"TM2.bR faults {len(errors)}, {nearest} (space {args.space:g} um beside lines over "
            f"{args.width:g} um wide for runs over {args.run:g} um; {metal.count()} TopMetal2 shapes in {top.name})")

if __name__ == "__main__":
    main()
