#!/usr/bin/env python3
# Summary of a placed cianjur_pf run

import json
import pathlib
import re
import sys

PERIOD_NS = 1.111
WNS_LIMIT_NS = -0.05 * PERIOD_NS

reports = pathlib.Path(sys.argv[1])
flow = pathlib.Path(sys.argv[2])
logs = pathlib.Path(str(reports).replace("/reports/", "/logs/"))


def read(path):
    if not path.is_file():
        sys.exit(f"place report: missing {path}")
    return path.read_text()


# Slacks in ps from the timer, turned to ns
wns_text = read(reports / "3_place_wns.txt")
setup = float(re.search(r"worst slack max (\S+)", wns_text).group(1)) / 1000
tns = float(re.search(r"tns max (\S+)", wns_text).group(1)) / 1000
hold = float(re.search(r"worst slack min (\S+)", wns_text).group(1)) / 1000
paths = read(reports / "3_place_paths.txt")
clock = re.search(r"Path Group: clk\n.*?(-?[\d.]+)\s+slack", paths, re.S)
clock_slack = float(clock.group(1)) / 1000 if clock else None
area = re.search(r"Design area (\S+) um\^2 (\S+)% utilization", read(reports / "3_place_area.txt"))
overflow = re.findall(r"Final overflow: (\S+)", read(logs / "3_3_place_gp.log"))
floorplan = json.loads(read(flow / "floorplan.json"))
unchecked = read(reports / "3_place_setup_check.txt").strip()

print(f"placed: die {floorplan['die'][2]:.2f} x {floorplan['die'][3]:.2f} um, "
      f"design area {area.group(1)} um2 ({area.group(2)}% of the core by the layout tool)")
print(f"placed: worst setup slack {setup:.3f} ns (clk {clock_slack:.3f} ns), TNS {tns:.3f} ns, "
      f"worst hold slack {hold:.3f} ns before the clock tree, placement overflow {overflow[-1] if overflow else '-'}")

failed = False
if unchecked:
    print("placed: the timer reports unconstrained or unclocked endpoints:")
    print("\n".join("  " + line for line in unchecked.splitlines()[:20]))
    failed = True
if setup < WNS_LIMIT_NS:
    print(f"placed: setup slack {setup:.3f} ns misses the placement budget of {WNS_LIMIT_NS:.3f} ns")
    failed = True
sys.exit(1 if failed else 0)
