"""Judges the markers of the strict antenna deck. A metal ratio (Ant.b) up to
the allowance may stand; every other marker fails."""
import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", type=pathlib.Path)
parser.add_argument("--allow", type=float, required=True, help="highest cumulative metal ratio that may stand")
args = parser.parse_args()

# Cumulative ratio that each Ant.b layer is judged on
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL antenna-strict: cannot read {args.report}: {error}")
categories = sorted({element.findtext("name") for element in root.iter("category")} - {None})
if not any(name.startswith("Ant.b_") for name in categories):
    sys.exit(f"FAIL antenna-strict: {args.report} holds no Ant.b rule, so the deck did not run through")

# MARKERS
# A gate gets a marker on every layer from the first one over the rule, so
# each place is listed once, with its highest ratio.
counts = collections.Counter()
over = {}
standing = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    place = next((re.match(r"polygon: \(([-\d.]+),([-\d.]+)", text) for text in values if text.startswith("polygon")), None)
    where = f"({place[1]}, {place[2]})" if place else "(no shape)"
    counts[category] += 1
    layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
    if layer in CUMULATIVE:
        found = [re.search(r"float: ([-\d.eE+]+)", text) for text in values if f"[#{CUMULATIVE[layer]}]" in text]
        if not found or not found[0]:
            over[where, category] = (float("inf"), f"{category} at {where} has no ratio")
            continue
        ratio = float(found[0][1])
        kept = over if ratio > args.allow else standing
        if ratio > kept.get(where, (0.0, ""))[0]:
            kept[where] = (ratio, f"{category} ratio {ratio:.1f} at {where}")
    else:
        over[where, category] = (float("inf"), f"{category} at {where}")
standing = {where: entry for where, entry in standing.items() if where not in over}

# VERDICT
print(f"antenna-strict: {sum(counts.values())} markers in {len(categories)} rules"
      + "".join(f", {count} {name}" for name, count in sorted(counts.items())))
for ratio, line in sorted(standing.values(), reverse=True)[:10]:
    print(f"  within {args.allow:g}: {line}")
for ratio, line in sorted(over.values(), reverse=True)[:10]:
    print(f"  over: {line}")
if over:
    print(f"FAIL antenna-strict: {len(over)} gates over the allowance of {args.allow:g}")
    sys.exit(1)
print(f"ok antenna-strict: no marker over {args.allow:g}")
