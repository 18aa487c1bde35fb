#!/usr/bin/env python3
"""Copy a routed netlist with one scan chain broken, for the scan shift self-test."""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description="Write a copy of the netlist with a broken scan chain.")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="tie the scan input of the flop at POSITION of CHAIN (0 next to scan_in) low")
    fault.add_argument("--swap", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                       help="swap the two scan_in pins")
    parser.add_argument("--chains", help="stitch report, needed with --tie")
    return parser.parse_args()


def chain_flops(report, chain):
    """Flop names of one chain in shift order, as the netlist spells them."""
    flops = []
    inside = False
    for line in open(report):
        if line.startswith("chain "):
            inside = int(line.split()[1]) == chain
            continue
        if inside and line.strip():
            flops.append(line.strip().replace("\\", ""))
    return flops


def tie_scan_input(lines, instance):
    """Replace the SCD connection of one instance with a constant."""
    header = re.compile(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(")
    for index, line in enumerate(lines):
        if header.match(line):
            for cursor in range(index, min(index + 10, len(lines))):
                updated, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", lines[cursor])
                if count:
                    lines[cursor] = updated
                    return lines[cursor].strip()
                if ");" in lines[cursor]:
                    break
            break
    sys.exit(f"break_scan_chain: no SCD pin found on {instance}")


def main():
    args = parse_args()
    lines = open(args.netlist).read().split("\n")

    # Tie one flop's scan input, so that the chain behind it is cut off
    if args.tie:
        chain, position = args.tie
        if not args.chains:
            sys.exit("break_scan_chain: --tie needs --chains")
        flops = chain_flops(args.chains, chain)
        if not 0 <= position < len(flops):
            sys.exit(f"break_scan_chain: chain {chain} has {len(flops)} flops, no position {position}")
        connection = tie_scan_input(lines, flops[position])
        print(f"break_scan_chain: chain {chain}, flop {position} of {len(flops)} ({flops[position]}): {connection}")

    # Swap two scan inputs, which leaves every chain whole but fed from the wrong pin
    if args.swap:
        first, second = args.swap
        pattern = re.compile(rf"\bscan_in\[({first}|{second})\]")
        other = {str(first): str(second), str(second): str(first)}
        swapped = 0
        for index, line in enumerate(lines):
            if line.lstrip().startswith(("input", "output")):
                continue
            lines[index], count = pattern.subn(lambda match: f"scan_in[{other[match.group(1)]}]", line)
            swapped += count
        if swapped < 2:
            sys.exit(f"break_scan_chain: found {swapped} uses of scan_in[{first}] and scan_in[{second}]")
        print(f"break_scan_chain: swapped scan_in[{first}] and scan_in[{second}] at {swapped} connections")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
