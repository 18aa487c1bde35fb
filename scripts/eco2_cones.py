#!/usr/bin/env python3
# ECO 2 cones on spare types

import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import read_liberty, read_netlist  # noqa: E402


def identifier(text):
    return re.sub(r"\W", "_", text)


def verilog_function(expression, pins):
    """Turn a Liberty function into a Verilog expression over the given nets of the pins."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b[A-Za-z_]\w*\b", lambda match: pins[match.group(0)], text)


def reference_key(reference):
    """A key that names the same source alike wherever the patch reads it."""
    if "existing" in reference:
        return "existing:" + " ".join(sorted(candidate["net"] for candidate in reference["existing"]))
    if "register" in reference:
        return f"register:{reference['register']}:{reference['pin']}"
    return "net:" + reference["net"]


def write_module(args):
    """Write the cones of the patch as one combinational module, with a port for each source and each sink."""
    patch = json.load(open(args.patch))
    library = read_liberty(args.liberty)
    inputs = {}
    outputs = {}
    assigns = []

    def source(reference):
        if "net" in reference and reference["net"] in produced:
            return identifier(reference["net"])
        key = reference_key(reference)
        if key not in inputs:
            inputs[key] = {"port": f"in_{len(inputs)}", "reference": reference}
        return inputs[key]["port"]

    produced = {pins[pin]["net"] for cell in patch["cells"] for pins in [cell["pins"]] for pin in pins
                if library[cell["master"]][pin][0] == "output"}
    for cell in patch["cells"]:
        pins = {}
        output = None
        for pin, reference in cell["pins"].items():
            if library[cell["master"]][pin][0] == "output":
                output = (pin, reference["net"])
            else:
                pins[pin] = source(reference)
        pin, net = output
        function = library[cell["master"]][pin][1]
        if function is None:
            sys.exit(f"eco2_cones: {cell['master']} has no function on {pin}")
        assigns.append(f"  assign {identifier(net)} = {verilog_function(function, pins)};")

    # Sinks: the data inputs of changed and added registers
    # An added register's other inputs (its reset) go to the spare flop's own pins and are only checked.
    for register in patch["registers"]:
        for pin, reference in register["pins"].items():
            if pin in ("Q", "Q_N") or pin == "RESET_B":
                continue
            port = f"out_{len(outputs)}"
            outputs[port] = {"register": register["name"], "pin": pin, "added": register["added"]}
            assigns.append(f"  assign {port} = {source(reference)};")

    with open(args.verilog, "w") as handle:
        handle.write("// ECO 2 cones, from the resynthesized netlist's cells\n")
        ports = [item["port"] for item in inputs.values()] + list(outputs)
        handle.write(f"module {args.top} ({', '.join(ports)});\n")
        for item in inputs.values():
            handle.write(f"  input {item['port']};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for net in sorted(produced):
            handle.write(f"  wire {identifier(net)};\n")
        handle.write("\n".join(assigns) + "\n")
        handle.write("endmodule\n")
    with open(args.ports, "w") as handle:
        json.dump({"inputs": {item["port"]: item["reference"] for item in inputs.values()}, "outputs": outputs,
                   "registers": patch["registers"]}, handle, indent=1)
    print(f"eco2_cones: {len(patch['cells'])} cells of the cones in {len(inputs)} inputs and {len(outputs)} outputs, "
          f"wrote {args.verilog}")


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"eco2_cones: {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


# Spare types that can stand for a gate, with the gate's pins on theirs; their other inputs stay tied low
SUBSTITUTES = {
    "sg13g2_nand2_1": [("sg13g2_nand2_1", {"A": "A", "B": "B", "Y": "Y"}),
                       ("sg13g2_a21oi_1", {"A": "A1", "B": "A2", "Y": "Y"})],
    "sg13g2_inv_1": [("sg13g2_inv_1", {"A": "A", "Y": "Y"}), ("sg13g2_nor2_1", {"A": "A", "Y": "Y"})],
}


def read_cluster(path, name):
    """Return {master: count} of a cluster in the spares report."""
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith(f"cluster {name} "):
            counts = {}
            for item in lines[index + 1].split(","):
                number, function = item.split()
                master = "sg13g2_sdfrbpq_1" if function == "sdfrbpq" else f"sg13g2_{function}_1"
                counts[master] = int(number)
            return counts
    sys.exit(f"eco2_cones: no cluster {name} in {path}")


def fit(instances, counts):
    """Give each gate a spare type of the cluster, substitutes where its own type runs out.

    Returns the choices and the number of gates left without a spare of the cluster."""
    free = dict(counts)
    choices = {}
    for cell, name, pins in instances:
        if free.get(cell, 0) > 0:
            free[cell] -= 1
            choices[name] = (cell, {pin: pin for pin in pins})
    overflow = 0
    for cell, name, pins in instances:
        if name in choices:
            continue
        for master, pin_map in SUBSTITUTES.get(cell, [])[1:]:
            if free.get(master, 0) > 0:
                free[master] -= 1
                choices[name] = (master, pin_map)
                break
        else:
            choices[name] = (cell, {pin: pin for pin in pins})
            overflow += 1
    return choices, overflow


def write_patch(args):
    """Read the cones mapped onto the spare types and write the layout's patch."""
    ports = json.load(open(args.ports))
    library = read_liberty(args.liberty)
    allowed = set(args.types)
    counts = read_cluster(args.spares, args.cluster)

    # Take the mapping that fits the cluster best, then the one with the fewest cells
    best = None
    for path in args.mapped:
        _, candidate = read_netlist(path)
        choices, overflow = fit(candidate, counts)
        print(f"eco2_cones: {path}: {len(candidate)} cells, {overflow} beyond the {args.cluster} cluster")
        if best is None or (overflow, len(candidate)) < (best[2], len(best[1])):
            best = (path, candidate, overflow, choices)
    path, instances, overflow, choices = best
    print(f"eco2_cones: taking {path}")
    gates = []
    masters = defaultdict(int)
    for cell, name, pins in instances:
        if cell not in allowed:
            sys.exit(f"eco2_cones: the mapped cones use {cell}, which is not a spare type")
        spare, pin_map = choices[name]
        entry = {"name": "eco2_" + identifier(name), "master": cell, "spare": spare, "spare_pins": pin_map, "pins": {}}
        for pin, nets in pins.items():
            net = nets[0] if nets else None
            if net is None:
                sys.exit(f"eco2_cones: pin {pin} of {name} is open")
            if library[cell][pin][0] == "output":
                entry["pins"][pin] = {"new": "eco2_" + identifier(net)}
            elif net in ports["inputs"]:
                entry["pins"][pin] = {"input": net}
            elif re.fullmatch(r"1'b[01]", net):
                sys.exit(f"eco2_cones: pin {pin} of {name} is tied, which the spares can't take")
            else:
                entry["pins"][pin] = {"new": "eco2_" + identifier(net)}
        gates.append(entry)
        masters[cell] += 1

    # Each output port's net: a gate's output or, where the cone is a wire, an input port
    driven = {}
    for gate in gates:
        for pin, value in gate["pins"].items():
            if library[gate["master"]][pin][0] == "output":
                driven[value["new"]] = gate["name"]
    sinks = []
    for port, sink in ports["outputs"].items():
        net = "eco2_" + identifier(port)
        if net not in driven:
            sys.exit(f"eco2_cones: output {port} is not driven by a mapped gate")
        sinks.append(dict(sink, net=net))

    inputs = {port: reference for port, reference in ports["inputs"].items()}
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco2_cones.py from {path}\n")
        handle.write(f"set eco2_inputs {tcl(inputs)}\n")
        handle.write(f"set eco2_gates {tcl(gates)}\n")
        handle.write(f"set eco2_sinks {tcl(sinks)}\n")
        handle.write(f"set eco2_registers {tcl(ports['registers'])}\n")
    print(f"eco2_cones: {len(gates)} gates: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    substitutes = sum(1 for gate in gates if gate["spare"] != gate["master"])
    print(f"eco2_cones: {substitutes} gates on a substitute type, {overflow} beyond the {args.cluster} cluster")
    print(f"eco2_cones: wrote {args.tcl}")


def main():
    parser = argparse.ArgumentParser(description="Write ECO 2's cones as a module for synthesis onto the spare types, "
                                     "or read that synthesis back as the layout's patch")
    commands = parser.add_subparsers(dest="command", required=True)
    module = commands.add_parser("module")
    module.add_argument("--patch", required=True, help="cones of scripts/eco_cones.py, as JSON")
    module.add_argument("--liberty", nargs="+", required=True)
    module.add_argument("--top", default="eco2_cones")
    module.add_argument("--verilog", required=True)
    module.add_argument("--ports", required=True, help="the module's ports and the sources and sinks that they stand for")
    patch = commands.add_parser("patch")
    patch.add_argument("--ports", required=True)
    patch.add_argument("--mapped", nargs="+", required=True, help="netlists of the module on the spare types")
    patch.add_argument("--spares", required=True, help="spares report of the base")
    patch.add_argument("--cluster", required=True, help="cluster that the cones should fit")
    patch.add_argument("--liberty", nargs="+", required=True)
    patch.add_argument("--types", nargs="+", required=True, help="spare gate types")
    patch.add_argument("--tcl", required=True)
    args = parser.parse_args()
    if args.command == "module":
        write_module(args)
    else:
        write_patch(args)


if __name__ == "__main__":
    main()
