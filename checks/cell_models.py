#!/usr/bin/env python3
# Cell models from Liberty for the netlist simulations

import argparse
import gzip
import re
import subprocess
import sys

# The Liberty gives the clock gates a state table, which the reader leaves out
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    # Read the functions of every cell. The kit's own models are not used: in Verilator, a flop behind
    # a clock buffer took the new value of the flop before it in the chain.
    reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path};" for path in args.liberty)
    result = subprocess.run([args.yosys, "-q", "-p", f"{reads} write_verilog -noattr {args.out}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell models: the Liberty reader stopped: {result.stderr.strip()[-400:]}")

    # Add a latch and gate for each clock gate
    gates = set()
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            gates |= set(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", liberty.read(), re.M))
    written = set(re.findall(r"^module\s+(\w+)", open(args.out).read(), re.M))
    with open(args.out, "a") as models:
        for name in sorted(gates - written):
            models.write(CLOCK_GATE.format(name=name))
    print(f"cell models: {len(written)} cells from Liberty and {len(gates - written)} clock gates in {args.out}")


if __name__ == "__main__":
    main()
