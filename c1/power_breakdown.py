#!/usr/bin/env python3
# Power at the workload by group and unit

import argparse
import collections
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib

TOLERANCE_MW = 0.01

# Pins whose nets cross the units, so the walks never follow them
CROSSING_PINS = {"CLK", "SE", "SI", "clk", "r_clk", "w_clk"}


class Failure(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_text(path):
    path = need(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_report(path):
    report = json.loads(read_text(path))
    try:
        figures = report["checks"]["power"]["figures"]
    except KeyError:
        raise Failure(f"{path}: no power check in the report")
    values = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise Failure(f"{path}: no figure {name}")
        values[name] = figures[name]["value"]
    total_text = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
    return values, total_text


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{number}: total is not the sum of its parts: {line[:100]}")
        if fields[0] in instances:
            raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    print(f"power_breakdown: {len(instances)} instances from {path}")
    return instances


def read_groups(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise Failure(f"{path}: the clock and register query did not finish")
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    for number, line in enumerate(text.split("\n"), 1):
        if line.startswith("GROUP "):
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[1] not in groups:
                raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
            groups[fields[1]].add(fields[2])
        elif line.startswith("CLOCK "):
            fields = line.split()
            try:
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
    if not clocks:
        raise Failure(f"{path}: no clock listed")
    return groups, clocks


def read_libraries(script):
    text = read_text(script)
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        raise Failure(f"{script}: no Liberty list")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    directions = {}
    for path in paths:
        cell = None
        pending = None
        for line in read_text(path).split("\n"):
            stripped = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if found and cell:
                pending = found.group(2)
                continue
            found = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
            if found and cell and pending:
                directions[cell].setdefault(pending, found.group(1))
                pending = None
    print(f"power_breakdown: pin directions of {len(directions)} cells from {len(paths)} Liberty files")
    return directions


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in expression[1:-1].split(",") for net in split_nets(part)]
    if not expression or re.match(r"^\d+'[bhd]", expression):
        return []
    return [expression.lstrip("\\").strip()]


def read_netlist(path):
    text = read_text(path)
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pins[pin] = split_nets(expression)
        cells[name.lstrip("\\")] = (master, pins)
    ports = set()
    for kind, declared in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for port in declared.split(","):
            ports.add(port.strip())
    print(f"power_breakdown: {len(cells)} cells in {path}")
    return cells, ports


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if "::so::activity(" not in line or not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
        name = match.group(1).replace("\\", "")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
    print(f"power_breakdown: activity of {len(activity)} pins and ports from {path}")
    return activity


def unit_of(name):
    top = re.split(r"\.", name, maxsplit=1)[0]
    if top.startswith("spare_") or top.startswith("scan_chain_spare"):
        return "spares"
    if top.startswith("u_"):
        return top
    if top.startswith("g_lane["):
        return top
    return None


def bank_of(name):
    name = name.split("$", 1)[0]
    parts = name.split(".")
    return ".".join(part if part.startswith("g_lane[") else re.sub(r"\[[^\]]*\]", "", part) for part in parts)


def label_cells(cells, directions, seeds):
    """Units of each unnamed cell: those of the nearest named cells it feeds, else of those that drive it."""
    driver = {}
    sinks = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        pin_directions = directions.get(master, {})
        for pin, nets in pins.items():
            direction = pin_directions.get(pin)
            for net in nets:
                if direction == "output":
                    driver[net] = name
                    outputs[name].append(net)
                elif direction == "input" and pin not in CROSSING_PINS:
                    sinks[net].append(name)
                    inputs[name].append(net)

    labels = {name: {unit} for name, unit in seeds.items()}
    for forward in (False, True):
        frontier = {name: labels[name] for name in labels}
        while frontier:
            reached = collections.defaultdict(set)
            for name, units in frontier.items():
                if forward:
                    others = [sink for net in outputs[name] for sink in sinks[net]]
                else:
                    others = [driver[net] for net in inputs[name] if net in driver]
                for other in others:
                    if other not in labels and other in cells:
                        reached[other] |= units
            for name, units in reached.items():
                labels[name] = units
            frontier = reached
    return labels


def trace_clock(flop, cells, drivers, ports, clock_cells):
    """Root clock of a flop's clock pin, and the clock gate on the way if any."""
    nets = cells[flop][1].get("CLK", [])
    if len(nets) != 1:
        return None, None
    net = nets[0]
    gate = None
    for _ in range(64):
        if net in ports:
            return net, gate
        source = drivers.get(net)
        if source is None:
            return None, gate
        master, pins = cells[source]
        if master.startswith("ICG"):
            gate = gate or source
            net = pins["CLK"][0]
        elif source in clock_cells and "A" in pins:
            net = pins["A"][0]
        else:
            return None, gate
    return None, gate


def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(row[index])) for row in [headers] + rows if row is not None) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(headers, aligns, widths)), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off's run folder of the level")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--instances", help="per-instance power, in place of the run's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = pathlib.Path(args.run)
    out = pathlib.Path(args.out)

    # Read sign-off's own figures and reports
    figures, total_text = read_report(run / "report.json")
    instances = read_instances(args.instances or run / "power" / "instances.tsv")
    if "SCRIPT FINISHED" not in read_text(run / "power" / "power.log"):
        raise Failure(f"{run / 'power' / 'power.log'}: the power script did not finish")
    groups, clocks = read_groups(run / "power" / "clocks.log")
    directions = read_libraries(run / "power" / "power.tcl")
    cells, ports = read_netlist(run / "layout" / "final.v")
    activity = read_activity(run / "activity" / "activity.tcl")
    limits = tomllib.loads(read_text(args.limits))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise Failure(f"{args.limits}: no power.macro_mw")

    # Match the netlist to the power table
    missing = [name for name in cells if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist cells have no power, {missing[0]} first")
    for name, (master, *_) in instances.items():
        if master not in directions and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            raise Failure(f"cell {master} of {name} has no Liberty")

    # Sort each instance into sign-off's groups
    group_of = {}
    for name, (master, *_) in instances.items():
        if master in macro_mw:
            group_of[name] = "macro"
        elif name in groups["clock"]:
            group_of[name] = "gate" if master.startswith("ICG") else "tree"
        elif name in groups["sequential"]:
            group_of[name] = "register"
        else:
            group_of[name] = "logic"
    for name in groups["clock"] | groups["sequential"]:
        if name not in instances:
            raise Failure(f"grouped instance {name} has no power")

    # Add up the groups
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in instances.items():
        entry = sums[group_of[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    macro_counts = collections.Counter(instances[name][0] for name in instances if group_of[name] == "macro")
    for master in macro_counts:
        if master not in macro_mw:
            raise Failure(f"macro {master} has no macro_mw")
    fixed_w = sum(count * macro_mw[master] for master, count in macro_counts.items()) * 1e-3
    instance_w = sum(entry[4] for entry in sums.values())
    computed = {
        "clock_power_mw": (sums["tree"][4] + sums["gate"][4]) * 1e3,
        "sequential_power_mw": sums["register"][4] * 1e3,
        "combinational_power_mw": sums["logic"][4] * 1e3,
        "macro_power_mw": (sums["macro"][4] + fixed_w) * 1e3,
        "internal_power_mw": sum(entry[1] for entry in sums.values()) * 1e3,
        "switching_power_mw": sum(entry[2] for entry in sums.values()) * 1e3,
        "leakage_power_mw": sum(entry[3] for entry in sums.values()) * 1e3,
        "power_mw": (instance_w + fixed_w) * 1e3,
    }
    checks = []
    failed = []
    for name, value in computed.items():
        difference = value - figures[name]
        checks.append([name, f"{figures[name]:.4f}", f"{value:.4f}", f"{difference:+.5f}"])
        if abs(difference) > TOLERANCE_MW:
            failed.append(f"{name} is {value:.4f} mW here against {figures[name]:.4f} mW in the report")

    headers = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"]
    rows = []
    for key, label in (("tree", "clock tree, buffers and inverters"), ("gate", "clock tree, clock gates"),
                       ("register", "registers"), ("logic", "combinational logic"), ("macro", "macros, Liberty")):
        count, internal, switching, leakage, total = sums[key]
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total)])
    rows.append(["macros, fixed macro_mw", sum(macro_counts.values()), "", "", "", mw(fixed_w)])
    rows.append(None)
    rows.append(["total", len(instances), mw(sum(entry[1] for entry in sums.values())),
                 mw(sum(entry[2] for entry in sums.values())), mw(sum(entry[3] for entry in sums.values())),
                 mw(instance_w + fixed_w)])
    group_table = table(headers, rows)
    check_table = table(["Report figure", "Report mW", "Here mW", "Difference mW"], checks)

    # Label every cell with its unit
    seeds = {}
    for name in cells:
        unit = unit_of(name)
        if group_of.get(name) == "tree":
            continue
        if unit is not None:
            seeds[name] = unit
    walked = {name: cell for name, cell in cells.items() if group_of.get(name) != "tree"}
    labels = label_cells(walked, directions, seeds)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, internal, switching, leakage, total) in instances.items():
        group = group_of[name]
        if group == "tree":
            units = {"clock tree"}
        elif name in labels:
            units = labels[name]
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")) or total == 0.0 and name not in cells:
            units = {"fill and taps"}
        else:
            units = {"top level"}
        share = 1.0 / len(units)
        for unit in units:
            by_unit[unit]["cells"] += share
            by_unit[unit][group] += total * share
            by_unit[unit]["leakage"] += leakage * share
            by_unit[unit]["total"] += total * share
            if len(units) > 1:
                by_unit[unit]["shared"] += total * share
    by_unit["macros, fixed macro_mw"]["fixed"] = fixed_w
    by_unit["macros, fixed macro_mw"]["total"] = fixed_w

    def unit_order(unit):
        special = ["spares", "clock tree", "top level", "fill and taps", "macros, fixed macro_mw"]
        return (unit in special, special.index(unit) if unit in special else 0, unit)

    headers = ["Unit", "Cells", "Registers mW", "Gates mW", "Tree mW", "Logic mW", "Macros mW", "Leakage mW",
               "Total mW", "Shared mW"]
    rows = []
    for unit in sorted(by_unit, key=unit_order):
        entry = by_unit[unit]
        rows.append([unit, f"{entry['cells']:.0f}", mw(entry["register"]), mw(entry["gate"]), mw(entry["tree"]),
                     mw(entry["logic"]), mw(entry["macro"] + entry["fixed"]), mw(entry["leakage"]),
                     mw(entry["total"]), mw(entry["shared"])])
    rows.append(None)
    rows.append(["total", f"{sum(entry['cells'] for entry in by_unit.values()):.0f}",
                 *(mw(sum(entry[key] for entry in by_unit.values())) for key in ("register", "gate", "tree", "logic")),
                 mw(sum(entry["macro"] + entry["fixed"] for entry in by_unit.values())),
                 *(mw(sum(entry[key] for entry in by_unit.values())) for key in ("leakage", "total", "shared"))])
    unit_total = sum(entry["total"] for entry in by_unit.values()) * 1e3
    if abs(unit_total - figures["power_mw"]) > TOLERANCE_MW:
        failed.append(f"the units add up to {unit_total:.4f} mW against {figures['power_mw']:.4f} mW")
    unit_table = table(headers, rows)

    # Trace each register's clock pin to its root and gate
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                for net in nets:
                    drivers[net] = name
    clock_rate = {name: 2.0 / period for name, (period, _) in clocks.items()}
    flops = [name for name in instances if group_of[name] == "register"]
    flop_rows = {}
    untraced = []
    disagree = []
    for name in flops:
        root, gate = trace_clock(name, cells, drivers, ports, groups["clock"])
        if root not in clock_rate:
            untraced.append(name)
            continue
        rate = activity.get(f"{name}.CLK", (None, None))[0]
        if rate is None:
            raise Failure(f"no activity on {name}.CLK")
        quiet = rate < 0.99 * clock_rate[root]
        if quiet != (gate is not None):
            disagree.append(name)
        output = "QN" if "QN" in cells[name][1] else "Q"
        toggles = activity.get(f"{name}.{output}", (None, None))[0]
        if toggles is None:
            raise Failure(f"no activity on {name}.{output}")
        flop_rows[name] = {"root": root, "gate": gate, "power": instances[name][4], "toggles": toggles,
                           "clock_rate": rate}
    if untraced:
        raise Failure(f"{len(untraced)} registers have no traced clock, {untraced[0]} first")

    # Add up the registers by unit
    flop_units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in flop_rows.items():
        unit = unit_of(name) or "top level"
        entry = flop_units[unit]
        entry["flops"] += 1
        entry["power"] += row["power"]
        if row["gate"]:
            entry["gated"] += 1
            entry["gated_power"] += row["power"]
        else:
            entry["ungated_power"] += row["power"]
        if row["clock_rate"] < 0.99 * clock_rate[row["root"]]:
            entry["quiet"] += 1
    headers = ["Unit", "Flops", "Gated", "Quiet clock pin", "Power mW", "Gated mW", "Ungated mW", "Ungated share"]
    rows = []
    for unit in sorted(flop_units, key=unit_order):
        entry = flop_units[unit]
        rows.append([unit, f"{entry['flops']:.0f}", f"{entry['gated']:.0f}", f"{entry['quiet']:.0f}",
                     mw(entry["power"]), mw(entry["gated_power"]), mw(entry["ungated_power"]),
                     f"{100 * entry['ungated_power'] / entry['power']:.0f}%" if entry["power"] else "-"])
    totals = {key: sum(entry[key] for entry in flop_units.values())
              for key in ("flops", "gated", "quiet", "power", "gated_power", "ungated_power")}
    rows.append(None)
    rows.append(["total", f"{totals['flops']:.0f}", f"{totals['gated']:.0f}", f"{totals['quiet']:.0f}",
                 mw(totals["power"]), mw(totals["gated_power"]), mw(totals["ungated_power"]),
                 f"{100 * totals['ungated_power'] / totals['power']:.0f}%"])
    flop_table = table(headers, rows)

    # Group the ungated registers into banks
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "toggles": 0.0, "roots": set()})
    for name, row in flop_rows.items():
        if row["gate"] or unit_of(name) in (None, "spares"):
            continue
        bank = banks[bank_of(name)]
        bank["flops"] += 1
        bank["power"] += row["power"]
        bank["toggles"] += row["toggles"] / clock_rate[row["root"]] * 2.0
        bank["roots"].add(row["root"])
    headers = ["Bank", "Clock", "Flops", "Power mW", "uW a flop", "Q toggles a cycle"]
    rows = []
    for name in sorted(banks, key=lambda bank: -banks[bank]["power"]):
        bank = banks[name]
        rows.append([name, " ".join(sorted(bank["roots"])), bank["flops"], mw(bank["power"]),
                     f"{bank['power'] / bank['flops'] * 1e6:.2f}", f"{bank['toggles'] / bank['flops']:.3f}"])
    rows.append(None)
    rows.append(["total", "", sum(bank["flops"] for bank in banks.values()),
                 mw(sum(bank["power"] for bank in banks.values())), "", ""])
    bank_table = table(headers, rows)

    # Write the tables and the banks for the enable count
    out.mkdir(parents=True, exist_ok=True)
    window = figures["workload_ns"]
    with open(out / "banks.tsv", "w") as handle:
        handle.write("bank\tclock\tflops\tpower_w\tq_toggles_per_cycle\n")
        for name in sorted(banks):
            bank = banks[name]
            handle.write(f"{name}\t{' '.join(sorted(bank['roots']))}\t{bank['flops']}\t{bank['power']:.6e}\t"
                         f"{bank['toggles'] / bank['flops']:.5f}\n")
    every_bank = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "power": 0.0})
    for name, row in flop_rows.items():
        if unit_of(name) in (None, "spares"):
            continue
        bank = every_bank[bank_of(name)]
        bank["flops"] += 1
        bank["gated"] += 1 if row["gate"] else 0
        bank["power"] += row["power"]
    with open(out / "all_banks.tsv", "w") as handle:
        handle.write("bank\tflops\tgated\tpower_w\n")
        for name in sorted(every_bank):
            bank = every_bank[name]
            handle.write(f"{name}\t{bank['flops']}\t{bank['gated']}\t{bank['power']:.6e}\n")
    with open(out / "units.tsv", "w") as handle:
        handle.write("unit\tcells\tregister_w\tgate_w\ttree_w\tlogic_w\tmacro_w\tleakage_w\ttotal_w\n")
        for unit in sorted(by_unit, key=unit_order):
            entry = by_unit[unit]
            handle.write(f"{unit}\t{entry['cells']:.1f}\t{entry['register']:.6e}\t{entry['gate']:.6e}\t"
                         f"{entry['tree']:.6e}\t{entry['logic']:.6e}\t{entry['macro'] + entry['fixed']:.6e}\t"
                         f"{entry['leakage']:.6e}\t{entry['total']:.6e}\n")
    text = [
        f"Power of {run} ({total_text}), over the whole workload run of {window:.1f} ns.",
        "Leakage is a column of its own and is counted once, inside each total.",
        "",
        "Power by group",
        "",
        group_table,
        "",
        "Report figures against the sums",
        "",
        check_table,
        "",
        "Power by unit (unnamed cells go to the unit of the nearest named cells that they feed, else that drives",
        "them, shared equally at equal distance; the shared column is the part split so)",
        "",
        unit_table,
        "",
        "Registers by unit (gated: the clock pin traces to a clock gate; quiet: its clock pin toggles under 99% of",
        "the root clock's rate)",
        "",
        flop_table,
        "",
        f"Ungated register banks ({len(banks)} banks; toggles are the mean over the bank's bits, a cycle of its clock)",
        "",
        bank_table,
        "",
    ]
    if disagree:
        text.append(f"{len(disagree)} registers are gated by the trace but not by the activity, or the other way, "
                    f"{disagree[0]} first.")
    (out / "breakdown.txt").write_text("\n".join(text))
    print("\n".join(text))
    if failed:
        raise Failure("; ".join(failed))
    print(f"power_breakdown: every total adds up to within {TOLERANCE_MW} mW, tables in {out / 'breakdown.txt'}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
