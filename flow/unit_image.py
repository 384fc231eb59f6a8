#!/usr/bin/env python3
# Placed cells by top-level unit

import argparse
import collections
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from lefdef import Def, read_lef_sizes  # noqa: E402

# Units and their colours, in the order of the pipeline
UNITS = [
    ("u_retire_stage", "retire stage", (230, 25, 75)),
    ("u_pc_sampler", "PC sampler", (245, 130, 48)),
    ("u_dep_tracker", "dependence tracker", (255, 200, 25)),
    ("u_offset_learner", "offset learner", (210, 245, 60)),
    ("u_corr_table", "correlation table", (60, 180, 75)),
    ("u_pending_table", "pending table", (70, 240, 240)),
    ("u_fill_stage", "fill stage", (0, 130, 200)),
    ("u_replay_lane", "replay lanes", (145, 30, 180)),
    ("u_pf_queue", "prefetch queue", (240, 50, 230)),
    ("u_dup_filter", "duplicate filter", (128, 128, 0)),
    ("u_pf_issue", "issue", (170, 110, 40)),
    ("u_reg_port", "register port", (0, 0, 128)),
]
OTHER = ("clock tree, repair, spares and glue", (150, 150, 150))
BACKGROUND = (255, 255, 255)
MACRO_FILL = (225, 225, 225)
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")

# Pins whose nets cross the units, so the cone walk never follows them
CROSSING_PINS = {"CLK", "SE", "SI"}


def unit_of(name):
    top = name.split(".")[:2]
    for index, (prefix, _, _) in enumerate(UNITS):
        if top[0] == prefix or top[-1] == prefix:
            return index
    return None


def label_cells(layout, sizes):
    """Unit of each cell: its own name's, else that of the nearest named cell that drives it or that it feeds."""
    units = {}
    for name in layout.components:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit

    # Find each net's driver and sinks, and each cell's input and output nets
    driver = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, entry in layout.nets.items():
        for cell, pin in entry["connections"]:
            master = layout.components.get(cell, {}).get("master")
            direction = sizes.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = cell
                outputs[cell].append(net)
            elif direction == "INPUT" and pin not in CROSSING_PINS:
                sinks[net].append(cell)
                inputs[cell].append(net)

    # Walk the fan-out cones forward from the named cells, then the fan-in cones back, nearest first
    for forward in (True, False):
        queue = collections.deque(units)
        while queue:
            cell = queue.popleft()
            if forward:
                reached = [sink for net in outputs[cell] for sink in sinks[net]]
            else:
                reached = [driver[net] for net in inputs[cell] if net in driver]
            for other in reached:
                if other not in units:
                    units[other] = units[cell]
                    queue.append(other)
    return units


