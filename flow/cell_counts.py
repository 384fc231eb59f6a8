#!/usr/bin/env python3
# Cell counts of a flat netlist by unit and threshold

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from lefdef import read_lef_sizes, read_netlist_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cells = read_netlist_cells(args.netlist)

    # Count by the first level of the instance path, and by threshold flavour
    units = collections.Counter()
    areas = collections.Counter()
    flavours = collections.Counter()
    total = 0
    for name, master in cells.items():
        if sizes.get(master, {}).get("class", "").startswith("BLOCK"):
            units["(macros)"] += 1
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit] += 1
        size = sizes.get(master)
        if size:
            areas[unit] += size["width"] * size["height"]
        flavours[master.rsplit("_", 1)[-1]] += 1
        total += 1

    print(f"{'unit':32s} {'cells':>8s} {'area um2':>10s}")
    for unit, count in sorted(units.items()):
        print(f"{unit:32s} {count:8d} {areas[unit]:10.1f}")
    print(f"{'total (standard cells)':32s} {total:8d} {sum(areas.values()):10.1f}")
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    print("thresholds: " + ", ".join(
        f"{names.get(flavour, flavour)} {count} ({100.0 * count / total:.1f}%)"
        for flavour, count in sorted(flavours.items())))


if __name__ == "__main__":
    main()
