#!/usr/bin/env python3
"""Clock gate duty by group."""

import re
import sys

LINE = re.compile(r"^DUTY (\S+)\.u_gate_duty (\d+) (\d+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gate_duty.py SIM_LOG")
    groups = {}
    seen = 0
    with open(sys.argv[1]) as log:
        for line in log:
            if not line.startswith("DUTY "):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"gate_duty: unreadable line: {line.strip()}")
            path, high, cycles = match.group(1), int(match.group(2)), int(match.group(3))
            if cycles == 0:
                sys.exit(f"gate_duty: {path} saw no clock")
            name = re.sub(r"\[\d+\]", "[*]", path.split(".", 2)[2])
            group = groups.setdefault(name, [])
            group.append(high / cycles)
            seen += 1
    if seen == 0:
        sys.exit("gate_duty: the log holds no gate counts")
    print(f"gate_duty: {seen} gates in {len(groups)} groups")
    width = max(len(name) for name in groups)
    print(f"{'Gate':<{width}}  Gates  Mean   Least  Most")
    for name in sorted(groups):
        duties = groups[name]
        print(f"{name:<{width}}  {len(duties):5d}  {sum(duties) / len(duties):.3f}  {min(duties):.3f}  {max(duties):.3f}")


if __name__ == "__main__":
    main()
