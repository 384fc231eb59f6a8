#!/usr/bin/env python3
# Equivalence job for the placed netlist

import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--remove", nargs="+", default=["scan_out", "scan_reg_out"])
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--reset", nargs="+", default=[], metavar="PORT=VALUE")
parser.add_argument("--reset-cycles", type=int, default=4)
parser.add_argument("--gates-as-enables", action="store_true")
args = parser.parse_args()

folder = pathlib.Path(args.folder)
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Copy the netlist without the scan outputs, which the reference lacks too
text = pathlib.Path(args.netlist).read_text()
for port in args.remove:
    pattern = re.escape(port)
    text = re.sub(rf",?\s*\b{pattern}\b(?=\s*[,)])", "", text, count=1)
    text = re.sub(rf"^\s*output\s+(\[[^\]]+\]\s*)?{pattern}\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"\b{pattern}\b(\[\d+\])?", lambda m: f"unused_{port}" + (
        "_" + m.group(1)[1:-1] if m.group(1) else ""), text)
    names = sorted(set(re.findall(rf"\bunused_{pattern}(?:_\d+)?\b", text)))
    if names:
        text = re.sub(r"(\);\s*\n)", r"\1" + "".join(f"  wire {name};\n" for name in names), text, count=1)
(inputs / "netlist.v").write_text(text)

# Copy the synthesis stages that guide the proof
if (inputs / "stages").exists():
    shutil.rmtree(inputs / "stages")
shutil.copytree(args.stages, inputs / "stages")

# Compare from a common reset where one is named, else each power-up of the netlist against one of the reference
if args.reset:
    resets = ", ".join(item.replace("=", ": ") for item in args.reset)
    mode = f"mode: reset\nreset: {{{resets}}}\nreset_cycles: {args.reset_cycles}\n"
    # Tick each clock through the reset, since with two clocks named the checker counts no tick otherwise
    mode += "settle_on: each_clock\n"
else:
    mode = "mode: replace\n"
if args.gates_as_enables:
    mode += "clock_gates: as_enables\n"

# Write the job
libs = ", ".join(f"'{lib}'" for lib in args.lib)
(folder / "job.yaml").write_text(
    "input_paths:\n"
    "  - ['in/reference.v', 'in/reference.v.boxes']\n"
    "  - ['in/netlist.v', 'in/reference.v.boxes']\n"
    f"verilog_design1_top: '{args.top}'\n"
    f"verilog_design2_top: '{args.top}'\n"
    f"liberty_files: [{libs}]\n"
    f"{mode}"
    "golden_x: free\n"
    "coarse_cells: true\n"
    "clock: ['clk', 'reg_clk']\n"
    "control_rule: off\n"
    "constants: {scan_en: 0}\n"
    "hints: ['in/stages']\n"
    f"threads: {args.threads}\n"
    f"budget_wall_s: {args.wall}\n"
    "report_json: 'report.json'\n")
print(f"equivalence job: {folder / 'job.yaml'}")
