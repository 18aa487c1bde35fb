#!/usr/bin/env python3
"""Power split by group and unit."""

import argparse
import csv
import re
import sys

UNITS = (
    ("gen_lane[*].u_span_lane", re.compile(r"gen_lane\[\d+\]\.u_span_lane\.")),
    ("gen_lane[*].u_warp_lane", re.compile(r"gen_lane\[\d+\]\.u_warp_lane\.")),
    ("gen_bank[*]", re.compile(r"gen_bank\[\d+\]\.")),
    ("u_bank_crossbar", re.compile(r"u_bank_crossbar\.")),
    ("u_mesh_ingress", re.compile(r"u_mesh_ingress\.")),
    ("u_tile_drain", re.compile(r"u_tile_drain\.")),
    ("u_trap_ingress", re.compile(r"u_trap_ingress\.")),
    ("u_lane_dispatch", re.compile(r"u_lane_dispatch\.")),
    ("u_config_ring", re.compile(r"u_config_ring\.")),
    ("u_tile_control", re.compile(r"u_tile_control\.")),
)
FLOP = re.compile(r"sg13g2_s?dfr|sg13g2_dllr")
GATE = re.compile(r"sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13")
TREE = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)")
GROUPS = ("Flops", "Clock gates", "Clock tree buffers", "SRAMs", "Other logic")


def classify(instance, cell):
    if FLOP.search(cell):
        return "Flops"
    if GATE.search(cell):
        return "Clock gates"
    if SRAM.search(cell):
        return "SRAMs"
    if TREE.match(instance):
        return "Clock tree buffers"
    return "Other logic"


def unit_of(instance):
    for name, pattern in UNITS:
        if pattern.match(instance):
            return name
    return "top"


def read_instances(path):
    groups = {name: [0.0, 0] for name in GROUPS}
    units = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in reader.fieldnames:
                sys.exit(f"power_split: {path} has no column {field}")
        for row in reader:
            try:
                power = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_split: unreadable power in {path}: {row}")
            group = classify(row["instance"], row["cell"])
            groups[group][0] += power
            groups[group][1] += 1
            if group in ("Flops", "Clock gates"):
                unit = units.setdefault(unit_of(row["instance"]), [0.0, 0, 0.0, 0])
                offset = 0 if group == "Flops" else 2
                unit[offset] += power
                unit[offset + 1] += 1
    if groups["Flops"][1] == 0:
        sys.exit(f"power_split: {path} holds no flops")
    return groups, units


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", nargs="+", help="power/instances.tsv of one or more sign-off runs")
    parser.add_argument("--label", action="append", help="column label of each run")
    args = parser.parse_args()
    labels = args.label or [f"run {index + 1}" for index in range(len(args.instances))]
    if len(labels) != len(args.instances):
        sys.exit("power_split: give one --label for each run")

    print(f"power_split: reading {len(args.instances)} run(s)", file=sys.stderr)
    runs = [read_instances(path) for path in args.instances]

    header = ["Group"]
    for label in labels:
        header += [f"{label} mW", f"{label} cells"]
    rows = []
    for group in GROUPS:
        row = [group]
        for groups, _ in runs:
            row += [f"{groups[group][0] * 1e3:.2f}", groups[group][1]]
        rows.append(row)
    total = ["Total"]
    for groups, _ in runs:
        total += [f"{sum(value[0] for value in groups.values()) * 1e3:.2f}", ""]
    rows.append(total)
    print(table(header, rows))
    print()

    header = ["Unit"]
    for label in labels:
        header += [f"{label} flop mW", f"{label} flops", f"{label} gates"]
    names = [name for name, _ in UNITS] + ["top"]
    rows = []
    for name in names:
        if not any(name in units for _, units in runs):
            continue
        row = [name]
        for _, units in runs:
            unit = units.get(name, [0.0, 0, 0.0, 0])
            row += [f"{unit[0] * 1e3:.2f}", unit[1], unit[3]]
        rows.append(row)
    print(table(header, rows))


if __name__ == "__main__":
    main()
