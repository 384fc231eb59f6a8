#!/usr/bin/env python3
# Design description of B1 on its patched copy, from B0's description

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--b0", required=True, help="B0's design.json")
parser.add_argument("--b0-folder", required=True, help="folder of B0's patched RTL and bench")
parser.add_argument("--folder", required=True, help="folder of B1's patched RTL and bench")
parser.add_argument("--out", required=True)
parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs that B1 adds")
parser.add_argument("--merge-cases", action="store_true", help="replay every +case list in one run")
args = parser.parse_args()

b0_folder = str(pathlib.Path(args.b0_folder))
folder = pathlib.Path(args.folder)
design = json.load(open(args.b0))

# Point the RTL and the bench at B1's copy
def moved(name):
    if name.startswith(b0_folder + "/"):
        target = folder / name[len(b0_folder) + 1:]
        if not target.is_file():
            raise SystemExit(f"b1_design: {target} is missing")
        return str(target)
    return name

for group in (design, design["bench"]):
    group["files"] = [moved(name) for name in group["files"]]
design["bench"]["inc"] = [str(folder) if entry == b0_folder else entry for entry in design["bench"]["inc"]]
if str(folder) not in design["bench"]["inc"]:
    raise SystemExit("b1_design: B0's bench include folder was not found")

# Replay the case lists in one run, to leave room for B1's runs under sign-off's limit of twelve
runs = design["bench"]["plusargs"]
if args.merge_cases:
    lists = [run for run in runs if run.startswith("+case=")]
    if not lists:
        raise SystemExit("b1_design: no +case run to merge")
    merged = "+case=" + ",".join(run[len("+case="):] for run in lists)
    runs = [run for run in runs if not run.startswith("+case=")]
    runs.insert(len(runs) - 1 if runs[-1] == "+test=b0" else len(runs), merged)
    design["bench"]["plusargs"] = runs

# Add B1's bench runs
for plusarg in args.plusargs:
    if plusarg in design["bench"]["plusargs"]:
        raise SystemExit(f"b1_design: {plusarg} is already a bench run")
design["bench"]["plusargs"] = design["bench"]["plusargs"] + args.plusargs
if len(design["bench"]["plusargs"]) > 12:
    raise SystemExit(f"b1_design: {len(design['bench']['plusargs'])} bench runs, more than sign-off's twelve")
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"b1_design: wrote {args.out} with {len(design['files'])} design files and {len(design['bench']['plusargs'])} bench runs")
