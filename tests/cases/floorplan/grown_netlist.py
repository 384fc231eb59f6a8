#!/usr/bin/env python3
# Netlist grown past the fixed outline

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Add unconnected flops ahead of the top module's end
    text = open(args.netlist).read()
    ends = [match.start() for match in re.finditer(r"^endmodule", text, re.MULTILINE)]
    if not ends:
        raise SystemExit(f"grown_netlist: no endmodule in {args.netlist}")
    extra = "".join(f"  DFFHQNx1_ASAP7_75t_R grown_flop_{index} ();\n" for index in range(args.flops))
    with open(args.out, "w") as out:
        out.write(text[:ends[-1]] + extra + text[ends[-1]:])
    print(f"grown_netlist: {args.flops} flops added to {args.out}")


if __name__ == "__main__":
    main()
