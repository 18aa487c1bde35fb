#!/usr/bin/env python3
"""Scan chain order of a routed netlist against the stitch report."""

import argparse
import re
import sys

# Cells that a scan path may pass through, input A to output X or Y
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def parse_args():
    parser = argparse.ArgumentParser(description="Follow every scan chain through the netlist and compare it with the report.")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("chains", help="stitch report (scan_chains.txt)")
    return parser.parse_args()


def plain(name):
    """Instance or net name without Verilog escapes."""
    return name.replace("\\", "").strip()


def read_report(path):
    """Chains of the report: index to (input port, output port, flop names)."""
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if line.startswith("chain "):
            current = int(fields[1])
            chains[current] = (fields[2], fields[3], int(fields[4]), [])
        elif fields and current is not None:
            chains[current][3].append(plain(fields[0]))
    return chains


def read_netlist(path):
    """Cells by instance, the loads of each net, and the port of each assigned net."""
    text = open(path).read()
    cells = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y"):
                loads.setdefault(net, []).append((plain(name), pin))
    ports = {plain(net): plain(port) for port, net in ASSIGN.findall(text)}
    return cells, loads, ports


def next_stop(net, cells, loads, ports):
    """Scan inputs and output ports reached from a net through buffers and inverters, with the inversion."""
    stops = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            stops.append(("port", ports[current], inverted))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD":
                stops.append(("flop", name, inverted))
            elif pin == "A" and PASS_CELL.match(cell):
                output = pins.get("X") or pins.get("Y")
                frontier.append((output, inverted ^ cell.startswith("sg13g2_inv")))
    return stops


def follow(input_port, cells, loads, ports, limit):
    """Flops in shift order from an input port, the port the chain ends on, and any fault on the way."""
    flops = []
    net = input_port
    while len(flops) <= limit:
        stops = next_stop(net, cells, loads, ports)
        if len(stops) != 1:
            names = ", ".join(stop[1] for stop in stops) or "nothing"
            return flops, None, f"after {len(flops)} flops the path reaches {names}"
        kind, name, inverted = stops[0]
        if inverted:
            return flops, None, f"the path into {name} is inverted"
        if kind == "port":
            return flops, name, None
        flops.append(name)
        net = cells[name][1]["Q"]
    return flops, None, f"more than {limit} flops"


def main():
    args = parse_args()
    report = read_report(args.chains)
    cells, loads, ports = read_netlist(args.netlist)
    print(f"check_scan_order: {len(cells)} cells, {len(report)} chains in the report")

    passed = 0
    failed = 0
    for index, (input_port, output_port, length, expected) in sorted(report.items()):
        flops, end, fault = follow(input_port, cells, loads, ports, 2 * length)
        differences = [k for k in range(min(len(flops), len(expected))) if flops[k] != expected[k]]
        if fault is None and end != output_port:
            fault = f"ends on {end}, not {output_port}"
        if fault is None and len(expected) != length:
            fault = f"the report lists {len(expected)} flops under a length of {length}"
        if fault is None and (len(flops) != length or differences):
            first = differences[0] if differences else min(len(flops), length)
            fault = f"{len(flops)} flops, first difference from the report at position {first}"
        if fault is None:
            print(f"check_scan_order: pass chain {index}: {input_port} to {output_port}, {length} flops in report order")
            passed += 1
        else:
            print(f"check_scan_order: FAIL chain {index}: {fault}")
            failed += 1
    print(f"check_scan_order: {passed} passed, {failed} failed")
    return 1 if failed or not report else 0


if __name__ == "__main__":
    sys.exit(main())
