#!/usr/bin/env python3
"""Floorplan check of the northwest derivative."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CORE_CHAINS, METALS, ORIENTATIONS, PASS_CELL, ROLE_PATTERNS,  # noqa: E402
                             TOP_SIGNAL_LAYER, macro_box, outline_edges, polygon_area, read_config, read_def,
                             read_lefs, union_area, unescape)

NAME = "check_floorplan_northwest"

# Targets of the derivative
WIDTH_LIMIT = 3000.0
BOX_LIMIT = 4.90e6
NOTCH_SHARE = 0.40
NOTCH_TOLERANCE = 0.02
UTILIZATION_TARGET = 0.50
UTILIZATION_TOLERANCE = 0.01
RING_MARGIN = 10.0

# Pin edges of the floorplan record, and the direction in which the record lists each edge's pins
EDGE_NAMES = {"west": "west", "notch_east": "notch east", "east": "east"}
EDGE_DIRECTION = {"west": -1, "notch_east": 1, "east": 1}
RECORD_ORIENT = {"R0": "N", "MX": "FS"}

# Cells that the ring's fence holds, and the core band's units that must stay out of it
FENCED = re.compile(r"^(u_config_ring[./]|u_tile_drain[./]gather_weight_q)")
BAND = re.compile(r"^(gen_lane|gen_bank|u_bank_crossbar|u_lane_dispatch|u_tile_control|u_tile_drain)[\\[./]")

# Words of a routed segment that are neither points nor via names
ROUTE_FLAGS = {"TAPER", "VIRTUAL"}
ROUTE_OPTIONS = {"TAPERRULE", "STYLE", "MASK", "SHAPE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
EPSILON = 0.0005


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{NAME}: {'pass' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{NAME}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def parse_args():
    parser = argparse.ArgumentParser(description="Hold the northwest derivative's DEF to its floorplan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--placed-def", help="placed DEF to measure utilization and the ring's fence on "
                        "(default: the DEF checked)")
    parser.add_argument("--floorplan", help="floorplan record (default: floorplan/floorplan.json in the DEF's "
                        "build folder)")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the SRAM)")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers of vias "
                        "(default: the kit's sg13g2_tech.lef)")
    return parser.parse_args()


def scan_def(path):
    """Declared and found statement counts, vias, and the layers of routed signal wires."""
    declared = {}
    found = {}
    vias = {}
    wire_layers = {}
    via_uses = {}
    routed_nets = 0
    placed = 0
    ended = False
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if not text:
            continue
        words = text.split()
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                found[section] = 0
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            continue
        if words == ["END", section]:
            section = None
            statement = []
            continue
        if text.startswith("- "):
            found[section] += 1
        if section not in ("VIAS", "NETS", "COMPONENTS"):
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        body = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            placed += bool(re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s", body))
            continue
        if section == "VIAS":
            name = body.split()[1]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body))
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pieces = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", body)[1:]
        net = unescape(body.split()[1])
        routed_nets += bool(pieces)
        for piece in pieces:
            layer, piece_vias = read_segment(piece)
            wire_layers.setdefault(layer, net)
            for via in piece_vias:
                via_uses.setdefault(via, net)
    return {"declared": declared, "found": found, "vias": vias, "wire_layers": wire_layers, "via_uses": via_uses,
            "routed_nets": routed_nets, "placed": placed, "ended": ended}


def read_segment(piece):
    """Layer and via names of one routed segment of a net."""
    tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    vias = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("(", ")", "*", ";") or token in ROUTE_FLAGS or re.fullmatch(r"-?\d+", token):
            index += 1
        elif token == "RECT":
            index += 6
        elif token in ROUTE_OPTIONS or token in ("DO", "BY"):
            index += 2
        elif token == "STEP":
            index += 3
        elif token == "+":
            if tokens[index + 1:index + 2] and tokens[index + 1] in ROUTE_OPTIONS | ROUTE_FLAGS:
                index += 1
                continue
            break
        elif token in ORIENTS and vias:
            index += 1
        else:
            vias.append(token)
            index += 1
    return tokens[0], vias


def read_tech(path):
    """Layers in order from the substrate up, and the layers of each fixed via."""
    layers = []
    vias = {}
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2 and words[1] not in layers:
            layers.append(words[1])
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via is not None and words[0] == "LAYER":
            vias[via].add(words[1].rstrip(";"))
        elif via is not None and words[0] == "END" and words[1:2] == [via]:
            via = None
    return layers, vias


def rectangles(points):
    """The rectilinear polygon cut into boxes at every vertex height."""
    boxes = []
    edges = outline_edges(points)
    heights = sorted({y for _, y in points})
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(fixed for kind, fixed, start, end in edges if kind == "vertical" and start < middle < end)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def same(a, b):
    return abs(a - b) < EPSILON


def fmt_box(box):
    return "(" + ", ".join(f"{value:.2f}" for value in box) + ")"


def load(args):
    """Read every input, or stop with a failure that names the one that did not read."""
    if not os.path.isfile(args.config):
        raise InputError(f"{args.config} is missing")
    config = read_config(args.config)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", config.get("PLATFORM", "ihp-sg13g2"),
                       "lef")
    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell.lef")] + config.get("ADDITIONAL_LEFS", "").split()
    tech_lef = args.tech_lef or os.path.join(kit, "sg13g2_tech.lef")
    plan_path = args.floorplan
    if not plan_path:
        build = args.def_file.split("/results/")[0] if "/results/" in args.def_file else None
        if build is None:
            raise InputError(f"no floorplan record given, and {args.def_file} is not in a build folder")
        plan_path = os.path.join(build, "floorplan", "floorplan.json")
    paths = [args.def_file] + ([args.placed_def] if args.placed_def else []) + lefs + [tech_lef, plan_path]
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")

    # Read the record
    print(f"{NAME}: reading {plan_path}", flush=True)
    try:
        plan = json.load(open(plan_path))
    except ValueError as error:
        raise InputError(f"{plan_path} does not parse: {error}")
    absent = [key for key in ("outline", "notch_box", "macros", "strip_box", "ring_fence", "pins", "halo")
              if key not in plan]
    if absent:
        raise InputError(f"{plan_path} gives no {', '.join(absent)}")
    unknown = sorted(set(plan["pins"]) - set(EDGE_NAMES))
    if unknown:
        raise InputError(f"{plan_path} names pin edges {', '.join(unknown)}")

    # Read the views
    masters = read_lefs(lefs)
    layers, tech_vias = read_tech(tech_lef)
    if TOP_SIGNAL_LAYER not in layers:
        raise InputError(f"{tech_lef} has no layer {TOP_SIGNAL_LAYER}")

    # Read the design and hold it to its own counts
    designs = {}
    for path in dict.fromkeys([args.def_file] + ([args.placed_def] if args.placed_def else [])):
        print(f"{NAME}: reading {path}", flush=True)
        try:
            scan = scan_def(path)
            design = read_def(path)
        except (KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
            raise InputError(f"{path} does not parse ({type(error).__name__}: {error})")
        if not scan["ended"]:
            raise InputError(f"{path} has no END DESIGN")
        if len(design.get("die_points", [])) < 4:
            raise InputError(f"{path} has no DIEAREA")
        counts = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
        for section, count in counts.items():
            if section not in scan["declared"]:
                raise InputError(f"{path} has no {section} section")
            if not scan["declared"][section] == scan["found"][section] == count:
                raise InputError(f"{path} declares {scan['declared'][section]} {section}, holds "
                                 f"{scan['found'][section]} and {count} were read")
        located = sum(c["status"] != "UNPLACED" for c in design["components"].values())
        if located != scan["placed"]:
            raise InputError(f"{path} places {scan['placed']} components, and {located} placements were read")
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise InputError(f"no LEF view of {', '.join(missing[:5])}")
        design["scan"] = scan
        designs[path] = design
    design = designs[args.def_file]
    placed = designs[args.placed_def] if args.placed_def else design
    return config, plan, masters, layers, tech_vias, design, placed


def check_chains(design, masters, config, results):
    components = design["components"]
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
                    todo.extend(net for p, net in pins_of[inst].items() if p in ("X", "Y"))
        return found

    def clock_source(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            driver = drivers.get(net, [])
            if not driver:
                return None
            cell, pin = driver[0]
            if cell == "PIN":
                return pin
            master = components[cell]["master"]
            net = pins_of[cell].get("CLK") if "lgcp" in master else pins_of[cell].get("A")
        return None

    # Trace each chain from its scan input
    port_nets = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_nets[unescape(pin)] = net
    chains = {}
    faults = []
    for index in range(CORE_CHAINS + 1):
        net = port_nets.get(f"scan_in[{index}]")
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
    results.item(not faults and stitched == len(scan_flops), "chains",
                 f"{stitched} of {len(scan_flops)} scan flops in {len(chains)} chains"
                 + (f", {'; '.join(faults[:4])}" if faults else ""))

    # Check each chain's clock and its last flop
    sync_pattern = re.compile(config.get("SCAN_SYNC_FIRST_STAGE", r"$^"))
    wrong = []
    for index, flops in chains.items():
        expected = "clk_ring" if index == CORE_CHAINS else "clk_core"
        sources = {clock_source(name) for name in flops}
        if sources - {expected}:
            wrong.append(f"chain {index} on {' '.join(sorted(str(s) for s in sources))}")
        if not flops:
            wrong.append(f"chain {index} has no flops")
        elif sync_pattern.search(flops[-1]):
            wrong.append(f"chain {index} ends on {flops[-1]}")
    results.item(not wrong, "chain clocks", "; ".join(wrong) if wrong else
                 "chains 0 to 7 on clk_core, chain 8 on clk_ring, none ends on a synchronizer's first stage")

    # Balance the chains
    core_lengths = [len(chains[index]) for index in range(CORE_CHAINS)]
    ring_length = len(chains[CORE_CHAINS])
    spread = max(core_lengths) - min(core_lengths)
    results.item(spread <= 1 and 0 < ring_length <= max(core_lengths) and min(core_lengths) > 0, "balance",
                 f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops (spread {spread}, at most 1), "
                 f"clk_ring chain {ring_length} (1 to {max(core_lengths)})")


def main():
    args = parse_args()
    results = Results()
    try:
        config, plan, masters, layers, tech_vias, design, placed = load(args)
    except (InputError, OSError) as error:
        results.item(False, "input", str(error))
        results.finish()
    components = design["components"]

    # Find the outline and its notch
    points = design["die_points"]
    edges = outline_edges(points)
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)
    corners = {(left, bottom), (right, bottom), (right, top), (left, top)}
    inner = [(x, y) for x, y in points if left < x < right and bottom < y < top]
    rectilinear = all(x0 == x1 or y0 == y1 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    shape = False
    if len(points) == 6 and rectilinear and len(inner) == 1 and set(points) >= corners - {(left, top)}:
        notch_x, notch_y = inner[0]
        expected = {("vertical", left, bottom, notch_y), ("horizontal", notch_y, left, notch_x),
                    ("vertical", notch_x, notch_y, top), ("horizontal", top, notch_x, right),
                    ("vertical", right, bottom, top), ("horizontal", bottom, left, right)}
        shape = set(edges) == expected and left < notch_x < right and bottom < notch_y < top
    width, height = right - left, top - bottom
    faults = []
    if shape:
        notch = (left, notch_y, notch_x, top)
        notch_width, notch_height = notch_x - left, top - notch_y
        if width > WIDTH_LIMIT + EPSILON:
            faults.append(f"width over {WIDTH_LIMIT:.0f} um")
        if width * height > BOX_LIMIT:
            faults.append(f"bounding box over {BOX_LIMIT:.2e} um2")
        for label, share in (("width", notch_width / width), ("height", notch_height / height)):
            if abs(share - NOTCH_SHARE) > NOTCH_TOLERANCE + 1e-9:
                faults.append(f"notch {label} {share:.1%} of the die's, not {NOTCH_SHARE:.0%} within 2 points")
        record = {(round(x, 3), round(y, 3)) for x, y in plan["outline"]}
        if {(round(x, 3), round(y, 3)) for x, y in points} != record or len(plan["outline"]) != len(points):
            faults.append(f"the record's outline is {plan['outline']}")
        results.item(not faults, "outline",
                     f"die {width:.2f} x {height:.2f} um, bounding box {width * height / 1e6:.4f}e6 um2, notch "
                     f"{notch_width:.2f} x {notch_height:.2f} um at the northwest "
                     f"({notch_width / width:.1%} by {notch_height / height:.1%}), inner corner "
                     f"({notch_x:.2f}, {notch_y:.2f})" + (f"; {'; '.join(faults)}" if faults else ""))
    else:
        notch = tuple(plan["notch_box"])
        notch_x, notch_y = notch[2], notch[1]
        results.item(False, "outline", f"expected a rectangle notched at its northwest corner, found {points}")

    # Classify the macros by role and hold them to their spots
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    roles = {}
    faults = []
    for name in sorted(macros):
        found = [role for role, pattern in ROLE_PATTERNS if re.search(pattern, name)]
        if len(found) != 1 or found[0] in roles:
            faults.append(f"{name} has no single role")
            continue
        roles[found[0]] = name
    role_of = {name: role for role, name in roles.items()}
    absent = sorted(set(ORIENTATIONS) - set(roles))
    if absent:
        faults.append(f"missing {' '.join(absent)}")
    for role, name in sorted(roles.items()):
        macro = macros[name]
        spot = plan["macros"].get(role)
        if macro["status"] == "UNPLACED":
            faults.append(f"{role} unplaced")
        elif spot is None:
            faults.append(f"the record has no spot for {role}")
        elif not (same(macro["x"], spot["x"]) and same(macro["y"], spot["y"])):
            faults.append(f"{role} at ({macro['x']:.2f}, {macro['y']:.2f}), the record's spot is "
                          f"({spot['x']:.2f}, {spot['y']:.2f})")
    results.item(not faults and len(macros) == 12, "macros",
                 f"{len(macros)} macros, roles {' '.join(sorted(roles))}"
                 + (f"; {'; '.join(faults)}" if faults else ", each at the record's spot"))

    # Check the macro orientations against the targets and the record
    wrong = []
    for role, name in sorted(roles.items()):
        orient = macros[name].get("orient")
        recorded = RECORD_ORIENT.get(plan["macros"].get(role, {}).get("orient"))
        if orient != ORIENTATIONS[role] or recorded != ORIENTATIONS[role]:
            wrong.append(f"{role} is {orient}, target {ORIENTATIONS[role]}, record {recorded}")
    results.item(not wrong and not absent, "orientation", "; ".join(wrong) if wrong else
                 "B0-B3 FS, B4-B7 N, M0 and T0 N, M1 and T1 FS, none rotated")

    # Build the halo boxes
    halo_x, halo_y = (float(value) for value in config.get("MACRO_PLACE_HALO", "0 0").split())
    halo_boxes = {}
    for name, macro in macros.items():
        if macro["status"] == "UNPLACED":
            continue
        x0, y0, x1, y1 = macro_box(macro, masters)
        halo_boxes[name] = (max(x0 - halo_x, left), max(y0 - halo_y, bottom),
                            min(x1 + halo_x, right), min(y1 + halo_y, top))

    # Measure the utilization of the area left by macros and halos, at placement
    # The halos of the upper bank row reach into the notch, which is outside the die, so each halo box is
    # cut to the die polygon before its area is taken off.
    cell_area = 0.0
    unplaced = 0
    for component in placed["components"].values():
        master = masters[component["master"]]
        cell_class = master["class"].split()
        if cell_class[:1] == ["CORE"] and "SPACER" not in cell_class:
            cell_area += master["size"][0] * master["size"][1]
            unplaced += component["status"] == "UNPLACED"
    die_area = polygon_area(points)
    pieces = [clip(box, piece) for box in halo_boxes.values() for piece in rectangles(points) if overlap(box, piece)]
    halo_area = union_area(pieces)
    free_area = die_area - halo_area
    utilization = cell_area / free_area
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    faults = []
    if not same(halo_x, plan["halo"]) or not same(halo_y, plan["halo"]):
        faults.append(f"MACRO_PLACE_HALO is {halo_x:g} {halo_y:g} um, the record's halo {plan['halo']:g} um")
    if unplaced:
        faults.append(f"{unplaced} cells unplaced")
    results.item(low <= utilization <= high and not faults, "utilization",
                 f"{cell_area / 1e6:.4f} mm2 of cells in {free_area / 1e6:.4f} mm2 left by macros and halos "
                 f"({die_area / 1e6:.4f} mm2 die, {halo_area / 1e6:.4f} mm2 of macros and halos) is "
                 f"{utilization:.2%} (target {UTILIZATION_TARGET:.0%}, {low:.1%} to {high:.1%})"
                 + (f"; {'; '.join(faults)}" if faults else ""))

    # Keep macros, cells and pins out of the notch
    cell_boxes = {name: macro_box(c, masters) for name, c in components.items()
                  if name not in macros and c["status"] != "UNPLACED"}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    record_corner = (plan["notch_box"][2], plan["notch_box"][1])
    faults = []
    if not (same(notch_x, record_corner[0]) and same(notch_y, record_corner[1])):
        faults.append(f"the record's inner corner is ({record_corner[0]:.2f}, {record_corner[1]:.2f})")
    in_notch = ([name for name, macro in macros.items()
                 if macro["status"] != "UNPLACED" and overlap(macro_box(macro, masters), notch)]
                + [name for name, box in cell_boxes.items() if overlap(box, notch)]
                + [name for name, pin in design["pins"].items() if pin["box"] and overlap(pin["box"], notch)])
    if in_notch:
        more = f" and {len(in_notch) - 4} more" if len(in_notch) > 4 else ""
        faults.append(f"in it: {', '.join(in_notch[:4])}{more}")
    results.item(shape and not faults, "notch",
                 f"notch {fmt_box(notch)} um, inner corner ({notch_x:.2f}, {notch_y:.2f})"
                 + (f"; {'; '.join(faults)}" if faults else
                    f" as recorded, no macro, cell or pin in it ({len(cell_boxes)} placed cells, {len(design['pins'])} "
                    "pins)"))

    # Keep macros and halos out of the ingress strip
    strip = tuple(plan["strip_box"])
    intruders = [f"{role_of.get(name, name)}'s halo at {fmt_box(clip(box, strip))}"
                 for name, box in sorted(halo_boxes.items()) if overlap(box, strip)]
    results.item(not intruders, "strip",
                 f"ingress strip {fmt_box(strip)} um, "
                 + (f"entered by {', '.join(intruders)}" if intruders else "no macro or halo in it"))

    # Keep standard cells out of the macros' halos
    counts = {}
    for name, box in cell_boxes.items():
        for macro, halo in halo_boxes.items():
            if overlap(box, halo):
                counts.setdefault(macro, []).append(name)
    total = sum(len(names) for names in counts.values())
    results.item(not total, "halos",
                 f"{total} of {len(cell_boxes)} placed cells in the {len(halo_boxes)} halos "
                 f"({halo_x:g} x {halo_y:g} um)"
                 + "".join(f"; {len(names)} in {role_of.get(macro, macro)}'s halo: {', '.join(names[:3])}"
                           for macro, names in sorted(counts.items())))

    # Keep standard cells out of the arm channel's keep-out
    keep_outs = [tuple(box) for box in plan.get("channel_keep_out", [])]
    if "channel_keep_out" not in plan:
        results.item(False, "keep-out", "the floorplan record gives no channel_keep_out")
    else:
        inside_keep_out = [name for name, box in cell_boxes.items() if any(overlap(box, k) for k in keep_outs)]
        results.item(not inside_keep_out, "keep-out",
                     f"{len(inside_keep_out)} placed cells in the arm channel's keep-out "
                     + ", ".join(fmt_box(k) for k in keep_outs)
                     + (f": {', '.join(inside_keep_out[:3])}" if inside_keep_out else ""))

    # Hold the configuration ring and the drain's weight select to their fence
    # The fence is dissolved after global placement, so legalization may set a member a few um outside it.
    fence = plan["ring_fence"]

    def inside(component, grow):
        return ("x" in component and fence[0] - grow <= component["x"] <= fence[2] + grow
                and fence[1] - grow <= component["y"] <= fence[3] + grow)

    members = [name for name in placed["components"] if FENCED.match(name)]
    outside = [name for name in members if not inside(placed["components"][name], RING_MARGIN)]
    strays = [name for name, component in placed["components"].items()
              if BAND.match(name) and not FENCED.match(name) and inside(component, 0.0)]
    results.item(bool(members) and not outside and not strays, "ring",
                 f"{len(members) - len(outside)} of {len(members)} ring and weight-select cells within "
                 f"{RING_MARGIN:.0f} um of the fence {fmt_box(fence)}, {len(strays)} core band cells in it"
                 + (f"; outside: {', '.join(outside[:3])}" if outside else "")
                 + (f"; in the fence: {', '.join(strays[:3])}" if strays else ""))

    # Find the edge that each pin touches
    def side(box):
        x0, y0, x1, y1 = box
        for kind, fixed, start, end in edges:
            if (kind == "vertical" and x0 - EPSILON <= fixed <= x1 + EPSILON
                    and start - EPSILON <= y0 and y1 <= end + EPSILON):
                return {left: "west", right: "east"}.get(fixed, "notch east")
            if (kind == "horizontal" and y0 - EPSILON <= fixed <= y1 + EPSILON
                    and start - EPSILON <= x0 and x1 <= end + EPSILON):
                return {bottom: "south", top: "north"}.get(fixed, "notch bottom")
        return "inside"

    # Check the pin sides
    misplaced = []
    for name, pin in sorted(signal_pins.items()):
        if pin["box"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        where = side(pin["box"])
        below = pin["box"][3] <= notch_y + EPSILON
        if name.startswith(("trap_", "mesh_")):
            ok = where == "notch east" and pin["box"][1] >= notch_y - EPSILON
        elif name.startswith("pix_"):
            ok = where == "east" and below
        else:
            ok = where == "west" and below
        if not ok:
            misplaced.append(f"{name} on the {where} edge at ({pin['box'][0]:.2f}, {pin['box'][1]:.2f})")
    results.item(not misplaced, "pins",
                 f"{len(signal_pins)} signal pins"
                 + (f", {len(misplaced)} misplaced: {', '.join(misplaced[:6])}" if misplaced else
                    f": streams on the notch's east edge (x {notch_x:.2f} um) above y {notch_y:.2f} um, pixels on "
                    f"the east edge and the rest on the west edge below it"))

    # Check the pin order along each edge
    faults = []
    listed = set()
    for edge, names in plan["pins"].items():
        listed.update(names)
        on_edge = [name for name, pin in signal_pins.items() if pin["box"] and side(pin["box"]) == EDGE_NAMES[edge]]
        on_edge.sort(key=lambda name: EDGE_DIRECTION[edge] * sum(signal_pins[name]["box"][1::2]))
        if on_edge != names:
            first = next((k for k, (a, b) in enumerate(zip(on_edge, names)) if a != b), min(len(on_edge), len(names)))
            faults.append(f"{EDGE_NAMES[edge]} edge has {len(on_edge)} pins for {len(names)}, first difference at "
                          f"place {first + 1} ({on_edge[first] if first < len(on_edge) else 'none'}, record "
                          f"{names[first] if first < len(names) else 'none'})")
    unlisted = sorted(set(signal_pins) - listed)
    if unlisted:
        faults.append(f"not in the record: {', '.join(unlisted[:4])}")
    results.item(not faults, "pin order",
                 "; ".join(faults) if faults else
                 ", ".join(f"{EDGE_NAMES[edge]} {len(names)}" for edge, names in plan["pins"].items())
                 + " pins in the record's order")

    # Keep signal pins and wires on Metal1 to Metal5
    allowed = set(layers[:layers.index(TOP_SIGNAL_LAYER) + 1])
    scan = design["scan"]
    pin_layers = sorted({pin["layer"] for pin in signal_pins.values() if pin["layer"]})
    faults = [f"pin layer {layer}" for layer in pin_layers if layer not in METALS]
    faults += [f"wire on {layer} ({net})" for layer, net in sorted(scan["wire_layers"].items()) if layer not in allowed]
    for via, net in sorted(scan["via_uses"].items()):
        via_layers = scan["vias"].get(via, tech_vias.get(via))
        if via_layers is None:
            faults.append(f"via {via} ({net}) not defined")
        elif via_layers - allowed:
            faults.append(f"via {via} to {' '.join(sorted(via_layers - allowed))} ({net})")
    highest = config.get("MAX_ROUTING_LAYER", "")
    if highest != TOP_SIGNAL_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {highest or 'unset'}")
    wires = (f"{scan['routed_nets']} routed signal nets on {' '.join(sorted(scan['wire_layers']))} with "
             f"{len(scan['via_uses'])} via types" if scan["routed_nets"] else "no routed signal wires in the DEF")
    results.item(not faults, "layers",
                 f"signal pins on {' '.join(pin_layers)}, {wires}, routing up to {highest or '?'} "
                 f"(allowed Metal1 to {TOP_SIGNAL_LAYER})" + (f"; {'; '.join(faults[:6])}" if faults else ""))

    check_chains(design, masters, config, results)
    results.finish()


if __name__ == "__main__":
    main()
