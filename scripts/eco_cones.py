#!/usr/bin/env python3
# Functional ECO cones

import argparse
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL_OUTPUTS = {"Q", "Q_N"}
SIGNATURE_BITS = 512


def read_liberty(paths):
    """Return {cell: {pin: (direction, function or None)}} for every cell of the libraries."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    pin_depth = depth
                    cells[cell].setdefault(pin, ["input", None])
                if pin is not None:
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match:
                        cells[cell][pin][1] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return (ports {name: direction}, instances [(cell, name, {pin: [nets]})])."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                nets = [unescape(item) for item in re.findall(r"\\\S+|[\w\[\]']+", value[1:-1])]
            elif value:
                nets = [unescape(value)]
            else:
                nets = []
            pins[pin] = nets
        instances.append((cell, unescape(name), pins))
    return ports, instances


def python_function(expression):
    """Turn a Liberty function into a Python expression over the pin names."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONE", text)
    return compile(text, expression, "eval")


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = {}
        for cell, name, pins in self.instances:
            kind = self.kind(cell)
            if kind == "register":
                self.registers[name] = (cell, pins)
            elif kind == "gate":
                self.gates[name] = (cell, pins)
            elif kind == "macro":
                self.macros[name] = (cell, pins)
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (name, cell, bit_pin, pin)
                    else:
                        self.loads[net].append((name, bit_pin))

    def kind(self, cell):
        pins = self.library.get(cell)
        if pins is None:
            sys.exit(f"eco_cones: no Liberty view of {cell}")
        if cell.startswith("RM_"):
            return "macro"
        if "GCLK" in pins:
            return "gate"
        if "Q" in pins and pins["Q"][1] in ("IQ", "IQN"):
            return "register"
        return "logic"

    def direction(self, cell, pin):
        pins = self.library[cell]
        if pin in pins:
            return pins[pin][0]
        return "input"

    def leaf(self, net):
        """Name the source of a net that ends a cone, or None for a logic output."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net, "")
        if net not in self.driver:
            return ("undriven", net, "")
        name, cell, bit_pin, pin = self.driver[net]
        kind = self.kind(cell)
        if kind == "logic":
            return None
        return (kind, name, bit_pin)


def signatures(design, seed):
    """Evaluate every net for random values on the leaves."""
    mask = (1 << SIGNATURE_BITS) - 1
    values = {}
    compiled = {}
    sys.setrecursionlimit(100000)

    def leaf_value(leaf):
        generator = random.Random(f"{seed}:{leaf[0]}:{leaf[1]}:{leaf[2]}")
        return generator.getrandbits(SIGNATURE_BITS)

    def value(net):
        if net in values:
            return values[net]
        leaf = design.leaf(net)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            name, cell, bit_pin, pin = design.driver[net]
            pins = design.cell_of[name][2]
            function = design.library[cell][pin][1]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = python_function(function)
            arguments = {"ZERO": 0, "ONE": mask}
            for input_pin, nets in pins.items():
                if design.direction(cell, input_pin) != "output":
                    arguments[input_pin] = value(nets[0])
            result = eval(compiled[key], {}, arguments) & mask
        values[net] = result
        return result

    design.cell_of = {name: (cell, name, pins) for cell, name, pins in design.instances}
    return value


def endpoints(design):
    """Every register input, gate enable, macro input and output port, keyed alike in both designs."""
    points = {}
    for name, (cell, pins) in design.registers.items():
        for pin, nets in pins.items():
            if pin not in SEQUENTIAL_OUTPUTS and pin != "CLK" and nets:
                points[("register", name, pin)] = nets[0]
    for name, (cell, pins) in design.gates.items():
        for pin in ("GATE", "SCE"):
            if pins.get(pin):
                points[("gate", name, pin)] = pins[pin][0]
    for name, (cell, pins) in design.macros.items():
        for pin, nets in pins.items():
            if design.direction(cell, pin) != "output":
                for index, net in enumerate(nets):
                    points[("macro", name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


def clock_source(design, net):
    """Name the gate or port that clocks a register."""
    if net in design.ports:
        return {"port": net}
    name, cell, bit_pin, pin = design.driver[net]
    if design.kind(cell) == "gate":
        clock = design.gates[name][1]["CLK"][0]
        if clock not in design.ports:
            sys.exit(f"eco_cones: gate {name} is clocked by {clock}, not by a port")
        return {"gate": name, "port": clock}
    sys.exit(f"eco_cones: clock net {net} is driven by {cell} {name}")


def tcl(value):
    """Write a value as a Tcl word: a dict or list as a braced list, a string in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"eco_cones: {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    global SIGNATURE_BITS
    parser = argparse.ArgumentParser(description="Find the registers that a resynthesized netlist adds or changes "
                                     "and write their fan-in cones")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the patched design")
    parser.add_argument("--layout", help="netlist of the routed layout that the ECO edits, whose nets the cones may reuse")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of copied gates and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--signature-bits", type=int, default=SIGNATURE_BITS,
                        help="random values a net is evaluated on; conditions on wide counters need many")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="patch as Tcl, for the layout's ECO script")
    args = parser.parse_args()
    SIGNATURE_BITS = args.signature_bits

    library = read_liberty(args.liberty)
    old = Design(args.old, library)
    new = Design(args.new, library)
    print(f"eco_cones: {len(old.instances)} cells and {len(old.registers)} registers in {args.old}")
    print(f"eco_cones: {len(new.instances)} cells and {len(new.registers)} registers in {args.new}")

    # Compare ports, removed registers and clock gates
    if set(old.ports) != set(new.ports):
        sys.exit(f"eco_cones: the ports differ: {sorted(set(old.ports) ^ set(new.ports))[:8]}")
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_cones: {len(removed)} registers removed, such as {removed[:4]}")
    if set(old.gates) != set(new.gates) or set(old.macros) != set(new.macros):
        sys.exit("eco_cones: the clock gates or macros differ")
    added = sorted(set(new.registers) - set(old.registers))
    print(f"eco_cones: {len(added)} registers added")

    # Compare every endpoint's function by random signatures over the same leaves
    old_value = signatures(old, args.seed)
    new_value = signatures(new, args.seed)
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "register" and point[1] in added:
            continue
        if point not in old_points:
            sys.exit(f"eco_cones: endpoint {point} is new on an old cell")
        if old_value(old_points[point]) != new_value(net):
            changed.append(point)
    for name in set(old.registers) & set(new.registers):
        if clock_source(old, old.registers[name][1]["CLK"][0]) != clock_source(new, new.registers[name][1]["CLK"][0]):
            sys.exit(f"eco_cones: register {name} changes clock")
    others = [point for point in changed if point[0] != "register"]
    if others:
        sys.exit(f"eco_cones: endpoints other than register inputs change: {others[:4]}")
    print(f"eco_cones: {len(changed)} register inputs of existing registers change: "
          + ", ".join(f"{name}/{pin}" for kind, name, pin in changed))

    # Index the layout's nets by their function, constants aside
    # A cone ends at a net that the routed layout already has, so that the ECO reuses its drivers (the
    # reset multiplexers and the buffered copies of ring_shift, for example) and copies only new logic.
    layout = Design(args.layout, library) if args.layout else old
    layout_value = signatures(layout, args.seed) if args.layout else old_value
    mask = (1 << SIGNATURE_BITS) - 1
    existing = defaultdict(list)
    for net, (name, cell, bit_pin, pin) in layout.driver.items():
        if layout.kind(cell) in ("gate",):
            continue
        value = layout_value(net)
        if value not in (0, mask):
            existing[value].append({"net": net, "driver": name, "pin": bit_pin})
    for port, direction in layout.ports.items():
        if direction == "input":
            existing[layout_value(port)].append({"net": port, "port": port})
    print(f"eco_cones: {sum(len(nets) for nets in existing.values())} nets of {args.layout or args.old} indexed")

    # Copy the cones of every changed input and of every input of an added register
    cells = {}
    nets = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in added:
            return {"register": leaf[1], "pin": leaf[2]}
        value = new_value(net)
        if value in existing:
            return {"existing": existing[value]}
        if leaf is None:
            copy_cone(net)
            return {"net": args.prefix + net}
        sys.exit(f"eco_cones: a cone reads {net}, which matches no net of the frozen design")

    def copy_cone(net):
        name, cell, bit_pin, pin = new.driver[net]
        if name in cells:
            return
        cells[name] = None
        pins = {}
        for input_pin, input_nets in new.cell_of[name][2].items():
            if new.direction(cell, input_pin) == "output":
                pins[input_pin] = {"net": args.prefix + input_nets[0]}
                nets[args.prefix + input_nets[0]] = input_nets[0]
            else:
                pins[input_pin] = reference(input_nets[0])
        cells[name] = {"name": args.prefix + name, "master": cell, "pins": pins}

    registers = []
    for name in added:
        cell, pins = new.registers[name]
        entry = {"name": name, "master": cell, "added": True, "clock": clock_source(new, pins["CLK"][0]), "pins": {}}
        for pin, pin_nets in pins.items():
            if pin == "CLK" or not pin_nets:
                continue
            entry["pins"][pin] = {"net": pin_nets[0]} if pin in SEQUENTIAL_OUTPUTS else reference(pin_nets[0])
        registers.append(entry)
    for kind, name, pin in changed:
        cell, pins = new.registers[name]
        registers.append({"name": name, "master": cell, "added": False, "pins": {pin: reference(pins[pin][0])}})

    # Write the patch
    patch = {"old": args.old, "new": args.new, "added_registers": added,
             "changed_inputs": [f"{name}/{pin}" for kind, name, pin in changed],
             "registers": registers, "cells": list(cells.values())}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
            handle.write(f"set eco_added_registers {tcl(added)}\n")
            handle.write(f"set eco_changed_inputs {tcl(patch['changed_inputs'])}\n")
            handle.write(f"set eco_registers {tcl(registers)}\n")
            handle.write(f"set eco_cells {tcl(list(cells.values()))}\n")
        print(f"eco_cones: wrote {args.tcl}")
    masters = defaultdict(int)
    for cell in cells.values():
        masters[cell["master"]] += 1
    print(f"eco_cones: {len(cells)} logic cells in the cones: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
