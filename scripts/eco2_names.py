#!/usr/bin/env python3
# ECO 2 register names for equivalence

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with each spare flop that ECO 2 uses named as the "
                                     "register of the RTL that it takes, so that the equivalence tool pairs them")
    parser.add_argument("netlist")
    parser.add_argument("spares", help="spares report of flow/eco2.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the spare flops that stand for registers
    names = {}
    for line in open(args.spares):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "used" and fields[2] == "sg13g2_sdfrbpq_1":
            names[fields[1]] = fields[4]
    if not names:
        sys.exit(f"eco2_names: {args.spares} names no spare flop in use")

    # Rename their instances in the copy
    text = open(args.netlist).read()
    for spare, register in names.items():
        escaped = "\\" + register + " " if re.search(r"[^\w]", register) else register
        text, count = re.subn(rf"(\bsg13g2_sdfrbpq_1\s+){re.escape(spare)}(\s*\()",
                              lambda match: match.group(1) + escaped + match.group(2), text)
        if count != 1:
            sys.exit(f"eco2_names: {spare} is placed {count} times in {args.netlist}")
        print(f"eco2_names: {spare} is named {register}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco2_names: wrote {args.out}")


if __name__ == "__main__":
    main()
