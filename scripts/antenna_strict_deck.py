"""Writes the stricter copy of the kit's antenna deck: a diode counts for a
layer only where that layer or one below joins it to the gate."""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("deck", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()

text = args.deck.read_text()

# EDITS
# Each edit must match exactly once, or the kit's deck has changed under us.
edits = [
    # No net counts as protected as a whole
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # Each layer's ratio sees the diodes of the net as joined up to that layer
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # The copy runs from another folder and still needs the kit's rule values
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{args.deck.resolve().parent}'"),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL antenna deck: {count} matches of {old!r} in {args.deck}")
    text = text.replace(old, new)

args.output.write_text(text)
