#!/usr/bin/env python3
"""Spare cell reach of a routed layout"""

import argparse
import collections
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SPARE = re.compile(r"^spare_(\w+?)_(sdfrbpq|nand2|nor2|inv|buf|mux2|xor2|a21oi|dlygate4sd\d|antennanp|tie)_\d+$")
REGISTER_MASTER = re.compile(r"^sg13g2_s?dfrbpq?_\d$")

# Register groups reported beside the units, where an ECO is expected to land
GROUPS = [
    "mesh_buffer_control=^u_mesh_ingress\\.(write_buffer|read_buffer|buffer_full|buffer_taken|node_index"
    "|mesh_error_pulse|load_active)",
]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for match in COMPONENT.finditer(text, start, end):
        name, master, x, y = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    return cells


def unit_of(name):
    top = name.split(".")[0].split("/")[0]
    return re.sub(r"\$.*$", "", top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--group", action="append", default=None,
                        help="NAME=REGEX, registers reported as a unit of their own (default: the mesh buffer control)")
    args = parser.parse_args()

    print(f"spare_reach: reading {args.def_file}", flush=True)
    cells = read_def(args.def_file)
    groups = [entry.split("=", 1) for entry in (args.group or GROUPS)]
    groups = [(name, re.compile(pattern)) for name, pattern in groups]
    print(f"spare_reach: {len(cells)} components", flush=True)

    # Sort the spares by function and cluster, and the registers by unit
    spares = collections.defaultdict(list)
    clusters = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if match:
            cluster, function = match.groups()
            clusters[cluster][function] += 1
            places[cluster].append((x, y))
            if function != "tie":
                spares[function].append((x, y))
        elif REGISTER_MASTER.match(master):
            registers[unit_of(name)].append((x, y))
            for group, pattern in groups:
                if pattern.match(name):
                    registers[group].append((x, y))

    lines = []
    for group, _ in groups:
        if group not in registers:
            print(f"spare_reach: FAIL, group {group} matches no register")
            return 1
    if not spares:
        print(f"spare_reach: FAIL, {args.def_file} holds no spare cells")
        return 1

    # Report each cluster's place and contents
    lines.append("Clusters (centre of their cells in um, cells by function)")
    for cluster in sorted(clusters):
        xs = [point[0] for point in places[cluster]]
        ys = [point[1] for point in places[cluster]]
        contents = ", ".join(f"{count} {function}" for function, count in sorted(clusters[cluster].items()))
        lines.append(f"  {cluster:16s} x {statistics.median(xs):7.1f} y {statistics.median(ys):7.1f}  "
                     f"spread {max(xs) - min(xs):5.1f} x {max(ys) - min(ys):5.1f}  {contents}")
    total = sum(sum(counter.values()) for counter in clusters.values())
    ties = sum(counter["tie"] for counter in clusters.values())
    lines.append(f"  {len(clusters)} clusters, {total - ties} spare cells and {ties} ties")

    # Report the distance from each unit's registers to the nearest spare of each function
    functions = sorted(spares)
    lines.append("")
    lines.append("Manhattan distance in um from each unit's registers to the nearest spare, median / worst")
    lines.append(f"  {'unit':22s} {'regs':>5s}  " + "  ".join(f"{function:>13s}" for function in functions))
    worst_overall = {}
    for unit in sorted(registers):
        points = registers[unit]
        row = []
        for function in functions:
            candidates = spares[function]
            distances = [min(abs(x - sx) + abs(y - sy) for sx, sy in candidates) for x, y in points]
            median = statistics.median(distances)
            worst = max(distances)
            worst_overall[function] = max(worst_overall.get(function, 0.0), worst)
            row.append(f"{median:6.0f}/{worst:6.0f}")
        lines.append(f"  {unit:22s} {len(points):5d}  " + "  ".join(f"{cell:>13s}" for cell in row))
    lines.append("  " + "worst over all units: " +
                 ", ".join(f"{function} {worst_overall[function]:.0f}" for function in functions))

    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    print(f"spare_reach: PASS, {total - ties} spares in {len(clusters)} clusters, {len(registers)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
