#!/usr/bin/env python3
# Hand-off constraints timed against sign-off

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

# Corners of the hand-off against sign-off's names
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift", "capture")

# Each SDC counts its port delays from the reference register's arrival at its own corner, as sign-off does, so setup
# and hold are judged at both corners. The slack may differ from sign-off's only by the extraction, since sign-off
# extracts afresh (up to 7 ps on the release layouts).
TOLERANCE_NS = 0.010


def fail(name, message):
    print(f"handoff timing: {message}")
    print(f"FAIL {name}")
    sys.exit(1)


def session(args, mode, corner, out, spef):
    """One mode at one corner in a fresh timing session, with that corner's SDC; returns the status and the log."""
    sdc = pathlib.Path(args.sdc_dir) / f"{args.top}_{mode}_{corner}.sdc"
    libs = getattr(args, f"{corner}_libs")
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libs), HANDOFF_NETLIST=args.netlist,
                       HANDOFF_TOP=args.top, HANDOFF_CORNER=corner, HANDOFF_SDC=str(sdc), HANDOFF_SPEF=spef)
    with open(log, "w") as stream:
        try:
            status = subprocess.run([args.sta, "-no_splash", "-exit", args.script], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, log.read_text()


def problems(status, text, timed):
    """What makes a session fail: its status, an error, a warning once the libraries are read, or a missing line."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.endswith(" corner read")), None)
    if start is None:
        return [f"the netlist was not read (status {status})"]
    read = next((index for index, line in enumerate(lines) if line == "handoff timing: constraints read"), len(lines))
    checked = next((index for index, line in enumerate(lines) if line == "handoff timing: setup checked"), len(lines))
    found = [line for index, line in enumerate(lines[start:], start)
             if line.startswith("handoff timing: ERROR") or line.startswith("Error")
             or (line.startswith("Warning") and not read < index < checked)]
    if "handoff timing: constraints read" not in lines and not found:
        found.append("the constraints were not read")
    if status != 0 and not found:
        found.append(f"the session ended with status {status}")
    if timed and not any(line.startswith("handoff timing: slack setup") for line in lines) and not found:
        found.append("no slack was printed")
    return found


def unchecked(text):
    """The summary lines of check_setup, whose findings the source constraints share and sign-off judges."""
    lines = text.splitlines()
    if "handoff timing: constraints read" not in lines or "handoff timing: setup checked" not in lines:
        return []
    found = lines[lines.index("handoff timing: constraints read") + 1:lines.index("handoff timing: setup checked")]
    return [line for line in found if line.startswith("Warning")]


def read_all(args, name, out, spef):
    """Read each mode's SDC of each corner with that corner's libraries, and time it if given the parasitics;
    returns {(mode, corner): (setup, hold)}."""
    slacks, failed = {}, []
    for mode in args.modes:
        for corner in args.corners:
            sdc = pathlib.Path(args.sdc_dir) / f"{args.top}_{mode}_{corner}.sdc"
            if not sdc.is_file():
                fail(name, f"missing constraints {sdc}")
            start = time.time()
            status, text = session(args, mode, corner, out, spef)
            found = problems(status, text, bool(spef))
            for line in found:
                print(f"handoff timing: {mode} {corner}: {line}")
            for line in unchecked(text):
                print(f"handoff timing: {mode} {corner} setup check: {line.strip()}")
            if found:
                failed.append(f"{mode} {corner} failed")
                continue
            match = re.search(r"^handoff timing: slack setup (\S+) hold (\S+)$", text, re.M)
            if match:
                slacks[(mode, corner)] = (float(match.group(1)), float(match.group(2)))
                print(f"handoff timing: {mode} {corner} timed in {time.time() - start:.0f} s")
            else:
                print(f"handoff timing: {mode} {corner} read in {time.time() - start:.0f} s")
    return slacks, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="check-handoff-timing")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="", help="without it, each SDC is only read")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--top", default="cianjur_pf")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--signoff", default="", help="sign-off's report.json of this revision")
    parser.add_argument("--script", default="checks/handoff_timing.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.script, *args.slow_libs, *args.fast_libs] + ([args.spef] if args.spef else []):
        if not pathlib.Path(path).is_file():
            fail(args.name, f"missing input {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read only, for the view check
    print(f"handoff timing: {args.netlist} with the constraints in {args.sdc_dir}")
    if not args.spef:
        _, failed = read_all(args, args.name, out, "")
        for item in failed:
            print(f"handoff timing: {item}")
        print(f"FAIL {args.name}" if failed else f"PASS {args.name}")
        sys.exit(1 if failed else 0)

    # Time each mode at each corner, then set the figures beside sign-off's
    slacks, failed = read_all(args, args.name, out, args.spef)
    figures = None
    report = pathlib.Path(args.signoff) if args.signoff else None
    if report and report.is_file():
        data = json.loads(report.read_text())
        figures = data.get("figures", {})
        print(f"handoff timing: sign-off figures of {data.get('name')} ({data.get('verdict')}) from {report}")
    else:
        print(f"handoff timing: the sign-off figures are missing, no report at {report or '(none given)'}")
        failed.append("the sign-off figures are missing")

    print(f"{'mode':8s} {'corner':6s} {'setup ns':>9s} {'sign-off':>9s} {'off ps':>7s} "
          f"{'hold ns':>9s} {'sign-off':>9s} {'off ps':>7s}")
    for mode in args.modes:
        for corner in args.corners:
            own = slacks.get((mode, corner))
            cells = []
            for index, side in enumerate(("setup", "hold")):
                key = f"{side}_slack_{mode}_{CORNERS[corner]}_ns"
                theirs = figures.get(key) if figures is not None else None
                cells.append(f"{own[index]:9.4f}" if own else f"{'failed':>9s}")
                cells.append(f"{theirs:9.4f}" if theirs is not None else f"{'missing':>9s}")
                cells.append(f"{(own[index] - theirs) * 1000:7.1f}" if own and theirs is not None else f"{'':7s}")
                if figures is not None and theirs is None:
                    failed.append(f"{key} missing from the sign-off report")
                elif own and theirs is not None and abs(own[index] - theirs) > TOLERANCE_NS:
                    failed.append(f"{mode} {side} at {corner} is {own[index]:.4f} ns against sign-off's {theirs:.4f}")
            print(f"{mode:8s} {corner:6s} " + " ".join(cells))
    print(f"handoff timing: setup and hold of each mode and corner are judged within {TOLERANCE_NS * 1000:.0f} ps "
          f"of sign-off")

    for item in failed:
        print(f"handoff timing: {item}")
    print(f"FAIL {args.name}" if failed else f"PASS {args.name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
