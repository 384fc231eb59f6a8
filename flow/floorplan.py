#!/usr/bin/env python3
# Fixed outline of cianjur_pf

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from lefdef import read_lef_sizes, read_netlist_cells  # noqa: E402

UTILIZATION = 0.53
ASPECT = 1.6

# The outline is part of the chip floorplan since RTL freeze, so it stays put; the specification derives it
DIE_WIDTH = 183.168
DIE_HEIGHT = 114.48
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16
TAP_AREA = 0.108 * 0.27
TAP_PITCH = 25.0

# Clock tree, repair and spares add this share to the scan netlist's cell area
GROWTH = 0.10

# Die edges on the site and row grid and on the M2 to M6 track pitches
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.16


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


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

    # Check that the netlist still fits the fixed outline at the utilization target, taps included
    if not (on_grid(DIE_WIDTH, WIDTH_GRID) and on_grid(DIE_HEIGHT, HEIGHT_GRID)):
        sys.exit(f"floorplan: the outline {DIE_WIDTH} x {DIE_HEIGHT} um is off the placement and track grids")
    placed_area = (cell_area + scan_area) * (1 + GROWTH)
    core_width = round(DIE_WIDTH - 2 * MARGIN, 3)
    core_height = round(DIE_HEIGHT - 2 * MARGIN, 3)
    die = [0.0, 0.0, DIE_WIDTH, DIE_HEIGHT]
    core = [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)]
    taps = (core_height / ROW_HEIGHT) * (core_width / TAP_PITCH + 2) * TAP_AREA
    expected = (placed_area + macro_area + taps) / (core_width * core_height)
    print(f"floorplan: {len(cells) - macros} cells, {cell_area:.0f} um2, {flops} flops "
          f"(+{scan_area:.0f} um2 scan), {macros} macros {macro_area:.0f} um2")
    if expected > UTILIZATION:
        print(f"floorplan: FAIL the netlist needs {expected:.1%} of the fixed {core_width:.3f} x {core_height:.3f} um "
              f"core, over the {UTILIZATION:.0%} target; the outline is fixed and does not grow")
        sys.exit(1)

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
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"expected utilization {expected:.3f}")


if __name__ == "__main__":
    main()
