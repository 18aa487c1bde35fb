#!/usr/bin/env python3
# Deliberate test bug: damage an ECO 2 layout

import argparse
import re
import sys

SITE_WIDTH_DBU = 480


def main():
    parser = argparse.ArgumentParser(description="Damage a metal-only ECO's DEF as a wrong ECO would, for the sign-off's fault runs")
    parser.add_argument("fault", choices=["move", "resize"],
                        help="move shifts a base cell by one site; resize gives it the next drive strength")
    parser.add_argument("cell", help="the start of the base cell's name, as the DEF gives it")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    pattern = re.compile(rf"^(\s*- )({re.escape(args.cell)}\S*) (\S+)(.*?)PLACED \( (-?\d+) (-?\d+) \)", re.M | re.S)
    matches = [match for match in pattern.finditer(text) if "\n" not in match.group(4) or ";" not in match.group(4)]
    if not matches:
        sys.exit(f"eco2_damage: no placed component of {args.def_file} starts with {args.cell}")
    match = matches[0]
    name, master = match.group(2), match.group(3)

    # Move the cell by one site, or swap its master for the next drive strength
    if args.fault == "move":
        x = int(match.group(5)) + SITE_WIDTH_DBU
        replacement = f"{match.group(1)}{name} {master}{match.group(4)}PLACED ( {x} {match.group(6)} )"
        print(f"eco2_damage: moved {name} by one site")
    else:
        strength = re.search(r"_(\d+)$", master)
        if not strength:
            sys.exit(f"eco2_damage: {master} of {name} has no drive strength")
        bigger = f"{master[:strength.start()]}_{int(strength.group(1)) * 2}"
        replacement = f"{match.group(1)}{name} {bigger}{match.group(4)}PLACED ( {match.group(5)} {match.group(6)} )"
        print(f"eco2_damage: resized {name} from {master} to {bigger}")
    text = text[:match.start()] + replacement + text[match.end():]
    open(args.def_file, "w").write(text)


if __name__ == "__main__":
    main()
