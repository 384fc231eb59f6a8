#!/usr/bin/env python3
# Outline of cianjur_pf from the synthesized area

import argparse
import json
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from lefdef import read_lef_sizes, read_netlist_cells  # noqa: E402

UTILIZATION = 0.53
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16
TAP_AREA = 0.108 * 0.27
TAP_PITCH = 25.0

# Clock tree, repair and spares add this share to the scan netlist's cell area
GROWTH = 0.10


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def outline_width(core_area):
    """Die width whose 1.6:1 outline, less the margins, holds the core area."""
    a = 1 / ASPECT
    b = -2 * MARGIN * (1 + a)
    c = 4 * MARGIN * MARGIN - core_area
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cells = read_netlist_cells(args.netlist)

    # Measure the netlist
    unknown = sorted({master for master in cells.values() if master not in sizes})
    if unknown:
        sys.exit(f"floorplan: masters without a LEF size: {unknown[:5]}")
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    flops = 0
    scan_area = 0.0
    for master in cells.values():
        size = sizes[master]
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macro_area += area
            macros += 1
            continue
        cell_area += area
        for plain, scan in (("DFFHQNx", "SDFHx"), ("DFFLQNx", "SDFLx")):
            if master.startswith(plain):
                flops += 1
                twin = sizes[master.replace(plain, scan)]
                scan_area += twin["width"] * twin["height"] - area
    if macros == 0:
        sys.exit("floorplan: no macros in the netlist")

    # Size the outline for the target utilization, taps included
    placed_area = (cell_area + scan_area) * (1 + GROWTH)
    core_width = math.sqrt((placed_area + macro_area) / UTILIZATION * ASPECT)
    for _ in range(20):
        taps = (core_width / ASPECT / ROW_HEIGHT) * (core_width / TAP_PITCH + 2) * TAP_AREA
        core_area = (placed_area + macro_area + taps) / UTILIZATION
        die_width = outline_width(core_area)
        core_width = die_width - 2 * MARGIN
    die_height = die_width / ASPECT
    core_width = snap(die_width - 2 * MARGIN, SITE_WIDTH)
    core_height = snap(die_height - 2 * MARGIN, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_width + 2 * MARGIN, 3), round(core_height + 2 * MARGIN, 3)]
    core = [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)]
    taps = (core_height / ROW_HEIGHT) * (core_width / TAP_PITCH + 2) * TAP_AREA
    expected = (placed_area + macro_area + taps) / (core_width * core_height)

    # Write the outline for the flow and the figures for the record
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    figures = {
        "cells": len(cells) - macros,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "growth": GROWTH,
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "die": die,
        "core": core,
        "aspect": round(die[2] / die[3], 4),
        "utilization_target": UTILIZATION,
        "utilization_expected": round(expected, 4),
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"floorplan: {figures['cells']} cells, {cell_area:.0f} um2, {flops} flops "
          f"(+{scan_area:.0f} um2 scan), {macros} macros {macro_area:.0f} um2")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"expected utilization {expected:.3f}")


if __name__ == "__main__":
    main()
