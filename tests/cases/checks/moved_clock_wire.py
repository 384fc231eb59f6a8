#!/usr/bin/env python3
# Move one wire of a clock net by a track in a copy of a DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.def_path).read().split("\n")
inside = False
start = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    elif inside and line.lstrip().startswith("- "):
        start = index
    elif inside and start is not None and "+ USE CLOCK" in line:
        break
else:
    sys.exit("moved_clock_wire: no clock net in the DEF")

# Shift the first point of the net's first M4 or M5 segment by 0.048 um, one track of those layers
for index in range(start, len(lines)):
    match = re.search(r"((?:ROUTED|NEW) M[45] \( )(\d+) (\d+)( \))", lines[index])
    if match:
        moved = f"{match.group(1)}{int(match.group(2)) + 48} {match.group(3)}{match.group(4)}"
        lines[index] = lines[index][:match.start()] + moved + lines[index][match.end():]
        print(f"moved_clock_wire: moved a wire of {lines[start].split()[1]} by 0.048 um")
        break
    if lines[index].rstrip().endswith(";"):
        sys.exit(f"moved_clock_wire: {lines[start].split()[1]} has no M4 or M5 wire")
open(args.out, "w").write("\n".join(lines))
