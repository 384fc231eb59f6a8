#!/usr/bin/env python3
# Hand-off constraints timed against sign-off

import argparse
import collections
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

# Sides of a check and the timer's name for each
SIDES = {"setup": "max", "hold": "min"}


def fail(name, message):
    print(f"handoff timing: {message}")
    print(f"FAIL {name}")
    sys.exit(1)


def session(args, mode, corner, out, spef):
    """One mode at one corner in a fresh timing session, with that corner's SDC; returns the status and the log."""
    sdc = pathlib.Path(args.sdc_dir) / f"{args.top}_{mode}_{corner}.sdc"
    libs = getattr(args, f"{corner}_libs")
    log = out / f"{mode}_{corner}.log"
    checks = out / f"{mode}_{corner}_checks.tsv"
    checks.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libs), HANDOFF_NETLIST=args.netlist,
                       HANDOFF_TOP=args.top, HANDOFF_CORNER=corner, HANDOFF_SDC=str(sdc), HANDOFF_SPEF=spef,
                       HANDOFF_CHECKS=str(checks))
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
    for side in SIDES:
        if timed and not re.search(rf"^handoff timing: {side} checks \d+$", text, re.M) and not found:
            found.append(f"no count of {side} checks was printed")
    return found


def read_checks(path, record):
    """The checks with a timed path as {side: Counter((role, pin))}, from this check's own list or, with record,
    from sign-off's record of its timing session; None and the reason when the file is missing or a line is
    unparsed. A pin that ends paths of two clocks or port groups counts once for each."""
    if not path.is_file():
        return None, f"{path} is missing"
    found = {side: collections.Counter() for side in SIDES}
    sides = {value: key for key, value in SIDES.items()}

    # Sign-off's record gives side, role, port flag, slack, pin and startpoint after the word slack
    fields, width = ((1, 2, 5), 7) if record else ((0, 1, 2), 3)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if record and words[0] != "slack":
            continue
        if len(words) != width or words[fields[0]] not in sides:
            return None, f"{path} line {number} unparsed: {line[:120]!r}"
        found[sides[words[fields[0]]]][(words[fields[1]], words[fields[2]])] += 1
    for side, checks in found.items():
        if not checks:
            return None, f"{path} holds no timed {side} check"
    return found, ""


def unchecked(text):
    """The summary lines of check_setup, whose findings the source constraints share and sign-off judges."""
    lines = text.splitlines()
    if "handoff timing: constraints read" not in lines or "handoff timing: setup checked" not in lines:
        return []
    found = lines[lines.index("handoff timing: constraints read") + 1:lines.index("handoff timing: setup checked")]

    # Give a warning that the timer repeats for each pin once, with its count
    first, count = {}, collections.Counter()
    for line in found:
        if line.startswith("Warning"):
            number = re.match(r"Warning (\d+):", line)
            key = number.group(1) if number else line
            first.setdefault(key, line)
            count[key] += 1
    return [line if count[key] == 1 else f"{line} ({count[key]} times)" for key, line in first.items()]


def read_all(args, name, out, spef):
    """Read each mode's SDC of each corner with that corner's libraries, and time it if given the parasitics;
    returns {(mode, corner): (setup, hold)}, the timed checks of each and what failed."""
    slacks, timed, failed = {}, {}, []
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
                counts = {side: int(value) for side, value in
                          re.findall(r"^handoff timing: (setup|hold) checks (\d+)$", text, re.M)}
                checks, reason = read_checks(out / f"{mode}_{corner}_checks.tsv", False)
                if checks is None or any(checks[side].total() != counts.get(side) for side in SIDES):
                    print(f"handoff timing: {mode} {corner}: {reason or 'the check list does not match its counts'}")
                    failed.append(f"{mode} {corner} failed")
                    continue
                timed[(mode, corner)] = checks
                print(f"handoff timing: {mode} {corner} timed in {time.time() - start:.0f} s")
            else:
                print(f"handoff timing: {mode} {corner} read in {time.time() - start:.0f} s")
    return slacks, timed, failed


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
        _, _, failed = read_all(args, args.name, out, "")
        for item in failed:
            print(f"handoff timing: {item}")
        print(f"FAIL {args.name}" if failed else f"PASS {args.name}")
        sys.exit(1 if failed else 0)

    # Time each mode at each corner, then set the figures and the timed checks beside sign-off's
    slacks, timed, failed = read_all(args, args.name, out, args.spef)
    figures = None
    report = pathlib.Path(args.signoff) if args.signoff else None
    if report and report.is_file():
        data = json.loads(report.read_text())
        figures = data.get("figures", {})
        print(f"handoff timing: sign-off figures of {data.get('name')} ({data.get('verdict')}) from {report}")
    else:
        print(f"handoff timing: the sign-off figures are missing, no report at {report or '(none given)'}")
        failed.append("the sign-off figures are missing")

    # Read the checks that sign-off timed in the same mode and corner, from its record beside the report
    theirs_timed = {}
    for mode in args.modes:
        for corner in args.corners:
            record = report.parent / "timing" / mode / CORNERS[corner] / "sta.tsv" if report else None
            checks, reason = read_checks(record, True) if record else (None, "no sign-off report")
            if checks is None:
                failed.append(f"sign-off's timed checks of {mode} at {CORNERS[corner]} can't be read: {reason}")
            else:
                theirs_timed[(mode, corner)] = checks

    print(f"{'mode':8s} {'corner':6s} {'setup ns':>9s} {'sign-off':>9s} {'off ps':>7s} "
          f"{'hold ns':>9s} {'sign-off':>9s} {'off ps':>7s} {'setups':>7s} {'sign-off':>8s} "
          f"{'holds':>7s} {'sign-off':>8s}")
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

            # Count the checks with a timed path, which must be exactly sign-off's
            ours, theirs = timed.get((mode, corner)), theirs_timed.get((mode, corner))
            for side in SIDES:
                cells.append(f"{ours[side].total():7d}" if ours else f"{'failed':>7s}")
                cells.append(f"{theirs[side].total():8d}" if theirs else f"{'missing':>8s}")
                if ours and theirs and ours[side] != theirs[side]:
                    dropped, added = theirs[side] - ours[side], ours[side] - theirs[side]
                    failed.append(f"{mode} {side} checks at {corner}: {ours[side].total()} timed against sign-off's "
                                  f"{theirs[side].total()}, {dropped.total()} of sign-off's untimed and "
                                  f"{added.total()} that sign-off does not time")
                    dropped, added = sorted(dropped), sorted(added)
                    for role, pin in dropped[:3]:
                        failed.append(f"{mode} {corner} times no {role} check at {pin}")
                    for role, pin in added[:3]:
                        failed.append(f"{mode} {corner} times a {role} check at {pin} that sign-off does not")
            print(f"{mode:8s} {corner:6s} " + " ".join(cells))
    print(f"handoff timing: setup and hold of each mode and corner are judged within {TOLERANCE_NS * 1000:.0f} ps "
          f"of sign-off, and the checks with a timed path must be sign-off's")

    for item in failed:
        print(f"handoff timing: {item}")
    print(f"FAIL {args.name}" if failed else f"PASS {args.name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
