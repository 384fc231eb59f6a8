#!/usr/bin/env python3
# Bad spare flop cases for the spare check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--case", required=True, choices=["gated", "reg_clk", "reg_chain"])
parser.add_argument("--out-netlist", required=True)
parser.add_argument("--out-chains", required=True)
args = parser.parse_args()

SPARE = "spare_flop_1_1"
text = open(args.netlist).read()
chains = open(args.chains).read().splitlines()


def pin_net(instance, pin):
    match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"spare_flop_moved: no instance {instance}")
    net = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(1))
    if not net:
        sys.exit(f"spare_flop_moved: no pin {pin} on {instance}")
    return net.group(1).strip()


def set_pin(instance, pin, net):
    global text
    match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\." + pin + r"\(\s*(\\\S+\s|[^()]*?)\s*\)", f".{pin}({net})", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]


# Find the register port chain and its last flop
header = next(index for index, line in enumerate(chains) if line.startswith("chain") and line.split()[3] == "reg_clk")
reg_flops = [line.split()[0] for line in chains[header + 1:] if line.strip() and not line.startswith("chain")]
reg_last = reg_flops[-1].replace("\\", "")
reg_last = "\\" + reg_last + " " if not re.match(r"^[A-Za-z_][\w$]*$", reg_last) else reg_last

# Move the spare flop's clock behind a clock gate
if args.case == "gated":
    set_pin(SPARE, "CLK", pin_net(r"\u_offset_learner.g_record[0].u_gate.u_icg ", "GCLK"))

# Move the spare flop's clock to a register port leaf
if args.case == "reg_clk":
    set_pin(SPARE, "CLK", pin_net(reg_last, "CLK"))

# Move the spare flop to the end of the register port chain
if args.case == "reg_chain":
    set_pin(SPARE, "SI", pin_net(reg_last, "QN"))
    chains = [line for line in chains if line.split()[:1] != [SPARE]]
    chains.append(f"  {SPARE}")

open(args.out_netlist, "w").write(text)
open(args.out_chains, "w").write("\n".join(chains) + "\n")
print(f"spare_flop_moved: wrote the {args.case} case")