def net_segments(path, names):
    """Straight wire segments of the named nets in a DEF, as pairs of points in microns."""
    wanted = set(names)
    segments = []
    inside = False
    entry = []
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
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
            if text.split()[1] not in wanted:
                continue
            for path_text in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                previous = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path_text.split("RECT")[0]):
                    point = (float(x) / units if x != "*" else previous[0], float(y) / units if y != "*" else previous[1])
                    if previous is not None and point != previous:
                        segments.append((previous, point))
                    previous = point
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--nets", help="file of net names whose wires are drawn over the cells")
    args = parser.parse_args()

    # Read the placement
    print(f"unit_image: reading {args.def_path}")
    sizes = read_lef_sizes(args.lef)
    layout = Def(args.def_path)
    if layout.die is None or not layout.components:
        sys.exit("unit_image: the DEF has no die or components")
    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = [[BACKGROUND] * args.width for _ in range(height)]
    units = label_cells(layout, sizes)

    # Paint each placed cell in its unit's colour, macros in grey
    macros = []
    counts = [0] * (len(UNITS) + 1)
    for name, component in layout.components.items():
        master = component["master"]
        if component["x"] is None or master not in sizes:
            continue
        if any(word in master.upper() for word in SKIPPED):
            continue
        size = sizes[master]
        width, tall = size["width"], size["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + tall)
        if size["class"].startswith("BLOCK"):
            macros.append((name, master, box))
            colour = MACRO_FILL
        else:
            unit = units.get(name)
            counts[len(UNITS) if unit is None else unit] += 1
            colour = OTHER[1] if unit is None else UNITS[unit][2]
        left = int((box[0] - x0) * scale)
        right = max(left + 1, int((box[2] - x0) * scale))
        top = int((y1 - box[3]) * scale)
        bottom = max(top + 1, int((y1 - box[1]) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            pixels[row][max(left, 0):min(right, args.width)] = [colour] * (min(right, args.width) - max(left, 0))
    if not macros:
        sys.exit("unit_image: no macros in the DEF")

    # Write the raster
    out = pathlib.Path(args.out)
    raster = out.with_suffix(".ppm")
    with open(raster, "wb") as stream:
        stream.write(f"P6 {args.width} {height} 255\n".encode())
        for row in pixels:
            stream.write(bytes(value for pixel in row for value in pixel))

    # Outline and name the macros, and add the legend below
    draw = ["-fill", "none", "-stroke", "black", "-strokewidth", "1"]
    for name, master, box in macros:
        left, top = (box[0] - x0) * scale, (y1 - box[3]) * scale
        right, bottom = (box[2] - x0) * scale, (y1 - box[1]) * scale
        draw += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    if args.nets:
        names = open(args.nets).read().split()
        segments = net_segments(args.def_path, names)
        if not segments:
            sys.exit(f"unit_image: no wires of the {len(names)} nets in {args.nets}")
        print(f"unit_image: drawing {len(segments)} wire segments of {len(names)} nets")
        draw += ["-stroke", "black", "-strokewidth", "2"]
        for (ax, ay), (bx, by) in segments:
            draw += ["-draw", f"line {(ax - x0) * scale:.0f},{(y1 - ay) * scale:.0f} {(bx - x0) * scale:.0f},{(y1 - by) * scale:.0f}"]
    labels = ["-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "10"]
    for name, master, box in macros:
        left, top = (box[0] - x0) * scale, (y1 - box[3]) * scale
        short = name.replace("\\", "")
        if short.startswith("u_corr_table"):
            short = "way " + short.split("[")[1].split("]")[0]
        elif short.startswith("u_dup_filter"):
            short = "filter " + short.split(".")[1][-1]
        else:
            short = short.split(".")[0][2:].split("_")[0]
        labels += ["-annotate", f"+{left + 3:.0f}+{top + 13:.0f}", short]
    rows = (len(UNITS) + 1 + 2) // 3
    legend = ["-gravity", "NorthWest", "-background", "white", "-splice", f"0x{rows * 16 + 26}"]
    entries = [(label, colour, counts[index]) for index, (_, label, colour) in enumerate(UNITS)]
    entries.append((OTHER[0], OTHER[1], counts[-1]))
    key = ["-gravity", "NorthWest", "-pointsize", "11", "-stroke", "none"]
    for index, (label, colour, count) in enumerate(entries):
        column, row = index % 3, index // 3
        left, top = 6 + column * (args.width // 3), 4 + row * 16
        key += ["-fill", "rgb({},{},{})".format(*colour), "-draw", f"rectangle {left},{top + 2} {left + 10},{top + 12}"]
        key += ["-fill", "black", "-annotate", f"+{left + 15}+{top}", f"{label} ({count:,})"]
    key += ["-annotate", f"+6+{rows * 16 + 6}", args.title]
    command = ["convert", str(raster), *draw, *labels, *legend, *key, "-colors", "64", "-strip", f"PNG8:{out}"]
    print("unit_image: drawing the macros and the legend")
    subprocess.run(command, check=True)
    raster.unlink()
    print(f"unit_image: {out}, {out.stat().st_size // 1024} KB, {sum(counts):,} cells in {len(UNITS)} units and the rest")


if __name__ == "__main__":
    main()
