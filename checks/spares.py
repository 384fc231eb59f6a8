#!/usr/bin/env python3
# Spare cells of the final layout

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from floorplan_lines import other_failures, read_items  # noqa: E402
from lefdef import unescape  # noqa: E402
from netlist import Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--name", default="check-spares")
    args = parser.parse_args()
    failed = []

    # Take the distances from the floorplan check on this layout
    items = read_items(args.floorplan_log)
    if "spare distances" not in items:
        print("spares: the floorplan check printed no spare distances")
        failed.append("spare distances")
    else:
        passed, detail = items["spare distances"]
        print(f"spares: distances: {detail}")
        if not passed:
            failed.append("spare distances")

    # Fail on every other item that failed, and on a log that stopped early
    failed += other_failures(args.floorplan_log, ("spare distances",), "spares")

    for path in (args.netlist, args.chains):
        if not pathlib.Path(path).is_file():
            print(f"spares: missing input {path}")
            print(f"FAIL {args.name}")
            sys.exit(1)
    netlist = Netlist(args.netlist)

    # Find each spare flop's place in the chains
    previous = {}
    chain_of = {}
    chain_clock = {}
    chain = None
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            if len(words) < 4:
                print(f"spares: unparsed chain line: {line.strip()}")
                print(f"FAIL {args.name}")
                sys.exit(1)
            chain = words[1]
            chain_clock[chain] = words[3]
            last = ("port", words[1])
        elif words and chain:
            flop = unescape(words[0])
            previous[flop] = last
            chain_of[flop] = chain
            last = ("cell", flop)

    # Every spare flop on an ungated clk leaf that also clocks working flops, in a clk chain, data tied low
    spares = sorted(name for name in netlist.cells if re.match(r"^spare_flop_\d+_\d+$", name))
    if not spares:
        failed.append("no spare flops")
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        if re.match(r"^(SDF|DFF)", master):
            loads.setdefault(pins.get("CLK"), []).append(name)
    problems = []
    for flop in spares:
        master, pins = netlist.cells[flop]
        clock = netlist.source(pins.get("CLK", ""))
        leaf = [name for name in loads.get(pins.get("CLK"), []) if not name.startswith("spare_")]
        data = netlist.source(pins.get("D", ""))
        scan = netlist.source(pins.get("SI", ""))
        if clock[:2] != ("port", "clk") or clock[3] % 2:
            problems.append(f"{flop} is clocked from {clock[1]}")
        if not leaf:
            problems.append(f"{flop} is alone on its clock net")
        if data[0] != "cell" or not netlist.cells[data[1]][0].startswith("TIELO") or data[3] % 2:
            problems.append(f"{flop} data comes from {data[1]}")
        if flop not in previous or scan[:2] != previous[flop]:
            problems.append(f"{flop} is not linked into a chain")
        elif chain_clock.get(chain_of[flop]) != "clk":
            problems.append(f"{flop} is in the {chain_clock.get(chain_of[flop])} chain {chain_of[flop]}")
    for flop in spares:
        print(f"spares: {flop} ({netlist.cells[flop][0]}) on clock net {netlist.cells[flop][1].get('CLK')} "
              f"with {len(loads.get(netlist.cells[flop][1].get('CLK'), []))} flops, chain {chain_of.get(flop, '-')}")
    print(f"spares: {len(spares)} spare flops, {len(problems)} problems" +
          (": " + "; ".join(problems[:6]) if problems else ""))
    if problems:
        failed.append("spare flops")

    for name in failed:
        print(f"spares: {name} failed")
    print(f"FAIL {args.name}" if failed else f"PASS {args.name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
