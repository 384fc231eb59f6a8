#!/usr/bin/env python3
# Design description of C1 on its patched copy, from C0's description

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--c0", required=True, help="C0's design.json")
parser.add_argument("--c0-folder", required=True, help="folder of C0's patched RTL and bench")
parser.add_argument("--folder", required=True, help="folder of C1's patched RTL and bench")
parser.add_argument("--config", required=True, help="C1's layout settings")
parser.add_argument("--out", required=True)
args = parser.parse_args()

c0_folder = pathlib.Path(args.c0_folder)
folder = pathlib.Path(args.folder)
design = json.load(open(args.c0))


# Point the RTL and the bench at C1's copy
def moved(name):
    path = pathlib.Path(name)
    if not path.is_relative_to(c0_folder):
        return name
    target = folder / path.relative_to(c0_folder)
    if not target.exists():
        raise SystemExit(f"c1_design: {target} is missing")
    return str(target)


for group in (design, design["bench"]):
    for key in ("files", "inc"):
        group[key] = [moved(name) for name in group.get(key, [])]

# C1's layout settings
design["flow"]["config"] = args.config
if not pathlib.Path(args.config).is_file():
    raise SystemExit(f"c1_design: {args.config} is missing")

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"c1_design: wrote {args.out} with {len(design['files'])} design files and {len(design['bench']['plusargs'])} bench runs")
