#!/usr/bin/env python3
# Stand-alone hand-off constraints of cianjur_pf

import argparse
import ast
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

CORNERS = {"slow": "SS, 0.63 V, 100 C", "fast": "FF, 0.77 V, 0 C"}
TITLE = "Cianjur-PF"


def fail(message):
    print(f"handoff sdc: {message}")
    sys.exit(1)


def measure(args, mode, corner, out):
    """Clock arrivals of each clock at one corner, in a timing session of its own."""
    arrival = out / f"arrival_{mode}_{corner}.txt"
    log = out / f"arrival_{mode}_{corner}.log"
    arrival.unlink(missing_ok=True)

    # Measure with the mode's constraints as sign-off reads them, the specification's driver on every input included,
    # so that each arrival is the one that sign-off counts the budgets from
    constraints = pathlib.Path(args.sdc_dir) / f"{mode}.sdc"

    environment = dict(os.environ, HANDOFF_LIBS=" ".join(getattr(args, f"{corner}_libs")), HANDOFF_DEF=args.layout,
                       HANDOFF_SPEF=args.spef, HANDOFF_MODE_SDC=str(constraints), HANDOFF_ARRIVAL=str(arrival))
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.run) + [args.script], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=900).returncode
    scan = subprocess.run(shlex.split(args.check_log) + [str(log)], capture_output=True, text=True)
    if status != 0 or scan.returncode != 0 or not arrival.is_file():
        fail(f"the {mode} session at the {corner} corner stopped ({log}): {scan.stdout.strip()}")
    found, held, gate_pins = {}, {}, {}
    for line in arrival.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "held":
            held.setdefault(words[1], []).append(words[2])
        elif len(words) == 3 and words[0] == "gate_pins" and words[2].isdigit():
            gate_pins[words[1]] = int(words[2])
        elif len(words) == 7:
            found[words[0]] = {"mean": float(words[1]), "register": words[2], "register_early": float(words[3]),
                               "register_late": float(words[4]), "earliest": float(words[5]),
                               "latest": float(words[6])}
        else:
            fail(f"{arrival}: unparsed line {line!r}")
    if set(found) != {"clk", "reg_clk"}:
        fail(f"{arrival}: clocks {sorted(found)}, expected clk and reg_clk")
    if not gate_pins:
        fail(f"{arrival}: no count of clock gate pins")

    # The SDC releases a kind of gate pin on every gate at once, so the mode must hold all of them or none
    for name, pins in held.items():
        if len(pins) != gate_pins.get(name):
            fail(f"{arrival}: {len(pins)} of {gate_pins.get(name)} clock gate {name} pins held at 1, the generator "
                 f"releases all or none")
    return found, held


def blocks(text):
    """Groups of lines between blank lines."""
    groups, current = [], []
    for line in text.splitlines():
        if line.strip():
            current.append(line)
        elif current:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def statements(lines):
    """Comments and commands of a group, an 'if' with its body as one command."""
    items, index = [], 0
    while index < len(lines):
        line = lines[index]
        if line.lstrip().startswith("#"):
            items.append(("comment", [line]))
            index += 1
            continue
        gathered = [line]
        while sum(g.count("{") - g.count("}") for g in gathered) > 0 and index + 1 < len(lines):
            index += 1
            gathered.append(lines[index])
        items.append(("command", gathered))
        index += 1
    return items


