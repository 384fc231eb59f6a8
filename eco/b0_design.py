#!/usr/bin/env python3
# Design description of B0 on the patched copy

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

folder = pathlib.Path(args.folder)
design = json.load(open(args.base))

# Point the RTL and the bench at the patched copy
for group in (design, design["bench"]):
    for index, name in enumerate(group["files"]):
        if name.startswith(("rtl/", "tb/")):
            group["files"][index] = str(folder / name)
            if not (folder / name).is_file():
                raise SystemExit(f"b0_design: {folder / name} is missing")
design["bench"]["inc"] = [str(folder) if entry == "." else entry for entry in design["bench"]["inc"]]

# Add the B0 bench runs
design["bench"]["plusargs"] = design["bench"]["plusargs"] + ["+test=b0"]
pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"b0_design: wrote {args.out} with {len(design['files'])} design files")
