#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from lefdef import unescape  # noqa: E402
from netlist import Netlist  # noqa: E402

CLOCKS = {"clk": 8, "reg_clk": 1}
PATTERN_BITS = 128


def fail(message):
    print(f"scan shift: {message}")
    print("FAIL check-scan-shift")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            chains.append({"in": words[1], "out": words[2], "clock": words[3], "length": int(words[4]),
                           "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(unescape(words[0]))
        else:
            fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    return chains


def polarity(netlist, chain):
    """Inversions from the scan input to the scan output, or the first broken link."""
    inversions = 0
    previous = ("port", chain["in"])
    for flop in chain["flops"]:
        if flop not in netlist.cells:
            return None, f"{flop} is not in the netlist"
        master, pins = netlist.cells[flop]
        if not master.startswith("SDF"):
            return None, f"{flop} is a {master}, not a scan flop"
        kind, name, pin, count = netlist.source(pins.get("SI", ""))
        if (kind, name) != previous or (kind == "cell" and pin != "QN"):
            return None, f"{flop} SI comes from {kind} {name}, not from {previous[1]}"
        inversions += count + (1 if kind == "cell" else 0)
        previous = ("cell", flop)
    kind, name, pin, count = netlist.source(chain["out"])
    if (kind, name) != previous or pin != "QN":
        return None, f"{chain['out']} is driven from {kind} {name}, not from {previous[1]}"
    return (inversions + count + 1) % 2, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench, args.cells, *args.macros]:
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")
    start = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the chains and their links
    print(f"scan shift: reading {args.netlist} and {args.chains}")
    try:
        netlist = Netlist(args.netlist)
    except ValueError as error:
        fail(str(error))
    chains = read_chains(args.chains)
    counts = {clock: sum(1 for c in chains if c["clock"] == clock) for clock in CLOCKS}
    if counts != CLOCKS or len(chains) != sum(CLOCKS.values()):
        fail(f"chains by clock {counts}, expected {CLOCKS}")
    ports = [f"scan_in[{i}]" for i in range(8)] + ["scan_reg_in"]
    if [c["in"] for c in chains] != ports:
        fail(f"chain inputs {[c['in'] for c in chains]}, expected {ports}")
    problems = []
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"{chain['in']} states {chain['length']} flops and lists {len(chain['flops'])}")
        chain["parity"], problem = polarity(netlist, chain)
        if problem:
            problems.append(f"{chain['in']}: {problem}")
    if problems:
        fail("; ".join(problems[:6]))
    listed = {flop for chain in chains for flop in chain["flops"]}
    unlisted = sorted(n for n, (m, _) in netlist.cells.items() if m.startswith("SDF") and n not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops in no chain, such as {unlisted[:3]}")
    for chain in chains:
        print(f"scan shift: {chain['in']} to {chain['out']} on {chain['clock']}, {chain['length']} flops, "
              f"{'inverting' if chain['parity'] else 'not inverting'}")

    # Check that every cell has a model
    cell_files = [args.cells]
    masters = {m for m, _ in netlist.cells.values()}
    known = set()
    for path in cell_files + args.macros:
        known |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    missing = sorted(m for m in masters if m not in known and not re.match(r"^(TAPCELL|FILLER|DECAP)", m))
    if missing:
        fail(f"no model for {missing[:6]}")

    # Write the chain table for the bench
    with open(out / "scan_chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {len(chains)};\n")
        table.write(f"localparam int PATTERN_BITS = {PATTERN_BITS};\n")
        table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        table.write("localparam bit PARITY [CHAINS] = '{" + ", ".join(str(c["parity"]) for c in chains) + "};\n")

    # Build the netlist with its bench
    physical = out / "physical_cells.v"
    physical.write_text("".join(f"module {m} ();\nendmodule\n" for m in sorted(masters)
                                if re.match(r"^(TAPCELL|FILLER|DECAP)", m) and m not in known))

    # Compile the C++ unoptimized: that takes a sixth of the time, and the shift still runs in a second
    command = [args.verilator, "--binary", "--timing", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb",
               "-j", str(args.threads), "--Mdir", str(out / "obj"), "-I" + str(out), args.bench,
               args.netlist, str(physical), *cell_files, *args.macros]
    print(f"scan shift: building {len(netlist.cells)} instances of {len(masters)} cells")
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(out / "build.log").read()[-3000:])
        fail(f"the build stopped ({out / 'build.log'})")
    built = time.time()
    print(f"scan shift: built in {built - start:.0f} s")

    # Shift
    with open(out / "sim.log", "w") as log:
        result = subprocess.run([str(out / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"], stdout=log, stderr=subprocess.STDOUT,
                                timeout=600)
    text = open(out / "sim.log").read()
    print("\n".join(line for line in text.splitlines() if line.startswith("shift")))
    print(f"scan shift: simulated in {time.time() - built:.0f} s")
    passed = result.returncode == 0 and re.search(r"^shift: every chain passed$", text, re.M) \
        and len(re.findall(r"^shift: chain \d+ passed", text, re.M)) == len(chains)
    print("PASS check-scan-shift" if passed else "FAIL check-scan-shift")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
