#!/usr/bin/env python3
# Layer comparison of two layouts

import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", help="GDS of the base")
parser.add_argument("--changed", help="GDS of the change")
parser.add_argument("--top", required=True)
parser.add_argument("--first-free-layer", type=int, default=19, help="lowest GDS layer allowed to differ (M1)")
parser.add_argument("--layer-map", help="the platform's KLayout technology file, which names the GDS layers")
parser.add_argument("--top-layer", default="M9", help="highest metal that the block draws")
parser.add_argument("--base-def", help="DEF of the base, for the comparison of each net's wires")
parser.add_argument("--changed-def", help="DEF of the change")
parser.add_argument("--nets-out", help="file that gets the names of the nets with other or new wires")
args = parser.parse_args()
if bool(args.base) != bool(args.changed) or bool(args.base_def) != bool(args.changed_def):
    sys.exit("compare_layers: give both GDS files or neither, and both DEF files or neither")
if not args.base and not args.base_def:
    sys.exit("compare_layers: nothing to compare")
if args.base and not args.layer_map:
    sys.exit("compare_layers: a GDS comparison needs --layer-map")

# Layers of the shape table, bottom up
TABLE_LAYERS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def read_nets(path):
    """Wires and pins of every regular net of a DEF; a net is on the clock if it is USE CLOCK or reaches a CLK pin."""
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1]
            head = text.split(" + ", 1)[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            start = text.find("+ ROUTED")
            wires = text[start:] if start >= 0 else ""
            clock = "+ USE CLOCK" in text or any(pin.upper() == "CLK" for _, pin in pins)
            nets[name] = (wires, clock)
    if not inside or not nets:
        sys.exit(f"compare_layers: no NETS section in {path}")
    return nets


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"compare_layers: no cell {args.top} in {path}")
    return layout, top


def read_layer_map(path):
    """GDS layer and datatype of each drawn layer that the technology file names, such as M1 : 19/0."""
    text = open(path).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        numbers.setdefault(name, (int(layer), int(datatype)))
    missing = [name for name in TABLE_LAYERS if name not in numbers]
    if missing:
        sys.exit(f"compare_layers: {path} names no GDS layer for {' '.join(missing)}")
    return {name: numbers[name] for name in TABLE_LAYERS}


def layer_region(layout, top, number):
    """Every shape of one drawn layer, flattened into the top cell, each kept as its own polygon; None if there is none."""
    index = layout.find_layer(*number)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    return region if not region.is_empty() else None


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


def describe(layout, top):
    """Placed cells and top-level shapes that carry the frozen layers, and a count of the other instances."""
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
    for index in layers:
        info = layout.get_info(index)
        shapes = [str(shape.polygon) for shape in top.shapes(index).each() if shape.polygon is not None]
        top_frozen[(info.layer, info.datatype)] = sorted(shapes)
    return frozen_cells, placements, top_frozen, routing_instances


def compare_gds(failed):
    """Cells and placements below M1, the top cell's own shapes, and the shapes of each drawn layer."""
    print(f"compare_layers: reading {args.base} and {args.changed}")
    base_layout, base_top = load(args.base)
    changed_layout, changed_top = load(args.changed)
    base = describe(base_layout, base_top)
    changed = describe(changed_layout, changed_top)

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
    print(f"compare_layers: via and other routing instances {base[3]} and {changed[3]}")

    # Count the shapes added and removed on each metal and via layer. A layer above the block's top metal
    # may be absent from both layouts, since the core's grid draws it; any other layer must be in one of them.
    numbers = read_layer_map(args.layer_map)
    above_top = TABLE_LAYERS[TABLE_LAYERS.index(args.top_layer) + 1:]
    print("compare_layers: drawn shapes (datatype 0) flattened over the whole top cell, each shape one polygon;")
    print("compare_layers: a shape is added or removed when no identical polygon stands at its place in the other layout")
    print(f"{'Layer':<6} {'GDS':>6} {'Base':>10} {'Changed':>10} {'Added':>10} {'Removed':>10}")
    masks = []
    for name in TABLE_LAYERS:
        number = numbers[name]
        base_shapes = layer_region(base_layout, base_top, number)
        changed_shapes = layer_region(changed_layout, changed_top, number)
        label = f"{number[0]}/{number[1]}"
        if base_shapes is None and changed_shapes is None:
            if name in above_top:
                print(f"{name:<6} {label:>6} {'-':>10} {'-':>10} {'-':>10} {'-':>10}  in neither layout, above {args.top_layer}")
                continue
            print(f"{name:<6} {label:>6} in neither layout")
            failed.append(f"layer {name} missing from both layouts")
            continue
        base_shapes = base_shapes if base_shapes is not None else db.Region()
        changed_shapes = changed_shapes if changed_shapes is not None else db.Region()
        added = changed_shapes.not_in(base_shapes).count()
        removed = base_shapes.not_in(changed_shapes).count()
        print(f"{name:<6} {label:>6} {base_shapes.count():>10} {changed_shapes.count():>10} {added:>10} {removed:>10}")
        if added or removed:
            masks.append(name)
    print(f"compare_layers: {len(masks)} layers differ: {' '.join(masks) if masks else 'none'}")


failed = []
if args.base:
    compare_gds(failed)

# Compare each net's wires, and hold every clock net to the base's
if args.base_def:
    base_nets = read_nets(args.base_def)
    changed_nets = read_nets(args.changed_def)
    rerouted = sorted(name for name in changed_nets if name in base_nets and changed_nets[name][0] != base_nets[name][0])
    new_nets = [name for name in changed_nets if name not in base_nets]
    gone = [name for name in base_nets if name not in changed_nets]
    clocks = [name for name in base_nets if base_nets[name][1]]
    moved_clocks = [name for name in clocks if name not in changed_nets or changed_nets[name][0] != base_nets[name][0]]
    print(f"compare_layers: {len(base_nets)} nets in the base DEF, {len(rerouted)} with other wires, "
          f"{len(new_nets)} new, {len(gone)} gone")
    print(f"compare_layers: {len(clocks)} clock nets, {len(moved_clocks)} with other wires")
    if args.nets_out:
        with open(args.nets_out, "w") as stream:
            stream.write("".join(f"{name}\n" for name in rerouted + new_nets))
    for name in moved_clocks[:5]:
        print(f"compare_layers: clock net {name} has other wires")
    if moved_clocks:
        failed.append(f"{len(moved_clocks)} clock nets rerouted")

if failed:
    print("compare_layers: " + "; ".join(failed))
    print("FAIL layer comparison")
    sys.exit(1)
if args.base:
    print(f"PASS layer comparison: nothing below GDS layer {args.first_free_layer} (M1) differs")
if args.base_def:
    print("PASS layer comparison: every clock net keeps the base's wires")
