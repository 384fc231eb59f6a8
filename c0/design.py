#!/usr/bin/env python3
# Design description of C0 on its patched copy, from B1's description

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--b1", required=True, help="B1's design.json")
parser.add_argument("--b1-folder", required=True, help="folder of B1's patched RTL and bench")
parser.add_argument("--folder", required=True, help="folder of C0's patched RTL and bench")
parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
parser.add_argument("--config", required=True, help="C0's layout settings")
parser.add_argument("--sdc", nargs="+", required=True, help="C0's functional constraints, in reading order")
parser.add_argument("--out", required=True)
args = parser.parse_args()

b1_folder = str(pathlib.Path(args.b1_folder))
folder = pathlib.Path(args.folder)
design = json.load(open(args.b1))


# Point the RTL and the bench at C0's copy
def moved(name):
    if name.startswith(b1_folder + "/"):
        target = folder / name[len(b1_folder) + 1:]
        if not target.is_file():
            raise SystemExit(f"c0_design: {target} is missing")
        return str(target)
    return name


for group in (design, design["bench"]):
    group["files"] = [moved(name) for name in group["files"]]

# The bench includes its files by bare name from its own folder, which no folder beside the project can shadow
if b1_folder not in design["bench"]["inc"]:
    raise SystemExit("c0_design: B1's bench include folder was not found")
design["bench"]["inc"] = [str(folder / "tb") if entry == b1_folder else entry for entry in design["bench"]["inc"]]

# The core clock at C0's period; the register port clock stays as it is
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    raise SystemExit("c0_design: no single core clock in B1's description")
core[0]["period_ns"] = args.period
core[0]["target_ns"] = args.period

# C0's layout settings and functional constraints
design["flow"]["config"] = args.config
design["flow"]["sdc"] = args.sdc
for name in [args.config] + args.sdc:
    if not pathlib.Path(name).is_file():
        raise SystemExit(f"c0_design: {name} is missing")

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"c0_design: wrote {args.out} with {len(design['files'])} design files, {len(design['bench']['plusargs'])} bench runs "
      f"and a core period of {args.period} ns")
