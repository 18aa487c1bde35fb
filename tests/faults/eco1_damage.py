#!/usr/bin/env python3
# Deliberate test bug: damage an ECO 1 layout

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Damage an ECO'd DEF as a wrong ECO would, for the sign-off's fault runs")
    parser.add_argument("fault", choices=["clock-buffer", "skip-chain"],
                        help="clock-buffer puts a new flop behind a new clock buffer; skip-chain takes a new flop "
                             "out of its scan chain")
    parser.add_argument("flop", help="the start of the new flop's name, as the DEF gives it")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    first = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    last = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    names = [line.split()[1] for line in lines[first:last] if line.startswith("    - " + args.flop)]
    if len(names) != 1:
        sys.exit(f"eco1_damage: {len(names)} components of {args.def_file} start with {args.flop}")
    args.flop = names[0]
    flop = re.escape(args.flop)

    # Find the statements of the flop's component and of the nets on its pins
    def statement_range(start):
        end = start
        while not lines[end].rstrip().endswith(";"):
            end += 1
        return start, end

    component = next((index for index, line in enumerate(lines) if re.match(rf"\s*- {flop} ", line)), None)
    if component is None:
        sys.exit(f"eco1_damage: no component {args.flop} in {args.def_file}")
    place = re.search(r"PLACED \( (\d+) (\d+) \)", lines[component])

    def net_on(pin):
        pattern = re.compile(rf"\( {flop} {pin} \)")
        for index, line in enumerate(lines):
            if line.startswith("    - ") and pattern.search(line):
                return statement_range(index)
            if pattern.search(line):
                start = index
                while not lines[start].startswith("    - "):
                    start -= 1
                return statement_range(start)
        sys.exit(f"eco1_damage: no net on {args.flop} {pin}")

    if args.fault == "clock-buffer":
        # Put the flop behind a new buffer on its leaf
        start, end = net_on("CLK")
        for index in range(start, end + 1):
            lines[index] = lines[index].replace(f"( {args.flop} CLK )", "( eco1_fault_clock_buffer A )")
        lines.insert(end + 1, f"    - eco1_fault_clock ( eco1_fault_clock_buffer X ) ( {args.flop} CLK ) + USE CLOCK ;")
        lines.insert(component + 1, f"    - eco1_fault_clock_buffer sg13g2_buf_2 + PLACED ( {place.group(1)} "
                                    f"{place.group(2)} ) N ;")
        counts = {"COMPONENTS": 1, "NETS": 1}
    else:
        # Hand the flop's scan input on to the flop that follows it
        scan_start, scan_end = net_on("SCD")
        scan_net = lines[scan_start].split()[1]
        output_start, output_end = net_on("Q")
        follower = None
        for index in range(output_start, output_end + 1):
            match = re.search(r"\( (\S+) SCD \)", lines[index])
            if match:
                follower = match.group(1)
                lines[index] = lines[index].replace(match.group(0), "")
        if follower is None:
            sys.exit(f"eco1_damage: no flop follows {args.flop} in its chain")
        lines[scan_start] = lines[scan_start].replace(f"- {scan_net} ", f"- {scan_net} ( {follower} SCD ) ", 1)
        counts = {}
        print(f"eco1_damage: {follower} now takes its scan input from {scan_net}, around {args.flop}")

    # Count the new statements in their section headers
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if match and match.group(1) in counts:
            lines[index] = f"{match.group(1)} {int(match.group(2)) + counts[match.group(1)]} ;"
    open(args.def_file, "w").write("\n".join(lines))
    print(f"eco1_damage: wrote {args.def_file} with the fault {args.fault} on {args.flop}")


if __name__ == "__main__":
    main()
