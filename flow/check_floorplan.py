#!/usr/bin/env python3
# Floorplan and scan check of the placed cianjur_pf

import argparse
import collections
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from floorplan import DIE_HEIGHT, DIE_WIDTH  # noqa: E402
from lefdef import Def, read_lef_sizes, unescape  # noqa: E402

# Targets of the specification and the plan
UTILIZATION = (0.48, 0.56)
ASPECT = (1.58, 1.62)
MACRO_HALO = 1.08
TRACK_Y = 0.048
SPARE_LOGIC = {"nand2": 20.0, "nor2": 20.0, "inv": 20.0, "ao22": 20.0}
SPARE_FLOP = 40.0
CLK_CHAINS = 8
REG_CHAINS = 1
SLVT_SHARE = 0.28
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M8"
PIN_LAYERS = {"M4", "M5", "M6", "M7"}

# Port edges by name
EDGES = [
    (r"^(miss_|fill_)", "north"),
    (r"^ret[01]_", "south"),
    (r"^pf_", "east"),
    (r"^(reg_|clk$|rst_n$|test_mode$|scan_)", "west"),
]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def center(component, sizes):
    size = sizes[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"] + width / 2, component["y"] + height / 2, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="layout settings, a later file over an earlier one")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--way-orientations", nargs=8, default=["FN", "N", "FN", "N"] * 2,
                        help="planned orientations of correlation ways 0 to 7")
    args = parser.parse_args()

    for path in [args.def_path, args.chains, *args.config, args.floorplan]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"check: missing input {path}")
    print(f"check: reading {args.def_path}")
    sizes = read_lef_sizes(args.lef)
    layout = Def(args.def_path)
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    plan = json.load(open(args.floorplan))
    if layout.die is None or not layout.rows or not layout.components:
        sys.exit("check: the DEF has no die, rows or components")

    unknown = {c["master"] for c in layout.components.values() if c["master"] not in sizes}
    if unknown:
        sys.exit(f"check: masters without LEF: {sorted(unknown)[:5]}")
    unplaced = [n for n, c in layout.components.items() if c["x"] is None]
    report("placement", not unplaced, f"{len(unplaced)} unplaced components")

    # Outline and utilization
    die = layout.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    fixed = abs(die[2] - die[0] - DIE_WIDTH) < 1e-3 and abs(die[3] - die[1] - DIE_HEIGHT) < 1e-3
    report("outline", fixed and ASPECT[0] <= aspect <= ASPECT[1],
           f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um against the fixed {DIE_WIDTH:.3f} x "
           f"{DIE_HEIGHT:.3f} um, aspect {aspect:.3f}")
    core_x0 = min(row[1] for row in layout.rows)
    core_y0 = min(row[2] for row in layout.rows)
    core = [float(v) for v in plan["core"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in layout.components.items() if sizes[c["master"]]["class"].startswith("BLOCK")}
    cells = {n: c for n, c in layout.components.items() if n not in macros}
    filler = re.compile(r"^(FILLER|DECAP)")
    used = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"]
               for c in layout.components.values() if not filler.match(c["master"]))
    utilization = used / core_area
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{utilization:.3f} of the core (cells, taps and macros), band {UTILIZATION[0]}-{UTILIZATION[1]}, "
           f"planned {plan['utilization_target']}")
    report("core", abs(core_x0 - core[0]) < 0.06 and abs(core_y0 - core[1]) < 0.3,
           f"rows start at {core_x0:.3f}, {core_y0:.3f} um, core from the generator at {core[0]}, {core[1]}")

    # Macros: count, place, grid, orientation, keep-outs and open pin edges
    boxes = {}
    for name, component in macros.items():
        x_center, y_center, width, height = center(component, sizes)
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    masters = collections.Counter(c["master"] for c in macros.values())
    report("macro count", masters == {"fakeram7_128x64": 8, "fakeregfile_64x64": 3},
           ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    problems = []
    for name, component in macros.items():
        x0, y0, x1, y1 = boxes[name]
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
        if component["status"] not in ("FIXED", "PLACED") or component["status"] is None:
            problems.append(f"{name} is not placed")
        if abs(round(y0 / TRACK_Y) * TRACK_Y - y0) > 1e-6:
            problems.append(f"{name} is off the M4 track grid at y {y0}")
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} is turned ({component['orient']}), its pins leave their edge")
        for other, box in boxes.items():
            if other != name and x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                problems.append(f"{name} overlaps {other}")
        # The pin edge is west in N and east in FN, and it must face rows
        edge_x = x0 if component["orient"] == "N" else x1
        probe_x = edge_x - 3.0 if component["orient"] == "N" else edge_x + 3.0
        probe_y = (y0 + y1) / 2
        if not (core[0] < probe_x < core[2]):
            problems.append(f"{name} faces the core edge with its pins")
        for other, box in boxes.items():
            if other != name and box[0] <= probe_x <= box[2] and box[1] <= probe_y <= box[3]:
                problems.append(f"{name} faces {other} with its pins")
    report("macros", not problems, "; ".join(problems[:6]) or
           f"{len(macros)} inside the core, on the track grid, unturned, pins facing rows")
    ways = sorted((n for n in macros if "corr_table" in n),
                  key=lambda n: int(re.search(r"way[^0-9]*([0-9]+)", n).group(1)))
    expected = args.way_orientations
    orients = [macros[n]["orient"] for n in ways]
    report("macro orientation", orients == expected,
           f"correlation ways 0-7 {' '.join(orients)}, planned {' '.join(expected)}")

    intruders = []
    for name, component in cells.items():
        if component["x"] is None:
            continue
        x, y, width, height = center(component, sizes)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x0 - MACRO_HALO < x < x1 + MACRO_HALO and y0 - MACRO_HALO < y < y1 + MACRO_HALO:
                intruders.append(f"{name} in the keep-out of {macro}")
    report("keep-outs", not intruders, "; ".join(intruders[:4]) or
           f"no cell within {MACRO_HALO} um of a macro")

    # Pins: every port on its edge, fill data in bit-major order
    wrong = []
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        edge = next((e for pattern, e in EDGES if re.search(pattern, name)), None)
        if pin["x"] is None or edge is None:
            wrong.append(f"{name} has no place or no planned edge")
            continue
        side = {"north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0,
                "east": abs(pin["x"] - die[2]) < 1.0, "west": abs(pin["x"] - die[0]) < 1.0}[edge]
        if not side:
            wrong.append(f"{name} is not on the {edge} edge")
        if pin["layer"] not in PIN_LAYERS:
            wrong.append(f"{name} is on {pin['layer']}")
    report("pin edges", not wrong, "; ".join(wrong[:6]) or f"{len(layout.pins)} pins on their planned edges")
    fill = {int(re.search(r"\[(\d+)\]", n).group(1)): p["x"] for n, p in layout.pins.items()
            if n.startswith("fill_data[")}
    order = [word * 64 + bit for bit in range(64) for word in range(len(fill) // 64)]
    xs = [fill[i] for i in order if i in fill]
    report("fill order", len(xs) == 512 and all(a < b for a, b in zip(xs, xs[1:])),
           f"{len(xs)} fill_data pins, bit-major from west to east")

    # Routing layers and supply pins
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report("routing layers", (low, high) == SIGNAL_LAYERS,
           f"flow routes signals on {low} to {high}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    supply = {name: pin for name, pin in layout.pins.items() if pin["net"] in ("VDD", "VSS")}
    supply_layers = {pin["layer"] for pin in supply.values()}
    grid_layers = set()
    for net in ("VDD", "VSS"):
        grid_layers |= layout.special_nets.get(net, {}).get("layers", set())
    report("supply pins", bool(supply) and supply_layers == {SUPPLY_PIN_LAYER} and
           {"M1", "M2", "M5", "M6", "M7", "M8"} <= grid_layers,
           f"{len(supply)} supply pins on {sorted(supply_layers)}, grid on {sorted(grid_layers)}")

    # Thresholds
    flavours = collections.Counter(c["master"].rsplit("_", 1)[-1] for c in cells.values()
                                   if "_ASAP7_75t_" in c["master"])
    total = sum(flavours.values())
    report("slvt share", flavours["SL"] <= SLVT_SHARE * total,
           f"SLVT {flavours['SL']} of {total} cells ({100.0 * flavours['SL'] / total:.1f}%), at most 28%")

    # Connections and drivers by net
    pin_net = {}
    net_pins = {}
    net_driver = {}
    for net_name, net in layout.nets.items():
        net_pins[net_name] = net["connections"]
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    net_driver[net_name] = (inst, pin)
            elif inst in layout.components and \
                    sizes[layout.components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                net_driver[net_name] = (inst, pin)

    # Repair and hold fixing put buffers, inverters and delay cells on scan nets after placement.
    # Only single-input, single-output cells of those families are followed, so no gate or flop passes.
    passing = {}
    for master, size in sizes.items():
        inputs = [pin for pin, direction in size["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in size["pins"].items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and re.match(r"^(BUF|HB\d|INV|CKINV)", master):
            passing[master] = (inputs[0], master.startswith(("INV", "CKINV")))

    def source(net_name):
        """First driver of a net that is not a passing cell, with the inversions and cells on the way."""
        inversions = 0
        cells = []
        while net_name in net_driver:
            inst, pin = net_driver[net_name]
            master = layout.components[inst]["master"] if inst != "PIN" else None
            if master not in passing or inst in cells:
                return (inst, pin), inversions, cells
            input_pin, inverting = passing[master]
            inversions += inverting
            cells.append(inst)
            net_name = pin_net.get((inst, input_pin))
        return None, inversions, cells

    def named(end):
        if end is None:
            return "nothing"
        return end[1] if end[0] == "PIN" else f"{end[0]} {end[1]}"

    # Scan chains: count, balance, links, enable tree and ends
    chains = []
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"in": words[1], "out": words[2], "clock": words[3], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(unescape(words[0]))
    clk_chains = [c for c in chains if c["clock"] == "clk"]
    reg_chains = [c for c in chains if c["clock"] == "reg_clk"]
    lengths = [len(c["flops"]) for c in clk_chains]
    report("chain count", len(clk_chains) == CLK_CHAINS and len(reg_chains) == REG_CHAINS,
           f"{len(clk_chains)} chains on clk, {len(reg_chains)} on reg_clk")
    report("chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
           f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    scan_flops = {n for n, c in cells.items() if c["master"].startswith("SDF")}
    listed = [f for c in chains for f in c["flops"]]
    plain = [n for n, c in cells.items() if re.match(r"^(DFF|ASYNC)", c["master"])
             and not (c["master"].startswith("DFFASRHQN") and "reset_sync" in n)]
    report("chain cover", set(listed) == scan_flops and len(listed) == len(scan_flops) and not plain,
           f"{len(listed)} chained of {len(scan_flops)} scan flops, "
           f"{len(plain)} flops outside scan other than the reset synchronizers")

    # Trace every link back to the previous flop's QN. The stitch joins QN to SI directly, so a link
    # must keep an even number of inversions, or the patterns no longer match the chain file.
    broken = []
    buffered = 0
    linked_inverters = 0
    longest = 0
    for chain in chains:
        expected = ("PIN", chain["in"])
        ends = [(flop, pin_net.get((flop, "SI"))) for flop in chain["flops"]]
        ends.append((chain["out"], layout.pins.get(chain["out"], {}).get("net")))
        for index, (sink, net_name) in enumerate(ends):
            found, inversions, passed = source(net_name)
            if found != expected:
                broken.append(f"{sink} is fed by {named(found)}, not by {named(expected)} of {chain['in']}")
            elif inversions % 2:
                broken.append(f"{sink} is fed by {named(found)} inverted, last through {passed[0]}")
            buffered += bool(passed)
            linked_inverters += inversions > 0
            longest = max(longest, len(passed))
            if index < len(chain["flops"]):
                expected = (chain["flops"][index], "QN")
        last = chain["flops"][-1] if chain["flops"] else ""
        if re.search(r"sync[^.]*\.meta", last):
            broken.append(f"{chain['out']} ends on a synchronizer's first stage {last}")
    report("chain links", not broken, f"{len(broken)} broken: " + "; ".join(broken[:4]) if broken else
           f"{len(chains)} chains linked from scan input to scan output, {buffered} links through "
           f"buffers or inverters (up to {longest} cells), {linked_inverters} through inverters, none inverted")

    # Trace every scan enable back to the port, with no inversion
    enable_net = layout.pins.get("scan_en", {}).get("net")
    loose = []
    inverted = []
    through_inverters = 0
    for flop in sorted(scan_flops):
        found, inversions, passed = source(pin_net.get((flop, "SE")))
        if found != ("PIN", "scan_en"):
            loose.append(f"{flop} from {named(found)}")
        elif inversions % 2:
            inverted.append(flop)
        through_inverters += inversions > 0
    port_fanout = len(net_pins.get(enable_net, []))
    problems = loose[:3] + [f"{flop} inverted" for flop in inverted[:3]]
    report("scan enable", not loose and not inverted and port_fanout <= 64,
           f"{len(scan_flops) - len(loose)} of {len(scan_flops)} scan enables reach scan_en through buffers "
           f"and inverters, {len(inverted)} inverted, {through_inverters} through inverters, "
           f"{port_fanout} pins on the port's net" + (": " + "; ".join(problems) if problems else ""))

    # Spares: every cell near one of each kind
    spares = collections.defaultdict(list)
    for name, component in cells.items():
        match = re.match(r"^spare_logic_\d+_\d+_(nand2|nor2|inv|ao22)$", name)
        if match:
            spares[match.group(1)].append(center(component, sizes)[:2])
        elif re.match(r"^spare_flop_\d+_\d+$", name):
            spares["flop"].append(center(component, sizes)[:2])
    limits = dict(SPARE_LOGIC, flop=SPARE_FLOP)
    skip = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    worst = {kind: (0.0, "") for kind in limits}
    for name, component in cells.items():
        if skip.match(component["master"]) or name.startswith("spare_"):
            continue
        x, y = center(component, sizes)[:2]
        for kind in limits:
            nearest = min((math.hypot(x - sx, y - sy) for sx, sy in spares[kind]), default=math.inf)
            if nearest > worst[kind][0]:
                worst[kind] = (nearest, name)
    far = [f"{kind} {distance:.1f} um from {name}" for kind, (distance, name) in worst.items()
           if distance > limits[kind]]
    report("spare distances", not far, "; ".join(far) or ", ".join(
        f"{len(spares[kind])} {kind} within {worst[kind][0]:.1f} um" for kind in limits))

    print(f"check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
