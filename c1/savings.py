#!/usr/bin/env python3
# Expected saving of C1's levers from C0's measured banks

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from power_breakdown import Failure, need, table  # noqa: E402

# Power that a register keeps once its clock stops (data, leakage), in uW: u_dep_tracker's registers sit behind
# gates open 2.5% of cycles and draw 0.094 uW each in run r23, against 1.2 uW for a register clocked every cycle
FLOOR_UW = 0.066

# Leaf clock wire and pin that a gated register takes off the always-running tree, in uW: the tree's switching
# power of 1.552 mW over about 3,800 always-clocked sinks is 0.41 uW a sink, of which the leaf net is taken as a third
LEAF_UW = 0.14

# A new gate's own cost, in uW: C0's 90 gates draw 1.63 uW each with their output nets, most of them open
# far more often than C1's, so half of that is taken for a mostly closed gate
GATE_UW = 0.8


def read_banks(path):
    banks = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["bank", "clock", "flops", "power_w"]:
        raise Failure(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5:
            raise Failure(f"{path}:{number}: unparsed line")
        banks[words[0]] = {"flops": int(words[2]), "power_mw": float(words[3]) * 1e3}
    return banks


def read_all_banks(path):
    banks = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["bank", "flops", "gated", "power_w"]:
        raise Failure(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 4:
            raise Failure(f"{path}:{number}: unparsed line")
        banks[words[0]] = float(words[3]) * 1e3
    return banks


def measured(lever, before, after):
    """Register power that a lever's banks lost from one run to the other."""
    for name in lever["banks"]:
        for banks in (before, after):
            if name not in banks:
                raise Failure(f"{lever['lever']}: no bank {name} in a measured run")
    return sum(before[name] - after[name] for name in lever["banks"])


def read_duty(path):
    duty = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) < 8 or words[1] not in ("clk", "reg_clk"):
            continue
        try:
            duty[words[0]] = {"enable": float(words[5]), "change": float(words[6])}
        except ValueError:
            raise Failure(f"{path}: unparsed row {line.strip()[:80]}")
    if not duty:
        raise Failure(f"{path}: no duty rows")
    return duty


def read_levers(path):
    levers = []
    lines = [line for line in need(path).read_text().splitlines() if line and not line.startswith("#")]
    if lines[0].split("\t") != ["lever", "patch", "banks", "gates", "duty", "note"]:
        raise Failure(f"{path}: unexpected header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise Failure(f"{path}: unparsed line {line[:80]}")
        levers.append({"lever": words[0], "patch": words[1], "banks": words[2].split(), "gates": int(words[3]),
                       "duty": words[4], "note": words[5]})
    return levers


def expected(lever, banks, duty):
    """Flops, C0 power and expected saving of one lever, bank by bank."""
    flops = power = saving = 0.0
    for name in lever["banks"]:
        if name not in banks:
            raise Failure(f"{lever['lever']}: no bank {name} in the measured banks")
        if lever["duty"] in ("enable", "change"):
            if name not in duty:
                raise Failure(f"{lever['lever']}: no duty for {name}")
            open_share = duty[name][lever["duty"]]
        else:
            open_share = float(lever["duty"])
        bank = banks[name]
        clocked_mw = max(bank["power_mw"] - bank["flops"] * FLOOR_UW * 1e-3, 0.0)
        flops += bank["flops"]
        power += bank["power_mw"]
        saving += (clocked_mw + bank["flops"] * LEAF_UW * 1e-3) * (1.0 - open_share)
    return int(flops), power, saving - lever["gates"] * GATE_UW * 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", required=True, help="banks.tsv of the power breakdown")
    parser.add_argument("--duty", required=True, help="duty.txt of the enable count")
    parser.add_argument("--levers", required=True)
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--measured", nargs=2, metavar=("C0_BANKS", "C1_BANKS"),
                        help="all_banks.tsv of C0's and C1's power breakdown, to set the measured saving beside each lever")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before, after = [read_all_banks(path) for path in args.measured] if args.measured else (None, None)

    banks = read_banks(args.banks)
    duty = read_duty(args.duty)
    rows = []
    total = found = 0.0
    for lever in read_levers(args.levers):
        flops, power, saving = expected(lever, banks, duty)
        total += saving
        rows.append([lever["lever"], lever["patch"], str(flops), f"{power:.3f}", str(lever["gates"]), lever["duty"],
                     f"{saving:.3f}"])
        if before:
            lost = measured(lever, before, after)
            found += lost
            rows[-1].append(f"{lost:.3f}")
    rows.append(["total", "", str(sum(int(row[2]) for row in rows)), f"{sum(float(row[3]) for row in rows):.3f}",
                 str(sum(int(row[4]) for row in rows)), "", f"{total:.3f}"] + ([f"{found:.3f}"] if before else []))
    text = [f"Expected saving of each lever against C0's measured banks, in mW. A lever saves its banks' clocked power "
            f"and {LEAF_UW} uW of leaf clock a flop, for the share of cycles its gates stay closed, less "
            f"{GATE_UW} uW a new gate; {FLOOR_UW} uW a flop stays.", ""]
    headers = ["Lever", "Patch", "Flops", "C0 mW", "Gates", "Duty", "Saving mW"] + (["Registers saved mW"] if before else [])
    text.append(table(headers, rows[:-1] + [None, rows[-1]]))
    if before:
        text += ["", "The measured column is the register power that each lever's banks lost between the two runs; the "
                 "leaf clock and the new gates show in the clock tree's groups instead."]
    margin = total - args.target_mw
    text += ["", f"Target {args.target_mw:.2f} mW, expected {total:.2f} mW, margin {margin:+.2f} mW."]
    pathlib.Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if margin <= 0:
        raise Failure(f"the levers give {total:.2f} mW, short of the {args.target_mw:.2f} mW target")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL savings: {failure}", file=sys.stderr)
        sys.exit(1)
