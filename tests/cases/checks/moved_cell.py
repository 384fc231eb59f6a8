#!/usr/bin/env python3
# Move one standard cell by a site in a copy of a layout

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)

# Shift the first NAND2 of the top cell by one placement site
for instance in top.each_inst():
    if instance.cell.name.startswith("NAND2"):
        instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
        print(f"moved_cell: moved one {instance.cell.name} by 0.054 um")
        break
else:
    sys.exit("moved_cell: no NAND2 in the top cell")
layout.write(args.out)
