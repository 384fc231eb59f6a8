#!/usr/bin/env python3
# Layer comparison of two layouts

import argparse
import collections
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--first-free-layer", type=int, default=19, help="lowest GDS layer allowed to differ (M1)")
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"compare_layers: no cell {args.top} in {path}")
    return layout, top


def frozen_layers(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer < args.first_free_layer]


def cell_digest(layout, cell, layers):
    """Digest of a cell's shapes on the frozen layers, its children included by name and place."""
    digest = hashlib.sha256()
    for index in sorted(layers, key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon is not None)
        digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
        for text in shapes:
            digest.update(text.encode())
    for instance in sorted(str(child.cell.name) + " " + str(child.cplx_trans) for child in cell.each_inst()):
        digest.update(instance.encode())
    return digest.hexdigest()


def describe(path):
    """Placed cells and top-level shapes that carry the frozen layers, and a count of the rest."""
    layout, top = load(path)
    layers = frozen_layers(layout)
    frozen_cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        box = db.Box()
        for index in layers:
            box += cell.bbox_per_layer(index)
        if not box.empty():
            frozen_cells[cell.name] = cell_digest(layout, cell, layers)
    placements = collections.Counter()
    routing_instances = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name in frozen_cells or any(not instance.cell.bbox_per_layer(i).empty() for i in layers):
            placements[(name, str(instance.trans))] += instance.size()
        else:
            routing_instances += instance.size()
    top_frozen = {}
    routing_shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = [str(shape.polygon) for shape in top.shapes(index).each() if shape.polygon is not None]
        if info.layer < args.first_free_layer:
            top_frozen[(info.layer, info.datatype)] = sorted(shapes)
        else:
            routing_shapes[(info.layer, info.datatype)] = len(shapes)
    return frozen_cells, placements, top_frozen, routing_shapes, routing_instances


base = describe(args.base)
changed = describe(args.changed)
failed = []

# Compare the cells that carry the frozen layers
used = set(name for name, _ in base[1]) | set(name for name, _ in changed[1])
differing = sorted(name for name in used if base[0].get(name) != changed[0].get(name))
print(f"compare_layers: {len(used)} cell masters carry layers below {args.first_free_layer}, {len(differing)} differ")
if differing:
    failed.append("cell masters " + " ".join(differing[:5]))

# Compare their placements
added = changed[1] - base[1]
removed = base[1] - changed[1]
print(f"compare_layers: {sum(base[1].values())} placed cells in the base, {sum(changed[1].values())} in the change, "
      f"{sum(added.values())} new or moved, {sum(removed.values())} gone or moved")
for (name, trans), count in list(added.items())[:5]:
    print(f"compare_layers: new or moved {name} at {trans}")
if added or removed:
    failed.append("placements")

# Compare the top cell's own shapes on the frozen layers, and count the rest
for key in sorted(set(base[2]) | set(changed[2])):
    same = base[2].get(key, []) == changed[2].get(key, [])
    print(f"{key[0]:>5}/{key[1]:<3} top shapes {len(base[2].get(key, [])):>8} {len(changed[2].get(key, [])):>8}  {'same' if same else 'CHANGED'}")
    if not same:
        failed.append(f"top shapes {key[0]}/{key[1]}")
for key in sorted(set(base[3]) | set(changed[3])):
    print(f"{key[0]:>5}/{key[1]:<3} top shapes {base[3].get(key, 0):>8} {changed[3].get(key, 0):>8}  may differ")
print(f"compare_layers: via and other routing instances {base[4]} and {changed[4]}")

if failed:
    print("compare_layers: " + "; ".join(failed))
    print("FAIL layer comparison")
    sys.exit(1)
print(f"PASS layer comparison: nothing below GDS layer {args.first_free_layer} (M1) differs")
