#!/usr/bin/env python3
# Scan net fault in a copy of a DEF

import argparse
import re
import sys

CASES = ("link_cut", "link_inverted", "enable_tied", "enable_inverted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_path).read()

    # Read masters, and the connections of each net, with names as the DEF escapes them
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", text[text.index("\nCOMPONENTS "):start], re.M))
    nets = {}
    driver = {}
    for record in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", text[start:end], re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", record.group(2))
        nets[record.group(1)] = connections
        for inst, pin in connections:
            if pin in ("Y", "L"):
                driver[record.group(1)] = inst
    net_of = {(inst, pin): net for net, connections in nets.items() for inst, pin in connections}

    def inverter_behind(net):
        """First inverter that drives the net, through at most eight buffers and inverters."""
        for _ in range(8):
            master = masters.get(driver.get(net), "")
            if master.startswith("INV"):
                return driver[net]
            if not master.startswith(("BUF", "HB")):
                return None
            net = net_of.get((driver[net], "A"))
        return None

    # Pick the first scan pin behind an inverter, so that the fault lands where the check follows inverters
    pin = "SE" if args.case.startswith("enable") else "SI"
    flop = next((inst for (inst, name), net in net_of.items()
                 if name == pin and masters.get(inst, "").startswith("SDF") and inverter_behind(net)), None)
    if flop is None:
        sys.exit(f"scan_net_fault: no {pin} pin behind an inverter in {args.def_path}")
    net = net_of[(flop, pin)]

    # Take the pin off its net, then put it ahead of that inverter, which flips it, or on a tie-low cell
    if args.case.endswith("inverted"):
        target = net_of.get((inverter_behind(net), "A"))
    elif args.case == "enable_tied":
        target = next((net for net, inst in driver.items() if masters.get(inst, "").startswith("TIELO")), None)
    else:
        target = None
    if args.case != "link_cut" and target is None:
        sys.exit(f"scan_net_fault: nothing to move {flop} {pin} to")
    token = re.compile(r"\s*\( " + re.escape(flop) + r" " + pin + r" \)")
    nets_text, count = token.subn("", text[start:end])
    if target is not None:
        head = re.compile(r"^(\s*- " + re.escape(target) + r") \(", re.M)
        nets_text, added = head.subn(lambda match: f"{match.group(1)} ( {flop} {pin} ) (", nets_text, count=1)
        count += added
    if count != (1 if target is None else 2):
        sys.exit(f"scan_net_fault: {flop} {pin} could not be moved ({count} edits)")
    with open(args.out, "w") as out:
        out.write(text[:start] + nets_text + text[end:])
    print(f"scan_net_fault: {args.case}: {flop} {pin} taken off {net}" +
          (f" and put on {target}" if target else "") + f", written to {args.out}")


if __name__ == "__main__":
    main()
