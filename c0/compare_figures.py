#!/usr/bin/env python3
# Table of sign-off figures, the base against C0

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base's sign-off report")
parser.add_argument("--c0", required=True, help="C0's sign-off report")
parser.add_argument("--base-name", default="Base")
parser.add_argument("--c0-name", default="C0")
args = parser.parse_args()

reports = [json.load(open(path)) for path in (args.base, args.c0)]
figures = [report["figures"] for report in reports]

# Rows: label, figure, scale, format; a figure that a report lacks prints as a dash
rows = [("Core clock period (ns)", "period_clk_ns", 1, "{:.3f}")]
for mode in ("func", "at_speed", "shift", "capture"):
    for corner in ("SS", "TT", "FF"):
        rows.append((f"Setup, {mode} at {corner} (ns)", f"setup_slack_{mode}_{corner}_ns", 1, "{:+.4f}"))
    for corner in ("SS", "TT", "FF"):
        rows.append((f"Hold, {mode} at {corner} (ns)", f"hold_slack_{mode}_{corner}_ns", 1, "{:+.4f}"))
rows += [
    ("Power, workload at TT (mW)", "power_mw", 1, "{:.2f}"),
    ("Macro power (mW)", "macro_power_mw", 1, "{:.2f}"),
    ("Leakage (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("Static IR drop, worse rail", "ir_drop_pct", 1, "{:.2f}%"),
    ("Cells placed", "placed_cells", 1, "{:,.0f}"),
    ("Logic cells", "logic_cells", 1, "{:,.0f}"),
    ("Registers", "registers", 1, "{:,.0f}"),
    ("Cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("Utilization", "utilisation_pct", 1, "{:.2f}%"),
    ("Die area (um2)", "die_area_um2", 1, "{:,.1f}"),
    ("Wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("Vias", "vias", 1, "{:,.0f}"),
    ("Clock insertion delay at SS (ps)", "clock_latency_ns", 1000, "{:.1f}"),
    ("Clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("Clock pin slew at TT (ps)", "clock_slew_ps", 1, "{:.1f}"),
    ("Fill to first request (cycles)", "bench_fill_to_request_cycles", 1, "{:.0f}"),
    ("Issue rate (per 100 cycles)", "bench_issue_rate_pct", 1, "{:.0f}"),
]

table = []
missing = 0
for label, key, scale, form in rows:
    cells = []
    for figure in figures:
        if key in figure:
            cells.append(form.format(figure[key] * scale))
        else:
            cells.append("none")
    if all(cell == "none" for cell in cells):
        missing += 1
        continue
    table.append([label] + cells)

header = ["Figure", args.base_name, args.c0_name]
widths = [max(len(row[column]) for row in table + [header]) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
print(rule)
for row in table:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)
if missing:
    print(f"compare_figures: {missing} figures in neither report", file=sys.stderr)
