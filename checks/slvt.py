#!/usr/bin/env python3
# Share of SLVT cells in the final netlist

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    if not pathlib.Path(args.netlist).is_file():
        print(f"slvt: missing input {args.netlist}")
        print("FAIL check-slvt")
        sys.exit(1)

    # Count standard cells by threshold, leaving out macros and cells without logic
    print(f"slvt: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    counts = collections.Counter()
    physical = 0
    unknown = []
    for name, (master, _) in netlist.cells.items():
        match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if master.startswith("fake"):
            continue
        if not match:
            unknown.append(master)
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", match.group(1)):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    if unknown or not counts:
        print(f"slvt: cells of no known threshold, such as {sorted(set(unknown))[:4]}")
        print("FAIL check-slvt")
        sys.exit(1)

    total = sum(counts.values())
    share = counts["SLVT"] / total
    for flavour in FLAVOURS.values():
        print(f"slvt: {flavour:4s} {counts[flavour]:6d} cells ({100.0 * counts[flavour] / total:.1f}%)")
    print(f"slvt: {total} cells with logic, {physical} tap, filler and decap cells left out")
    print(f"slvt: SLVT share {100.0 * share:.1f}%, at most {100.0 * LIMIT:.0f}%")
    print("PASS check-slvt" if share <= LIMIT else "FAIL check-slvt")
    sys.exit(0 if share <= LIMIT else 1)


if __name__ == "__main__":
    main()
