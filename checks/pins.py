#!/usr/bin/env python3
# Pins of a layout against the base's

import argparse
import pathlib
import re
import sys

EDGE_TOLERANCE = 1.0


def fail(message):
    print(f"pins: {message}")
    print("FAIL check-pins")
    sys.exit(1)


def read_pins(path):
    """Die and each pin's net, direction and placed shapes, from a DEF."""
    units = 1000.0
    die = None
    pins = {}
    section = False
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not section:
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                       max(numbers[0::2]) / units, max(numbers[1::2]) / units]
            elif words[0] == "PINS":
                section = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        record.extend(words)
        if record[-1].endswith(";"):
            if record[0] == "-":
                name, entry = pin_entry(record, units)
                pins[name] = entry
            record = []
    return die, pins


def pin_entry(words, units):
    """Name and description of one PINS record, each shape as its layer and absolute box in um."""
    name = words[1].replace("\\", "")
    entry = {"net": None, "direction": None, "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET" and entry["net"] is None:
            entry["net"] = words[index + 1].replace("\\", "")
        elif word == "DIRECTION":
            entry["direction"] = words[index + 1]
        elif word == "LAYER":
            start = words.index("(", index)
            numbers = [float(w) for w in words[start:start + 8] if re.fullmatch(r"-?\d+(?:\.\d+)?", w)]
            if len(numbers) != 4:
                raise ValueError(f"{name} has a shape on {words[index + 1]} without a box")
            layers.append((words[index + 1], numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            orient = words[index + 5]
            if orient != "N":
                raise ValueError(f"{name} is placed in orientation {orient}, which the check does not turn")
            for layer, box in layers:
                entry["shapes"].append((layer, tuple(round((value + offset) / units, 4)
                                                     for value, offset in zip(box, (x, y, x, y)))))
            layers = []
        index += 1
    entry["shapes"].sort()
    return name, entry


def edge(shapes, die):
    """The die edge that a pin's shapes touch, or 'inside' for a pin over the core such as a supply strap."""
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if abs(x0 - die[0]) < EDGE_TOLERANCE:
            sides.add("west")
        if abs(x1 - die[2]) < EDGE_TOLERANCE:
            sides.add("east")
        if abs(y0 - die[1]) < EDGE_TOLERANCE:
            sides.add("south")
        if abs(y1 - die[3]) < EDGE_TOLERANCE:
            sides.add("north")
    if not shapes:
        return "unplaced"
    return "inside" if not sides or len(sides) > 2 else " and ".join(sorted(sides))


def some(items, count=4):
    return "; ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout whose pins are checked")
    parser.add_argument("--base", required=True, help="the base's layout, whose pins it must keep")
    args = parser.parse_args()

    for path in (args.def_path, args.base):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    print(f"pins: {args.def_path} against {args.base}")
    try:
        die, pins = read_pins(args.def_path)
        base_die, base_pins = read_pins(args.base)
    except (ValueError, IndexError) as error:
        fail(f"unparsed pin: {error}")
    if die is None or base_die is None or not pins or not base_pins:
        fail("a layout has no die or no pins")
    failed = []

    # Die
    print(f"pins: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, the base's "
          f"{base_die[2] - base_die[0]:.3f} x {base_die[3] - base_die[1]:.3f} um")
    if die != base_die:
        failed.append("die")

    # Names, nets and directions
    absent = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    common = sorted(set(pins) & set(base_pins))
    turned = [f"{name} is {pins[name]['direction']} on net {pins[name]['net']}, the base's "
              f"{base_pins[name]['direction']} on {base_pins[name]['net']}" for name in common
              if (pins[name]["direction"], pins[name]["net"]) != (base_pins[name]["direction"], base_pins[name]["net"])]
    print(f"pins: names: {len(pins)} pins, the base has {len(base_pins)}" +
          (f"; missing {some(absent)}" if absent else "") + (f"; added {some(added)}" if added else "") +
          (f"; {some(turned)}" if turned else ""))
    if absent or added or turned:
        failed.append("names")

    # Layers, positions and edges of every shape
    layers, places, edges = [], [], []
    for name in common:
        shapes, base_shapes = pins[name]["shapes"], base_pins[name]["shapes"]
        if sorted(layer for layer, _ in shapes) != sorted(layer for layer, _ in base_shapes):
            layers.append(f"{name} on {' '.join(sorted({l for l, _ in shapes}))}, the base's on "
                          f"{' '.join(sorted({l for l, _ in base_shapes}))}")
        if sorted(box for _, box in shapes) != sorted(box for _, box in base_shapes):
            first = shapes[0][1] if shapes else None
            base_first = base_shapes[0][1] if base_shapes else None
            places.append(f"{name} at {first}, the base's at {base_first}")
        if edge(shapes, die) != edge(base_shapes, base_die):
            edges.append(f"{name} on the {edge(shapes, die)} edge, the base's on the {edge(base_shapes, base_die)}")
    shapes = sum(len(pins[name]["shapes"]) for name in common)
    for item, found, detail in (("layers", layers, f"{shapes} shapes of {len(common)} pins on the base's layers"),
                                ("positions", places, f"{shapes} shapes at the base's places, in um"),
                                ("edges", edges, f"{len(common)} pins on the base's edges")):
        print(f"pins: {item}: " + (some(found) if found else detail))
        if found:
            failed.append(item)

    for item in failed:
        print(f"pins: {item} failed")
    print("FAIL check-pins" if failed else "PASS check-pins")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
