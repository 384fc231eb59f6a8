#!/usr/bin/env python3
# Hand-off views of cianjur_pf against the RTL and the floorplan

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from check_floorplan import EDGES  # noqa: E402
from floorplan import DIE_HEIGHT, DIE_WIDTH  # noqa: E402
from netlist import Netlist  # noqa: E402

CORNERS = ("slow", "fast")
SUPPLIES = {"VDD", "VSS"}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def rtl_ports(path, top):
    """{bit name: direction} from the top module's ANSI header."""
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"handoff views: no header of module {top} in {path}")
    ports = {}
    for declaration in header.group(1).split(","):
        words = " ".join(declaration.split())
        if not words:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", words)
        if not match:
            sys.exit(f"handoff views: unparsed port declaration '{words}' in {path}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_macro(path, top):
    """Size, and each pin's direction, use and shapes, of the block's macro."""
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"handoff views: no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (float(size.group(1)), float(size.group(2))) if size else None, offset, pins


def liberty_pins(path, top):
    """{pin name: direction} of the block's cell, bits of buses included."""
    text = pathlib.Path(path).read_text()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        sys.exit(f"handoff views: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[cell.end():]):
        pins[match.group(1)] = match.group(2)
    return pins


def edge_of(name):
    return next((edge for pattern, edge in EDGES if re.search(pattern, name)), None)


def on_edge(rect, edge, width, height):
    """Whether a pin shape touches the named edge of the outline."""
    x0, y0, x1, y1 = rect
    return {"west": abs(x0) < 1e-3, "east": abs(x1 - width) < 1e-3,
            "south": abs(y0) < 1e-3, "north": abs(y1 - height) < 1e-3}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True, help="the revision's top-level RTL")
    parser.add_argument("--top", default="cianjur_pf")
    parser.add_argument("--lef", default="", help="a LEF in place of the folder's own")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--sdc-read", required=True, help="command that reads each SDC, as the timing check does")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    top = args.top
    files = {"gds": views / f"{top}.gds", "lef": pathlib.Path(args.lef) if args.lef else views / f"{top}.lef",
             "netlist": views / f"{top}.v", "spef": views / f"{top}.spef"}
    files |= {f"liberty {corner}": views / f"{top}_{corner}.lib" for corner in CORNERS}
    files |= {f"sdc {mode} {corner}": views / f"{top}_{mode}_{corner}.sdc"
              for mode in args.modes for corner in CORNERS}
    missing = [f"{kind} {path}" for kind, path in files.items()
               if not path.is_file() or path.stat().st_size == 0]
    report("files", not missing, "missing or empty: " + some(missing) if missing else
           f"{len(files)} views in {views}")
    if missing:
        print("FAIL check-handoff-views")
        sys.exit(1)
    print(f"handoff views: RTL ports from {args.rtl}")
    ports = rtl_ports(args.rtl, top)

    # Outline of the abstract
    size, offset, pins = lef_macro(files["lef"], top)
    report("outline", size is not None and abs(size[0] - DIE_WIDTH) < 1e-3 and abs(size[1] - DIE_HEIGHT) < 1e-3
           and offset == (0.0, 0.0),
           f"LEF size {size[0]:.3f} x {size[1]:.3f} um, origin {offset[0]} {offset[1]}, fixed outline "
           f"{DIE_WIDTH:.3f} x {DIE_HEIGHT:.3f} um" if size else "the LEF gives no SIZE")
    width, height = size or (DIE_WIDTH, DIE_HEIGHT)

    # Pins of the abstract: every port, on its edge, and nothing else but the supplies
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    absent = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    wrong = []
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        edge = edge_of(name)
        if edge is None:
            wrong.append(f"{name} has no edge in the plan")
        elif not pin["rects"] or not all(on_edge(rect, edge, width, height) for rect in pin["rects"]):
            wrong.append(f"{name} is not on the {edge} edge")
        if pin["direction"] != ports[name]:
            wrong.append(f"{name} is {pin['direction']}, the RTL's {ports[name]}")
    report("lef pins", not (absent or extra), f"{len(signals)} signal pins for {len(ports)} RTL ports" +
           (f"; not in the LEF: {some(absent)}" if absent else "") + (f"; not in the RTL: {some(extra)}" if extra else ""))
    report("lef edges", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
           if wrong else f"{len(set(ports) & set(signals))} pins on their planned edges, directions as in the RTL")
    report("lef supplies", supplies == SUPPLIES, f"supply pins {some(supplies) or 'none'}")

    # Pins of each corner's timing view
    for corner in CORNERS:
        liberty = liberty_pins(files[f"liberty {corner}"], top)
        absent = set(ports) - set(liberty)
        extra = set(liberty) - set(ports)
        turned = [name for name in set(ports) & set(liberty) if liberty[name] != ports[name]]
        report(f"liberty {corner}", not (absent or extra or turned),
               f"{len(liberty)} pins for {len(ports)} RTL ports" + (f"; missing {some(absent)}" if absent else "") +
               (f"; not in the RTL {some(extra)}" if extra else "") +
               (f"; direction differs on {some(turned)}" if turned else ""))

    # Ports of the netlist
    netlist = Netlist(str(files["netlist"]))
    absent = set(ports) - set(netlist.ports)
    extra = set(netlist.ports) - set(ports)
    turned = [name for name in set(ports) & set(netlist.ports) if netlist.ports[name] != ports[name]]
    report("netlist ports", not (absent or extra or turned),
           f"{len(netlist.ports)} ports for {len(ports)} RTL ports" + (f"; missing {some(absent)}" if absent else "") +
           (f"; not in the RTL {some(extra)}" if extra else "") +
           (f"; direction differs on {some(turned)}" if turned else ""))

    # Constraints: stand-alone text, then each read in a fresh timing session
    loose = []
    for mode in args.modes:
        for corner in CORNERS:
            text = files[f"sdc {mode} {corner}"].read_text()
            if not re.search(r"^# Generated by \S+", text, re.M):
                loose.append(f"{mode} {corner} does not say what generated it")
            for number, line in enumerate(text.splitlines(), 1):
                code = line.split("#", 1)[0]
                if re.search(r"\bsource\b|::env|\$|^\s*if\b|at_mean_arrival|set_driving_cell", code):
                    loose.append(f"{mode} {corner} line {number}: {code.strip()}")
    report("sdc stand-alone", not loose, "; ".join(loose[:4]) if loose else
           f"{len(args.modes) * len(CORNERS)} SDCs without source, variables, branches or driving cells")
    status = subprocess.run(args.sdc_read, shell=True).returncode
    report("sdc read", status == 0,
           f"each SDC read with the netlist at its own corner: {'clean' if status == 0 else 'failed'}")

    print(f"handoff views: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    print("FAIL check-handoff-views" if failures else "PASS check-handoff-views")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