def arithmetic(text, numbers, source):
    """Value of a Tcl expression of numbers and numeric variables, such as a budget as a share of the period."""
    operators = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b, ast.Mult: lambda a, b: a * b,
                 ast.Div: lambda a, b: a // b if isinstance(a, int) and isinstance(b, int) else a / b}

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.Name) and node.id in numbers:
            return numbers[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            return -value(node.operand) if isinstance(node.op, ast.USub) else value(node.operand)
        fail(f"{source}: an expression that the generator can't take inline: {text}")

    try:
        tree = ast.parse(re.sub(r"\$(\w+)", r"\1", text), mode="eval")
    except SyntaxError:
        fail(f"{source}: an expression that the generator can't read: {text}")
    return value(tree.body)


def number(value):
    """A variable's value as the constraints write it, without a trailing .0."""
    return f"{value:.10g}"


def budget(command, clock, arrivals, source):
    """A delay command counted from the clock port: -max moved by the reference register's late arrival at the
    corner, -min by its early arrival."""
    sign = 1 if command.startswith("set_input_delay") else -1

    def moved(match):
        arrival = arrivals[clock]["register_late" if match.group(1) == "max" else "register_early"]
        value = float(match.group(2)) + sign * arrival
        return f"-{match.group(1)} {value:.1f}"

    if not re.search(r"-(max|min) ", command):
        fail(f"{source}: a port delay without -max or -min: {command}")
    return re.sub(r"-(max|min) (-?[\d.]+)", moved, command)


def release(held):
    """Set the clock gates' pins that the mode holds at 1 to don't-care."""
    lines = []
    for name, pins in sorted(held.items()):
        query = f'[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == {name}"]'
        lines += [f"# Keep the clock gates' {name} pins out of the case analysis above, so that the timer clocks the",
                  f"# registers behind the gates. With {name} at 1 the gate's conditional CLK to GCLK arc is always "
                  "true,",
                  "# and OpenSTA then disables the unconditional rising arc. As a don't-care, the pin keeps every arc "
                  "and",
                  f"# check that it has at 1 and adds those that it has at 0. The constant net brings {name} no path, "
                  "so the",
                  f"# timer warns that the propagated 1 differs from X and lists the {len(pins)} pins as unconstrained "
                  "endpoints.",
                  f"set_logic_dc {query}", ""]
    return lines


def convert(source, arrivals, held, corner, top, origin, writers):
    text = source.read_text()
    lines = text.splitlines()

    # A mode may be made of several files read in turn, such as a budget file and the mode's own, each under its
    # title and after a header of comments. The last title names the mode, up to its first comma.
    titles = [index for index, line in enumerate(lines) if line.startswith(f"# {TITLE}")]
    if not titles or any(line.strip() and not line.startswith("#") for line in lines[:titles[0]]):
        fail(f"{source}: no title line")
    title = lines[titles[-1]].lstrip("# ").strip().split(",")[0]
    content = [line for index, line in enumerate(lines) if index > titles[0] and index not in titles]
    collections, clocks, numbers = {}, {}, {}
    after_constants = None
    out = [f"# {title}, stand-alone for hand-off at the {corner} corner ({CORNERS[corner]})",
           f"# Generated by flow/handoff_sdc.py from {source} and the routed layout",
           f"# {origin}. Do not edit it, since {writers} {'write' if ' and ' in writers else 'writes'} it again.",
           "# Times are in ps and loads in fF, the units of the ASAP7 libraries.", ""]

    for group in blocks("\n".join(content)):
        kept, comments, dropped_driver = [], [], False
        items = statements(group)
        for kind, body in items:
            line = " ".join(part.strip() for part in body)
            if kind == "comment":
                comments.append(body[0])
                continue

            # Drop the helper and the reference-pin queries, and take the named port groups inline
            if re.match(r"source\s", line):
                continue
            match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", line)
            if match:
                clocks[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set\s+(\w+)\s+(\[get_ports\s+.*\])$", line)
            if match:
                collections[match.group(1)] = match.group(2)
                continue

            # Take periods and budgets inline as numbers
            match = re.match(r"set\s+(\w+)\s+(-?[\d.]+)$", line)
            if match:
                literal = match.group(2)
                numbers[match.group(1)] = int(literal) if re.fullmatch(r"-?\d+", literal) else float(literal)
                continue
            match = re.match(r"set\s+(\w+)\s+\[expr\s+\{(.*)\}\]$", line)
            if match:
                numbers[match.group(1)] = arithmetic(match.group(2), numbers, source)
                continue
            line = re.sub(r"\$(\w+)", lambda m: number(numbers[m.group(1)]) if m.group(1) in numbers else m.group(0),
                          line)

            # Keep the neighbour's load, not its driver, since the views are written without it
            if line.startswith("set_driving_cell"):
                dropped_driver = True
                continue

            # Unwrap the branches on flow variables: after the tree, and with scan_en held as sign-off holds it
            match = re.match(r"if\s+\{(.*)\}\s+\{\s*(.*?)\s*\}$", line)
            if match:
                condition, inner = match.groups()
                if "::clock_tree_built" in condition or re.search(r"^!\(\[info exists ::env\(\w+\)\]", condition):
                    flags = re.findall(r"::env\((\w+)\)", condition)
                    comments = [c for c in comments if not any(flag in c for flag in flags)
                                and "layout flow" not in c]
                    kept.append(inner)
                    continue
                fail(f"{source}: an 'if' that the generator can't resolve: {line}")

            # Count each port delay from the clock port
            match = re.match(r"(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(.*)$", line)
            if match:
                if match.group(3) not in clocks:
                    fail(f"{source}: {match.group(3)} is no clock from at_mean_arrival: {line}")
                clock = clocks[match.group(3)]
                line = budget(f"{match.group(1)} -clock {clock} {match.group(4)}", clock, arrivals, source)
            line = re.sub(r"\$(\w+)", lambda m: collections.get(m.group(1), m.group(0)), line)
            if re.search(r"\$|\bsource\b|::env|\bif\s*\{", line):
                fail(f"{source}: the generator can't make this line stand alone: {line}")
            kept.append(line)

        # Replace the helper's group by the rule that the numbers follow
        if not kept and clocks and any("at_mean_arrival" in " ".join(body) for _, body in items):
            other = next(name for name in CORNERS if name != corner)
            out += ["# Count port budgets from the clock port. The specification counts them from the mean clock arrival",
                    "# at the registers, and sign-off from the register nearest that mean with its derated arrival, late",
                    "# for -max and early for -min. Each input delay below is therefore the budget plus that arrival and",
                    "# each output delay the budget less it. Time this file at this corner only",
                    f"# ({top}_{corner}.lib, or the netlist with the {corner} libraries), and the other corner with",
                    f"# {top}_{source.stem}_{other}.sdc. Arrivals in this mode at this corner on the routed database,",
                    "# without a driving cell on the clock ports:"]
            for clock in ("clk", "reg_clk"):
                figure = arrivals[clock]
                out.append(f"#   {clock} mean {figure['mean']:.1f} ps, {figure['register']} "
                           f"early {figure['register_early']:.1f} ps, late {figure['register_late']:.1f} ps")
            out.append("")
            continue
        if not kept:
            continue
        if dropped_driver:
            comments.append("# Set no driving cell on the inputs, since the block's Liberty views are written without one.")
            comments.append("# The neighbour's driver (BUFx2_ASAP7_75t_R) is timed in the integrator's own netlist.")
        out += comments + kept + [""]
        if any(re.match(r"set_(case_analysis|logic_(one|zero))\s", line) for line in kept):
            after_constants = len(out)

    # Release the held gate pins after the last group of constants
    if held:
        if after_constants is None:
            fail(f"{source}: clock gate pins are held at 1 without a case analysis or logic value")
        out[after_constants:after_constants] = release(held)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="command that runs one timing script")
    parser.add_argument("--check-log", required=True, help="command that scans a timing log for errors")
    parser.add_argument("--script", default="flow/handoff_arrival.tcl")
    parser.add_argument("--layout", required=True, help="final DEF of the routed layout")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--top", default="cianjur_pf")
    parser.add_argument("--writers", default="make handoff and make b0-handoff", help="the targets that write the SDCs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.layout, args.spef, args.script, *args.slow_libs, *args.fast_libs] + \
            [str(pathlib.Path(args.sdc_dir) / f"{mode}.sdc") for mode in args.modes]:
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    out = pathlib.Path(args.out)
    work = out / "logs"
    work.mkdir(parents=True, exist_ok=True)

    # Measure the arrivals in each mode, one corner a session. With both corners loaded in one session the
    # fast corner is timed with the slow delays.
    start = time.time()
    figures, held = {}, {}
    for mode in args.modes:
        for corner in CORNERS:
            figures.setdefault(mode, {})[corner], held[(mode, corner)] = measure(args, mode, corner, work)
        for clock in ("clk", "reg_clk"):
            print(f"handoff sdc: {mode} {clock} mean arrival " + ", ".join(
                f"{figures[mode][corner][clock]['mean']:.1f} ps {corner} (clock pins "
                f"{figures[mode][corner][clock]['earliest']:.1f} to {figures[mode][corner][clock]['latest']:.1f}, "
                f"reference {figures[mode][corner][clock]['register_early']:.1f} early and "
                f"{figures[mode][corner][clock]['register_late']:.1f} late)"
                for corner in CORNERS))
        for name in sorted(set().union(*(held[(mode, corner)] for corner in CORNERS))):
            counts = [f"{len(held[(mode, corner)].get(name, []))} {corner}" for corner in CORNERS]
            print(f"handoff sdc: {mode} holds clock gate {name} pins at 1, " + ", ".join(counts))
    print(f"handoff sdc: {len(args.modes) * len(CORNERS)} sessions in {time.time() - start:.0f} s")

    # Write one stand-alone SDC for each mode and corner
    for mode in args.modes:
        source = pathlib.Path(args.sdc_dir) / f"{mode}.sdc"
        for corner in CORNERS:
            path = out / f"{args.top}_{mode}_{corner}.sdc"
            path.write_text(convert(source, figures[mode][corner], held[(mode, corner)], corner, args.top, args.layout,
                                    args.writers))
            print(f"handoff sdc: {path}")
    (out / "clock_arrival.json").write_text(json.dumps(figures, indent=1) + "\n")


if __name__ == "__main__":
    main()
