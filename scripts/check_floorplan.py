#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF."""

import argparse
import json
import os
import re
import sys

# Targets of the specification, section Floorplan
UTILIZATION_TARGET = 0.50
CORRIDOR_WIDTH = 180.0
CORE_CHAINS = 8
ORIENTATIONS = {**{f"B{k}": "FS" for k in range(4)}, **{f"B{k}": "N" for k in range(4, 8)},
                "T0": "N", "M0": "N", "T1": "FS", "M1": "FS"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"

# Macro roles by instance name, for '.' or '/' separators and escaped brackets
ROLE_PATTERNS = [
    ("T0", r"u_trap_ingress[./]u_queue_lo[./]"),
    ("T1", r"u_trap_ingress[./]u_queue_hi[./]"),
    ("M0", r"u_mesh_ingress[./]u_buffer0[./]"),
    ("M1", r"u_mesh_ingress[./]u_buffer1[./]"),
] + [(f"B{k}", rf"gen_bank\\?\[{k}\\?\][./]u_tile_bank[./]u_ram[./]") for k in range(8)]

# Cells that a scan path may pass through, input A to output X or Y
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")


def parse_args():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the SRAM)")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="allowed distance of the utilization from its target, as a fraction")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference in flops between clk_core chains")
    parser.add_argument("--placed-def", help="placed DEF to measure utilization on, as the specification defines "
                        "it (default: the DEF checked)")
    parser.add_argument("--floorplan", help="floorplan record of the flow (default: floorplan.json in FLOORPLAN_DIR)")
    parser.add_argument("--revision", choices=["A", "B"], default="A",
                        help="B takes the pixel stream to the east half of the south edge")
    return parser.parse_args()


def read_config(path):
    """Variables of a make include, with $(NAME) taken from earlier lines or the environment."""
    values = {}

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), text)

    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value)
        if operator == "?=" and (name in values or name in os.environ):
            values[name] = values.get(name, os.environ.get(name, ""))
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "VIAS", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS")


def sections(path):
    """The DEF's statements, each as one string, by section."""
    found = {"HEAD": []}
    current = "HEAD"
    statement = []
    for line in open(path):
        text = line.strip()
        if not text:
            continue
        words = text.split()
        if current == "HEAD" and words[0] in SECTIONS:
            current = words[0]
            found[current] = []
            continue
        if words == ["END", current]:
            current = "HEAD"
            statement = []
            continue
        statement.append(text)
        if text.endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    parts = sections(path)
    design = {"components": {}, "pins": {}, "nets": {}}
    for statement in parts["HEAD"]:
        if statement.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(statement.split()[3])
        elif statement.startswith("DIEAREA"):
            design["die_points"] = [(float(x), float(y)) for x, y in
                                    re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    dbu = design["dbu"]
    design["die_points"] = [(x / dbu, y / dbu) for x, y in design["die_points"]]
    if len(design["die_points"]) == 2:
        (x0, y0), (x1, y1) = design["die_points"]
        design["die_points"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "x": int(x) / dbu, "y": int(y) / dbu,
                                                    "orient": orient, "status": status}
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}

    for statement in parts.get("PINS", []):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None,
               "layer": None, "box": None}
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            coords = [int(value) for value in layer.groups()[1:]]
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + coords[0]) / dbu, (y + coords[1]) / dbu, (x + coords[2]) / dbu, (y + coords[3]) / dbu)
        design["pins"][unescape(name)] = pin

    for statement in parts.get("NETS", []):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        body = statement.split("+", 1)[0]
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return design


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def union_area(boxes):
    """Area covered by axis-aligned boxes, by cutting the plane at every box edge."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def outline_edges(points):
    """Edges of the rectilinear die, each as (kind, fixed coordinate, low end, high end)."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            edges.append(("vertical", x0, min(y0, y1), max(y0, y1)))
        else:
            edges.append(("horizontal", y0, min(x0, x1), max(x0, x1)))
    return edges


