#!/usr/bin/env python3
"""Compare the supply tap pins of a DEF with power.sources of the sign-off configuration."""
import re
import sys
import tomllib

def_file, config_file = sys.argv[1], sys.argv[2]

# TAP PINS
taps = {}
units = 1000.0
net = None
layer = None
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
        if match:
            net = match.group(2) if match.group(2) in ("VDD", "VSS") else None
        if net is None:
            continue
        match = re.search(r"\+ LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            taps.setdefault(net, []).append([layer, int(match.group(1)) / units, int(match.group(2)) / units])
        if line.strip().startswith("END PINS"):
            break

# SOURCES
# The configuration and every file it includes may list the sources, and all
# that do must agree, as sign-off reads them together.
listings = []
pending = [config_file]
while pending:
    path = pending.pop(0)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "sources" in config.get("power", {}):
        listings.append((path, config["power"]["sources"]))
    included = config.get("include", [])
    pending += [included] if isinstance(included, str) else included

failures = 0
if not listings:
    print(f"power sources: none listed in {config_file} or its includes")
    sys.exit(1)
sources = listings[0][1]
for path, other in listings[1:]:
    if other != sources:
        print(f"power sources: {path} differs from {listings[0][0]}")
        failures += 1
for name in ("VDD", "VSS"):
    found = sorted(taps.get(name, []), key=lambda tap: (tap[2], tap[1]))
    listed = sorted(sources.get(name, []), key=lambda tap: (tap[2], tap[1]))
    text = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in found)
    same = len(found) == len(listed) and all(
        a[0] == b[0] and abs(a[1] - b[1]) < 0.01 and abs(a[2] - b[2]) < 0.01 for a, b in zip(found, listed))
    print(f"power sources {name}: {'as listed' if same else 'DIFFER from the configuration'}")
    if not same:
        print(f"  sources.{name} = [{text}]")
        failures += 1
sys.exit(1 if failures else 0)
