#!/usr/bin/env python3
# Remove one drawn layer from a copy of a layout

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 50/0 for M5")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)

# Clear the layer in every cell
layer, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if index is None:
    raise SystemExit(f"dropped_layer: no layer {args.layer} in {args.gds}")
layout.clear_layer(index)
print(f"dropped_layer: removed every shape of {args.layer}")
layout.write(args.out)