def read_pending(path):
    """Rows of the pending list that name an item of this check, as floorplan_ITEM."""
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan_"):
                rows[fields[0][len("floorplan_"):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


class Report:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.seen = set()

    def result(self, ok, name, text):
        self.seen.add(name)
        if not ok and name in self.pending:
            print(f"check_floorplan: OPEN {name}: {text} (pending: {self.pending[name]})", flush=True)
            self.open += 1
            return
        if ok and name in self.pending:
            print(f"check_floorplan: FAIL {name}: {text}, but the pending row floorplan_{name} has nothing "
                  "failing under it: remove the row", flush=True)
            self.failed += 1
            return
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    args = parse_args()
    report = Report(read_pending(args.pending))

    # Read the settings, views and the placed design
    config = read_config(args.config)
    lefs = args.lef or [
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", config.get("PLATFORM", "ihp-sg13g2"),
                     "lef", "sg13g2_stdcell.lef"),
    ] + config.get("ADDITIONAL_LEFS", "").split()
    for path in [args.def_file, args.config] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    masters = read_lefs(lefs)
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit(f"check_floorplan: no LEF view of {', '.join(missing[:5])}")

    # Find the outline, its notch and the southeast corridor
    points = design["die_points"]
    edges = outline_edges(points)
    die_left = min(x for x, _ in points)
    die_right = max(x for x, _ in points)
    die_bottom = min(y for _, y in points)
    die_top = max(y for _, y in points)
    inner = [edge for edge in edges if edge[0] == "horizontal" and die_bottom < edge[1] < die_top]
    if len(points) != 6 or len(inner) != 1 or inner[0][3] != die_right:
        report.result(False, "outline", f"expected a rectangle notched at its northeast corner, found {points}")
        notch_y = die_top
        notch_x = die_right
    else:
        notch_y = inner[0][1]
        notch_x = inner[0][2]
        report.result(True, "outline", f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, "
                      f"notch {die_right - notch_x:.2f} x {die_top - notch_y:.2f} um from ({notch_x:.2f}, {notch_y:.2f})")
    corridor = (die_right - CORRIDOR_WIDTH, die_bottom, die_right, notch_y)

    # Classify the macros by role
    halo_x, halo_y = (float(value) for value in config.get("MACRO_PLACE_HALO", "0 0").split())
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    roles = {}
    for name in macros:
        found = [role for role, pattern in ROLE_PATTERNS if re.search(pattern, name)]
        if len(found) != 1 or found[0] in roles:
            report.result(False, "macros", f"{name} has no single role")
            continue
        roles[found[0]] = name
    absent = sorted(set(ORIENTATIONS) - set(roles))
    report.result(not absent and len(macros) == 12, "macros",
                  f"{len(macros)} macros, roles {' '.join(sorted(roles))}" + (f", missing {absent}" if absent else ""))

    # Check the macro orientations
    wrong = [f"{role} is {macros[roles[role]]['orient']}" for role in sorted(roles)
             if macros[roles[role]].get("orient") != ORIENTATIONS[role]]
    report.result(not wrong, "orientation", ", ".join(wrong) if wrong else
                  "B0-B3 FS, B4-B7 N, T0 and M0 N, T1 and M1 FS")

    # Keep macros and halos out of the southeast corridor
    halo_boxes = {}
    for name, component in macros.items():
        if component["status"] == "UNPLACED":
            continue
        x0, y0, x1, y1 = macro_box(component, masters)
        halo_boxes[name] = (max(x0 - halo_x, die_left), max(y0 - halo_y, die_bottom),
                            min(x1 + halo_x, die_right), min(y1 + halo_y, die_top))
    intruders = [name for name, box in halo_boxes.items()
                 if box[2] > corridor[0] and box[0] < corridor[2] and box[3] > corridor[1] and box[1] < corridor[3]]
    east_edge = max((box[2] for box in halo_boxes.values() if box[1] < notch_y), default=0.0)
    report.result(not intruders, "corridor",
                  f"x {corridor[0]:.2f} to {corridor[2]:.2f} um below the notch, "
                  + (f"entered by {', '.join(intruders)}" if intruders else f"macros and halos end at x {east_edge:.2f} um"))

    # Measure the utilization of the area left by macros and halos, at placement
    placed = design
    if args.placed_def:
        if not os.path.isfile(args.placed_def):
            sys.exit(f"check_floorplan: {args.placed_def} is missing")
        print(f"check_floorplan: measuring utilization on {args.placed_def}", flush=True)
        placed = read_def(args.placed_def)
    cell_area = 0.0
    unplaced = 0
    for component in placed["components"].values():
        master = masters[component["master"]]
        cell_class = master["class"].split()
        if cell_class[:1] == ["CORE"] and "SPACER" not in cell_class:
            width, height = master["size"]
            cell_area += width * height
            unplaced += component["status"] == "UNPLACED"
    free_area = polygon_area(points) - union_area(list(halo_boxes.values()))
    utilization = cell_area / free_area
    low, high = UTILIZATION_TARGET - args.tolerance, UTILIZATION_TARGET + args.tolerance
    report.result(low <= utilization <= high and not unplaced, "utilization",
                  f"{cell_area / 1e6:.3f} mm2 of cells in {free_area / 1e6:.3f} mm2 left by macros and halos is "
                  f"{utilization:.1%} (target {UTILIZATION_TARGET:.0%}, {low:.0%} to {high:.0%})"
                  + (f", {unplaced} cells unplaced" if unplaced else ""))

    # Hold the configuration ring and the drain's weight select to their fence in the north arm
    # The fence is dissolved after global placement, so legalization may set a member a few um outside it.
    if config.get("FLOORPLAN_ARM", "keep-out") == "ring":
        plan_path = args.floorplan or os.path.join(os.environ.get("FLOORPLAN_DIR") or config.get("FLOORPLAN_DIR", ""),
                                                   "floorplan.json")
        if not os.path.isfile(plan_path):
            sys.exit(f"check_floorplan: {plan_path} is missing")
        fence = json.load(open(plan_path)).get("ring_fence")
        if not fence:
            sys.exit(f"check_floorplan: {plan_path} gives no ring fence")
        margin = 10.0

        def inside(component, box, grow):
            return (box[0] - grow <= component["x"] <= box[2] + grow
                    and box[1] - grow <= component["y"] <= box[3] + grow)

        fenced = re.compile(r"^(u_config_ring[./]|u_tile_drain[./]gather_weight_q)")
        band = re.compile(r"^(gen_lane|gen_bank|u_bank_crossbar|u_lane_dispatch|u_tile_control|u_tile_drain)[\\[./]")
        members = [name for name in placed["components"] if fenced.match(name)]
        outside = [name for name in members if not inside(placed["components"][name], fence, margin)]
        strays = [name for name, component in placed["components"].items()
                  if band.match(name) and not fenced.match(name) and inside(component, fence, 0.0)]
        report.result(bool(members) and not outside and not strays, "arm",
                      f"{len(members) - len(outside)} of {len(members)} ring and weight-select cells within "
                      f"{margin:.0f} um of the fence ({', '.join(f'{v:.2f}' for v in fence)}), "
                      f"{len(strays)} core band cells in it"
                      + (f"; outside: {', '.join(outside[:3])}" if outside else "")
                      + (f"; in the fence: {', '.join(strays[:3])}" if strays else ""))

    # Check the pin sides
    def side(box):
        x0, y0, x1, y1 = box
        for kind, fixed, start, end in edges:
            if kind == "vertical" and x0 <= fixed <= x1 and start <= y0 and y1 <= end:
                return {die_left: "west", die_right: "east"}.get(fixed, "notch west")
            if kind == "horizontal" and y0 <= fixed <= y1 and start <= x0 and x1 <= end:
                return {die_bottom: "south", die_top: "north"}.get(fixed, "notch south")
        return "inside"

    def pixel_place(box):
        if args.revision == "B":
            return side(box) == "south" and box[0] >= (die_left + die_right) / 2
        return side(box) == "east" and box[3] <= notch_y

    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["box"] is None:
            misplaced.append(f"{name} unplaced")
        elif name.startswith(("trap_", "mesh_")):
            if side(pin["box"]) != "notch south":
                misplaced.append(f"{name} on {side(pin['box'])}")
        elif name.startswith("pix_"):
            if not pixel_place(pin["box"]):
                misplaced.append(f"{name} on {side(pin['box'])}")
        elif side(pin["box"]) != "west":
            misplaced.append(f"{name} on {side(pin['box'])}")
    pixel_side = "east half of the south edge" if args.revision == "B" else "east edge below the notch"
    report.result(not misplaced, "pins",
                  f"{len(signal_pins)} signal pins" + (f", {len(misplaced)} misplaced: {', '.join(misplaced[:6])}"
                                                       if misplaced else
                                                       f": streams on the notch south edge, pixels on the {pixel_side}, "
                                                       "the rest west"))

    # Keep signal routing on Metal1 to Metal5
    lowest = config.get("MIN_ROUTING_LAYER", "")
    highest = config.get("MAX_ROUTING_LAYER", "")
    pin_layers = sorted({pin["layer"] for pin in signal_pins.values() if pin["layer"]})
    layers_ok = (highest == TOP_SIGNAL_LAYER and lowest in METALS
                 and METALS.index(lowest) <= METALS.index(highest)
                 and all(layer in METALS for layer in pin_layers))
    report.result(layers_ok, "layers", f"signal routing {lowest or '?'} to {highest or '?'}, "
                  f"signal pins on {' '.join(pin_layers)} (allowed Metal1 to {TOP_SIGNAL_LAYER})")

    # Trace the scan chains
    drivers = {}
    loads = {}
    pins_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_is_input = design["pins"].get(unescape(pin), {}).get("direction") == "INPUT"
                (drivers if port_is_input else loads).setdefault(net, []).append((inst, unescape(pin)))
                continue
            pins_of.setdefault(inst, {})[pin] = net
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT") if inst in components else "INPUT"
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))

    def is_scan_flop(inst):
        return inst in components and "SCD" in masters[components[inst]["master"]]["pins"]

    def next_links(net):
        """Scan flops and scan outputs that a net reaches through buffers and delay cells."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif is_scan_flop(inst) and pin == "SCD":
                    found.append(("flop", inst))
                elif inst in components and PASS_CELL.match(components[inst]["master"]) and pin == "A":
                    output = [net for p, net in pins_of[inst].items() if p in ("X", "Y")]
                    todo.extend(output)
        return found

    def clock_source(inst):
        """The clock port behind a flop, through buffers, inverters and clock gates."""
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            driver = drivers.get(net, [])
            if not driver:
                return None
            cell, pin = driver[0]
            if cell == "PIN":
                return pin
            master = components[cell]["master"]
            net = pins_of[cell].get("CLK") if "slgcp" in master or "lgcp" in master else pins_of[cell].get("A")
        return None

    sync_pattern = re.compile(config.get("SCAN_SYNC_FIRST_STAGE", r"$^"))
    chains = {}
    faults = []
    for index in range(CORE_CHAINS + 1):
        port = f"scan_in[{index}]"
        net = next((n for n, terms in design["nets"].items() if ("PIN", port) in terms), None)
        flops = []
        end = None
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                faults.append(f"chain {index} forks or stops after {len(flops)} flops ({len(links)} links)")
                break
            kind, name = links[0]
            if kind == "port":
                end = name
                break
            if name in flops:
                faults.append(f"chain {index} loops at {name}")
                break
            flops.append(name)
            net = pins_of[name].get("Q") or pins_of[name].get("Q_N")
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end or 'nothing'}")
        chains[index] = flops
    scan_flops = [name for name in components if is_scan_flop(name)]
    stitched = sum(len(flops) for flops in chains.values())
    report.result(not faults and stitched == len(scan_flops), "chains",
                  f"{stitched} of {len(scan_flops)} scan flops in {len(chains)} chains"
                  + (f", {'; '.join(faults[:4])}" if faults else ""))

    # Check each chain's clock and its last flop
    wrong_clock = []
    for index, flops in chains.items():
        expected = "clk_ring" if index == CORE_CHAINS else "clk_core"
        sources = {clock_source(name) for name in flops}
        if sources - {expected}:
            wrong_clock.append(f"chain {index} on {' '.join(sorted(str(s) for s in sources))}")
        if flops and sync_pattern.search(flops[-1]):
            wrong_clock.append(f"chain {index} ends on {flops[-1]}")
    report.result(not wrong_clock, "chain clocks",
                  "; ".join(wrong_clock) if wrong_clock else
                  "chains 0 to 7 on clk_core, chain 8 on clk_ring, none ends on a synchronizer's first stage")

    # Balance the chains
    core_lengths = [len(chains[index]) for index in range(CORE_CHAINS)]
    ring_length = len(chains[CORE_CHAINS])
    spread = max(core_lengths) - min(core_lengths)
    report.result(spread <= args.chain_spread and ring_length <= max(core_lengths) and min(core_lengths) > 0, "balance",
                  f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops (spread {spread}, "
                  f"at most {args.chain_spread}), clk_ring chain {ring_length} (at most {max(core_lengths)})")

    for name in sorted(set(report.pending) - report.seen):
        print(f"check_floorplan: FAIL the pending row floorplan_{name} names no item of this check", flush=True)
        report.failed += 1
    print(f"check_floorplan: {report.passed} passed, {report.open} open, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
