#!/usr/bin/env python3
# ECO 2 wiring splice

import argparse
import sys


def net_entries(lines, section):
    """Return {net name: (first line, last line)} of the entries of a DEF section."""
    start = next(index for index, line in enumerate(lines) if line.startswith(section + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + section))
    entries = {}
    index = start + 1
    while index < end:
        if lines[index].startswith("    - "):
            name = lines[index].split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[name] = (first, index)
        index += 1
    return entries


def connections(lines):
    """The connection tokens of a net entry, without its wiring."""
    return sorted(token for token in " ".join(lines).split("+ ROUTED")[0].split() if token != ";")


def main():
    parser = argparse.ArgumentParser(description="Copy the wiring of every net that the routing session routed or "
                                     "moved into the rewired DEF")
    parser.add_argument("--patched", required=True, help="DEF of the rewired layout")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, the held nets as special nets")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", help="file for the names of the nets whose wiring changed")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_entries = net_entries(patched, "NETS")
    held = set(net_entries(routed, "SPECIALNETS"))
    routed_entries = {name: bounds for name, bounds in net_entries(routed, "NETS").items() if name not in held}
    print(f"eco2_splice: {len(patched_entries)} nets in {args.patched}, {len(routed_entries)} left regular and "
          f"{len(held)} special in {args.routed}")

    # Take every regular net of the routing session whose wiring differs
    missing = sorted(name for name in names if name not in routed_entries)
    if missing:
        sys.exit(f"eco2_splice: {len(missing)} nets to route are not regular in {args.routed}, such as {missing[:4]}")
    replacements = {}
    for name, (first, last) in routed_entries.items():
        if name not in patched_entries:
            sys.exit(f"eco2_splice: net {name} is missing from {args.patched}")
        patched_first, patched_last = patched_entries[name]
        old = patched[patched_first:patched_last + 1]
        new = routed[first:last + 1]
        if old == new:
            continue
        if connections(old) != connections(new):
            sys.exit(f"eco2_splice: net {name} has other connections in {args.routed}")
        replacements[patched_first] = (patched_last, new, name)
    moved = sorted(name for _, _, name in replacements.values() if name not in names)
    print(f"eco2_splice: {len(replacements)} nets with new wiring, {len(moved)} of them moved to make way")

    # Write the rewired DEF with those entries in place
    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry, _ = replacements[index]
            output.extend(entry)
            index = last + 1
            continue
        output.append(patched[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    if args.changed:
        with open(args.changed, "w") as handle:
            handle.write("".join(f"{name}\n" for _, _, name in sorted(replacements.values(), key=lambda item: item[2])))
    print(f"eco2_splice: wrote {args.out}")


if __name__ == "__main__":
    main()
