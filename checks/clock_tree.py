#!/usr/bin/env python3
# Clock insertion delay and skew at every corner

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
INSERTION_PS = 350.0
SKEW_PS = 80.0
MACRO_PINS = 14


def fail(message):
    print(f"clock tree: {message}")
    print("FAIL check-clock-tree")
    sys.exit(1)


def kind(name, master):
    if name.startswith("spare_flop_"):
        return "spare flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("fake"):
        return "macro"
    if re.match(r"^(SDF|DFF)", master):
        return "flop"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--groups", nargs="+", required=True, help="Liberty names with {vt} and {corner}")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--case", default="")
    parser.add_argument("--period-ns", type=float, default=1.111, help="period of clk")
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.script, *args.macros] + ([args.case] if args.case else []):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Time each corner in a session of its own, all at once
    print(f"clock tree: {args.netlist} with {args.spef}")
    jobs = {}
    for corner in CORNERS:
        libraries = [os.path.join(args.lib_dir, group.format(vt=vt, corner=corner))
                     for vt in ("RVT", "LVT", "SLVT") for group in args.groups] + args.macros
        missing = [path for path in libraries if not os.path.isfile(path)]
        if missing:
            fail(f"missing Liberty {missing[0]}")
        environment = dict(os.environ, CLOCK_LIBS=" ".join(libraries), CLOCK_NETLIST=args.netlist,
                           CLOCK_SPEF=args.spef, CLOCK_CORNER=corner, CLOCK_OUT=str(out / f"{corner}.tsv"),
                           CLOCK_CASE=args.case, CLOCK_PERIOD_PS=f"{args.period_ns * 1000:g}")
        (out / f"{corner}.tsv").unlink(missing_ok=True)
        log = open(out / f"{corner}.log", "w")
        jobs[corner] = subprocess.Popen([args.sta, "-no_splash", "-exit", args.script], env=environment,
                                        stdout=log, stderr=subprocess.STDOUT)
    for corner, job in jobs.items():
        if job.wait(timeout=900) != 0:
            fail(f"the {corner} session stopped ({out / (corner + '.log')})")
        text = open(out / f"{corner}.log").read()
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if errors or "clock pins written" not in text:
            fail(f"the {corner} session failed: {errors[:2]}")
    print(f"clock tree: three corners timed in {time.time() - start:.0f} s")

    # Read every clock pin's arrival
    arrivals = {}
    for corner in CORNERS:
        arrivals[corner] = {}
        for number, line in enumerate(open(out / f"{corner}.tsv"), 1):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals[corner][fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            except (IndexError, ValueError):
                fail(f"{corner}.tsv:{number}: unparsed line {line.strip()[:80]}")
    names = set(arrivals["SS"])
    if any(set(arrivals[corner]) != names for corner in CORNERS):
        fail("the corners reach different clock pins")

    # Judge insertion over every sink, and skew over the clocked endpoints
    failed = []
    for corner in CORNERS:
        groups = collections.defaultdict(list)
        for pin, (master, early, late) in arrivals[corner].items():
            groups[kind(pin.rsplit("/", 1)[0], master)].append((early, late, pin))
        if groups["other"]:
            fail(f"unexpected clock sinks such as {groups['other'][0][2]}")
        if len(groups["macro"]) != MACRO_PINS or not groups["spare flop"] or not groups["clock gate"]:
            fail(f"{len(groups['macro'])} macro clock pins, {len(groups['spare flop'])} spare flops and "
                 f"{len(groups['clock gate'])} clock gates on clk")
        every = [item for items in groups.values() for item in items]
        endpoints = groups["flop"] + groups["spare flop"] + groups["macro"]
        latest = max(every, key=lambda item: item[1])
        earliest = min(endpoints, key=lambda item: item[0])
        skew = max(item[1] for item in endpoints) - earliest[0]
        print(f"clock tree: {corner} insertion {latest[1]:.1f} ps at {latest[2]}, "
              f"skew {skew:.1f} ps (earliest {earliest[0]:.1f} ps at {earliest[2]})")
        for group in ("flop", "spare flop", "clock gate", "macro"):
            items = groups[group]
            print(f"clock tree: {corner}   {len(items):5d} {group} pins from {min(i[0] for i in items):6.1f} "
                  f"to {max(i[1] for i in items):6.1f} ps")
        if latest[1] > INSERTION_PS:
            failed.append(f"{corner} insertion {latest[1]:.1f} ps over {INSERTION_PS:.0f}")
        if skew > SKEW_PS:
            failed.append(f"{corner} skew {skew:.1f} ps over {SKEW_PS:.0f}")

    # List the macro clock pins
    print("clock tree: macro clock pin arrivals in ps (early/late)")
    macros = sorted(pin for pin, (master, _, _) in arrivals["SS"].items() if master.startswith("fake"))
    for pin in macros:
        print(f"  {pin:44s} " + "  ".join(f"{corner} {arrivals[corner][pin][1]:6.1f}/{arrivals[corner][pin][2]:6.1f}"
                                         for corner in CORNERS))

    print(f"clock tree: limits {INSERTION_PS:.0f} ps insertion and {SKEW_PS:.0f} ps skew, "
          "without derates; skew counts flops, spare flops and macro pins, insertion every sink")
    for item in failed:
        print(f"clock tree: {item}")
    print("FAIL check-clock-tree" if failed else "PASS check-clock-tree")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
