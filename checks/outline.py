#!/usr/bin/env python3
# Outline, utilization and pin edges of the final layout

import argparse
import json
import pathlib
import subprocess
import sys

FLOW = pathlib.Path(__file__).resolve().parents[1] / "flow"
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(FLOW))
from check_floorplan import ASPECT  # noqa: E402
from floorplan import UTILIZATION  # noqa: E402
from floorplan_lines import other_failures, read_items  # noqa: E402
from lefdef import Def  # noqa: E402

ITEMS = ("outline", "utilization", "pin edges", "fill order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--netlist", default="", help="synthesized netlist to hold to the outline rule")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--rule-out", default="", help="folder for the outline generator's files")
    args = parser.parse_args()
    if args.netlist and not (args.lef and args.rule_out):
        parser.error("--netlist needs --lef and --rule-out")
    failed = []

    # Take the floorplan check's own items on this layout
    items = read_items(args.floorplan_log)
    for name in ITEMS:
        if name not in items:
            print(f"outline: the floorplan check printed no '{name}' item")
            failed.append(name)
            continue
        passed, detail = items[name]
        print(f"outline: {name}: {detail}")
        if not passed:
            failed.append(name)

    # Fail on every other item that failed, and on a log that stopped early
    failed += other_failures(args.floorplan_log, ITEMS, "outline")

    # Run the outline generator on the synthesized netlist, which stops on one that needs more of the fixed core
    if args.netlist:
        command = [sys.executable, str(FLOW / "floorplan.py"), "--netlist", args.netlist, "--lef", *args.lef,
                   "--out", args.rule_out]
        figures = pathlib.Path(args.rule_out) / "floorplan.json"
        figures.unlink(missing_ok=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 0 and figures.is_file():
            needed = json.loads(figures.read_text())["utilization_expected"]
            print(f"outline: rule: {args.netlist} needs {needed:.2%} of the fixed core, at most {UTILIZATION:.0%}")
        else:
            lines = (result.stdout + result.stderr).strip().splitlines() or ["no output"]
            print(f"outline: rule: the outline generator stopped on {args.netlist}: {lines[-1]}")
            failed.append("rule")

    # Measure the core from the rows
    if not pathlib.Path(args.def_path).is_file():
        print(f"outline: missing input {args.def_path}")
        print("FAIL check-outline")
        sys.exit(1)
    layout = Def(args.def_path)
    if not layout.rows:
        print(f"outline: no rows in {args.def_path}")
        print("FAIL check-outline")
        sys.exit(1)
    heights = sorted({row[2] for row in layout.rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(row[1] for row in layout.rows)
    x1 = max(row[1] + row[4] * row[5] for row in layout.rows)
    y0, y1 = heights[0], heights[-1] + pitch
    aspect = (x1 - x0) / (y1 - y0)
    # Report the core alone: the 1.6:1 target is the outline's, which the item above judges
    print(f"outline: core {x1 - x0:.3f} x {y1 - y0:.3f} um from the rows, aspect {aspect:.3f}")

    print("outline: signal layers are left to the sign-off routing check, which holds every net to M7")
    for name in failed:
        print(f"outline: {name} failed")
    print("FAIL check-outline" if failed else "PASS check-outline")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
