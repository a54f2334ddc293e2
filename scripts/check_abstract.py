"""Checks the block's LEF abstract: the die's size, every pin with its antenna
areas, the supply taps on TopMetal1 alone and nothing on TopMetal2."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=pathlib.Path)
parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
args = parser.parse_args()

SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

faults = []
try:
    lef = args.lef.read_text()
    design = args.def_file.read_text()
except OSError as error:
    sys.exit(f"FAIL abstract: {error}")

# OUTLINE
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", design, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design, re.M)
if not (size and units and die):
    sys.exit("FAIL abstract: no size in the LEF, or no die in the DEF")
width = (int(die[3]) - int(die[1])) / int(units[1])
height = (int(die[4]) - int(die[2])) / int(units[1])
if abs(float(size[1]) - width) > 0.001 or abs(float(size[2]) - height) > 0.001:
    faults.append(f"size {size[1]} x {size[2]} um against the die's {width} x {height}")

# PINS
pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S))
ports = int(re.search(r"^PINS (\d+) ;", design, re.M)[1])
if len(pins) != ports:
    faults.append(f"{len(pins)} pins against the DEF's {ports}")
inputs = outputs = 0
for name, body in pins.items():
    direction = re.search(r"DIRECTION (\w+)", body)
    use = re.search(r"USE (\w+)", body)
    layers = set(re.findall(r"LAYER (\w+) ;", body))
    if use and use[1] in ("POWER", "GROUND"):
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} on {', '.join(sorted(layers)) or 'no layer'}")
        continue
    if direction and direction[1] == "INPUT":
        inputs += 1
        if "ANTENNAGATEAREA" not in body:
            faults.append(f"input {name} has no gate area")
    elif direction and direction[1] == "OUTPUT":
        outputs += 1
        if "ANTENNADIFFAREA" not in body:
            faults.append(f"output {name} has no diffusion area")
    else:
        faults.append(f"pin {name} is {direction[1] if direction else 'without direction'}")
taps = {name: len(re.findall(r"^\s+PORT", pins[name], re.M)) for name in ("VDD", "VSS") if name in pins}
for name in ("VDD", "VSS"):
    if not taps.get(name):
        faults.append(f"no {name} taps")

# LAYERS
obstruction = re.search(r"^  OBS\n(.*?)^  END", lef, re.M | re.S)
blocked = sorted(set(re.findall(r"LAYER (\w+) ;", obstruction[1]))) if obstruction else []
if re.search(rf"LAYER {FREE_LAYER}\b", lef):
    faults.append(f"{FREE_LAYER} appears in the abstract")

print(f"abstract: {float(size[1])} x {float(size[2])} um, {inputs} inputs with gate area, {outputs} outputs with "
      f"diffusion area, {taps.get('VDD', 0)} VDD and {taps.get('VSS', 0)} VSS taps on {SUPPLY_LAYER}, "
      f"obstructions on {', '.join(blocked) or 'no layer'}")
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"FAIL abstract {args.lef}: {len(faults)} faults")
    sys.exit(1)
print(f"ok abstract {args.lef}")
