#!/usr/bin/env python3
"""Write a design file and sign-off configuration that run chosen bench runs on a copy of the sources."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--source", required=True, help="source folder named in both files")
parser.add_argument("--copy", required=True, help="folder that holds the copy, and receives both files")
parser.add_argument("--name", required=True)
parser.add_argument("--plusargs", nargs="+", required=True)
args = parser.parse_args()

source = args.source.rstrip("/") + "/"
copy = pathlib.Path(args.copy)
design_text = pathlib.Path(args.design).read_text()
if source not in design_text:
    raise SystemExit(f"{args.design} names no file in {source}")
design = json.loads(design_text.replace(source, f"{copy}/"))
design["bench"]["plusargs"] = args.plusargs
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

config_lines = []
in_table = False
for line in pathlib.Path(args.config).read_text().splitlines():
    in_table = in_table or line.startswith("[")
    if line.startswith("name = ") and not in_table:
        line = f'name = "{args.name}"'
    elif line.startswith("design = ") and not in_table:
        line = f'design = "{copy}/design.json"'
    config_lines.append(line.replace(source, f"{copy}/"))
(copy / "config.toml").write_text("\n".join(config_lines) + "\n")
