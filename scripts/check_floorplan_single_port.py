#!/usr/bin/env python3
"""Floorplan check of the single-port derivative."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (METALS, ORIENTATIONS, ROLE_PATTERNS, TOP_SIGNAL_LAYER, macro_box,  # noqa: E402
                             outline_edges, polygon_area, read_def, read_lefs, union_area)
from check_floorplan_northwest import (BAND, EDGE_DIRECTION, EDGE_NAMES, EPSILON, FENCED, RECORD_ORIENT,  # noqa: E402
                                       RING_MARGIN, InputError, check_chains, clip, fmt_box, overlap, read_tech,
                                       rectangles, same, scan_def)

NAME = "check_floorplan_single_port"

# Targets of the derivative
WIDTH_LIMIT = 3000.0
BOX_LIMIT = 4.75e6
NOTCH_WIDTH = 1200.0
NOTCH_HEIGHT = 646.38
NOTCH_TOLERANCE = 0.01
UTILIZATION_TARGET = 0.50
UTILIZATION_TOLERANCE = 0.01

# Masters by role, with the single-port master for the two mesh buffers alone
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINGLE_PORT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MASTERS = {role: SINGLE_PORT if role in ("M0", "M1") else TWO_PORT for role in ORIENTATIONS}

# Settings that the flow reads for the derivative, in the order in which flow/config.mk includes them
SETTINGS = ["flow/config.mk", "flow/grade_125mhz.mk", "flow/spares.mk", "flow/single_port.mk"]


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
    parser = argparse.ArgumentParser(description="Hold the single-port derivative's DEF to its floorplan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--placed-def", help="placed DEF to measure utilization and the ring's fence on "
                        "(default: the DEF checked)")
    parser.add_argument("--floorplan", help="floorplan record (default: floorplan/floorplan.json in the DEF's "
                        "build folder)")
    parser.add_argument("--config", action="append",
                        help=f"flow settings, read in the order given (default: {' '.join(SETTINGS)})")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and both SRAM masters "
                        "from the settings' ADDITIONAL_LEFS)")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers of vias "
                        "(default: the kit's sg13g2_tech.lef)")
    return parser.parse_args()


def read_settings(paths):
    """Variables of make includes read one after another, with $(NAME) from earlier lines or the environment."""
    values = {}

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), text)

    for path in paths:
        lines = []
        pending = ""
        for line in open(path):
            line = line.split("#", 1)[0].rstrip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append(pending + line)
            pending = ""
        for line in lines:
            match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line.strip())
            if not match:
                continue
            name, operator, value = match.groups()
            value = " ".join(expand(value).split())
            if operator == "?=" and (name in values or name in os.environ):
                values[name] = values.get(name, os.environ.get(name, ""))
                continue
            values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


def read_site(paths):
    """Width and height of the core site, from the first LEF that defines it."""
    for path in paths:
        text = open(path).read()
        start = re.search(r"^SITE\s+CoreSite\b", text, re.M)
        if start:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text[start.start():])
            return float(size.group(1)), float(size.group(2))
    return None


def read_blockages(path, dbu):
    """Boxes of the DEF's hard placement blockages, in um."""
    boxes = []
    section = False
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("BLOCKAGES"):
            section = True
            continue
        if not section:
            continue
        if text == "END BLOCKAGES":
            break
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[1:2] != ["PLACEMENT"] or "SOFT" in words or "PARTIAL" in words:
            continue
        for corners in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  " ".join(words)):
            x0, y0, x1, y1 = (int(value) / dbu for value in corners)
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def load(args):
    """Read every input, or stop with a failure that names the one that did not read."""
    settings = args.config or SETTINGS
    for path in settings:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    print(f"{NAME}: reading settings {' '.join(settings)}", flush=True)
    config = read_settings(settings)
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
    absent = [key for key in ("outline", "notch_box", "notch_width", "notch_height", "macros", "masters", "sizes",
                              "strip_box", "ring_fence", "channel_keep_out", "pins", "halo")
              if key not in plan]
    if absent:
        raise InputError(f"{plan_path} gives no {', '.join(absent)}")
    unknown = sorted(set(plan["pins"]) - set(EDGE_NAMES))
    if unknown:
        raise InputError(f"{plan_path} names pin edges {', '.join(unknown)}")

    # Read the views, keeping the file that gives each master
    print(f"{NAME}: reading LEFs {' '.join(lefs)}", flush=True)
    masters = {}
    lef_of = {}
    for path in lefs:
        found = read_lefs([path])
        masters.update(found)
        lef_of.update({name: path for name in found})
    missing = sorted(set(MASTERS.values()) - set(masters))
    if missing:
        raise InputError(f"no LEF view of {', '.join(missing)}")
    site = read_site(lefs)
    if site is None:
        raise InputError("no LEF defines the site CoreSite")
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
            design["blockages"] = read_blockages(path, design["dbu"])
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
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            raise InputError(f"no LEF view of {', '.join(unknown[:5])}")
        design["scan"] = scan
        designs[path] = design
    design = designs[args.def_file]
    placed = designs[args.placed_def] if args.placed_def else design
    return config, plan, masters, lef_of, site, layers, tech_vias, design, placed


def main():
    args = parse_args()
    results = Results()
    try:
        config, plan, masters, lef_of, site, layers, tech_vias, design, placed = load(args)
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
        record = {(round(x, 3), round(y, 3)) for x, y in plan["outline"]}
        if {(round(x, 3), round(y, 3)) for x, y in points} != record or len(plan["outline"]) != len(points):
            faults.append(f"the record's outline is {plan['outline']}")
        results.item(not faults, "outline",
                     f"die {width:.2f} x {height:.2f} um (width at most {WIDTH_LIMIT:.0f} um), bounding box "
                     f"{width * height / 1e6:.4f}e6 um2 (at most {BOX_LIMIT / 1e6:.2f}e6 um2), an L notched at its "
                     f"northwest corner, inner corner ({notch_x:.2f}, {notch_y:.2f})"
                     + (f"; {'; '.join(faults)}" if faults else ", as recorded"))
    else:
        notch = tuple(plan["notch_box"])
        notch_x, notch_y = notch[2], notch[1]
        notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
        results.item(False, "outline", f"expected a rectangle notched at its northwest corner, found {points}")

    # Hold the notch to the fixed size of the DDR and fetch block, on the site grid
    dbu = design["dbu"]
    site_x, site_y = (round(value * dbu) for value in site)
    sites = round((notch_x - left) * dbu) / site_x
    rows_below = round((notch_y - bottom) * dbu) / site_y
    rows = round((top - notch_y) * dbu) / site_y
    faults = []

    def off_size(width, height):
        return abs(width - NOTCH_WIDTH) > NOTCH_TOLERANCE + 1e-9 or abs(height - NOTCH_HEIGHT) > NOTCH_TOLERANCE + 1e-9

    if off_size(notch_width, notch_height):
        faults.append(f"not {NOTCH_WIDTH:.2f} x {NOTCH_HEIGHT:.2f} um within {NOTCH_TOLERANCE} um")
    if sites != int(sites) or rows_below != int(rows_below) or rows != int(rows):
        faults.append(f"off the site grid ({sites:g} sites wide, {rows:g} rows high, inner corner "
                      f"{rows_below:g} rows up)")
    recorded = (plan["notch_width"], plan["notch_height"])
    if off_size(*recorded):
        faults.append(f"the record's notch is {recorded[0]:.2f} x {recorded[1]:.2f} um")
    if not all(same(a, b) for a, b in zip(notch, plan["notch_box"])):
        faults.append(f"the record's notch box is {fmt_box(plan['notch_box'])}")
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cell_boxes = {name: macro_box(c, masters) for name, c in components.items()
                  if name not in macros and c["status"] != "UNPLACED"}
    in_notch = ([name for name, macro in macros.items()
                 if macro["status"] != "UNPLACED" and overlap(macro_box(macro, masters), notch)]
                + [name for name, box in cell_boxes.items() if overlap(box, notch)]
                + [name for name, pin in design["pins"].items() if pin["box"] and overlap(pin["box"], notch)])
    if in_notch:
        more = f" and {len(in_notch) - 4} more" if len(in_notch) > 4 else ""
        faults.append(f"in it: {', '.join(in_notch[:4])}{more}")
    results.item(shape and not faults, "notch",
                 f"notch {notch_width:.2f} x {notch_height:.2f} um at {fmt_box(notch)} ({sites:g} sites by {rows:g} "
                 f"rows), target {NOTCH_WIDTH:.2f} x {NOTCH_HEIGHT:.2f} um at the northwest"
                 + (f"; {'; '.join(faults)}" if faults else
                    f", as recorded, no macro, cell or pin in it ({len(cell_boxes)} placed cells, "
                    f"{len(design['pins'])} pins)"))

    # Classify the macros by role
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

    # Hold each macro to its role's master, with the size of that master's LEF
    wrong = []
    for role, name in sorted(roles.items()):
        target = MASTERS[role]
        if macros[name]["master"] != target:
            wrong.append(f"{role} is {macros[name]['master']}, target {target}")
        if plan["masters"].get(role) != target or plan["macros"].get(role, {}).get("master") != target:
            wrong.append(f"the record gives {role} {plan['masters'].get(role)}")
        size = masters[target]["size"]
        if not all(same(a, b) for a, b in zip(size, plan["sizes"].get(role, (0.0, 0.0)))):
            wrong.append(f"the record sizes {role} {plan['sizes'].get(role)}, its LEF {size[0]:.2f} x {size[1]:.2f} um")
    for target in sorted(set(MASTERS.values())):
        if not masters[target]["class"].startswith("BLOCK"):
            wrong.append(f"{target} is of class {masters[target]['class'] or 'none'}")
    single = [role for role in sorted(MASTERS) if MASTERS[role] == SINGLE_PORT]

    def view(master):
        size = masters[master]["size"]
        return f"{master} ({size[0]:.2f} x {size[1]:.2f} um from {os.path.basename(lef_of[master])})"

    results.item(not wrong and not absent, "masters",
                 f"{' and '.join(single)} on {view(SINGLE_PORT)}, the other {len(MASTERS) - len(single)} on "
                 f"{view(TWO_PORT)}" + (f"; {'; '.join(wrong)}" if wrong else ", as recorded"))

    # Hold the macros to their spots and boxes in the record
    for role, name in sorted(roles.items()):
        macro = macros[name]
        spot = plan["macros"].get(role)
        if macro["status"] == "UNPLACED":
            faults.append(f"{role} unplaced")
            continue
        box = macro_box(macro, masters)
        if spot is None:
            faults.append(f"the record has no spot for {role}")
        elif not (same(macro["x"], spot["x"]) and same(macro["y"], spot["y"])):
            faults.append(f"{role} at ({macro['x']:.2f}, {macro['y']:.2f}), the record's spot is "
                          f"({spot['x']:.2f}, {spot['y']:.2f})")
        elif not all(same(a, b) for a, b in zip(box, spot.get("box", ()))) or len(spot.get("box", ())) != 4:
            faults.append(f"{role} covers {fmt_box(box)}, the record's box is {fmt_box(spot.get('box', ()))}")
        if box[0] < left - EPSILON or box[1] < bottom - EPSILON or box[2] > right + EPSILON or box[3] > top + EPSILON:
            faults.append(f"{role} at {fmt_box(box)} leaves the die")
    results.item(not faults and len(macros) == 12, "macros",
                 f"{len(macros)} macros, roles {' '.join(sorted(roles))}"
                 + (f"; {'; '.join(faults)}" if faults else ", each at the record's spot and box"))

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
    # Each halo box is cut to the L before its area is taken off, because the halos of the upper bank row
    # reach up to the notch.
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
    sized = f", the outline sized for {plan['needed_area'] / 1e6:.4f} mm2" if "needed_area" in plan else ""
    results.item(low <= utilization <= high and not faults, "utilization",
                 f"{cell_area / 1e6:.4f} mm2 of cells in {free_area / 1e6:.4f} mm2 left by macros and halos "
                 f"({die_area / 1e6:.4f} mm2 die, {halo_area / 1e6:.4f} mm2 of macros and halos{sized}) is "
                 f"{utilization:.2%} (target {UTILIZATION_TARGET:.0%}, {low:.1%} to {high:.1%})"
                 + (f"; {'; '.join(faults)}" if faults else ""))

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

    # Keep standard cells out of every box of the arm channel's keep-out and the DEF's hard blockages
    keep_outs = [tuple(box) for box in plan["channel_keep_out"]]
    hard = design["blockages"]
    faults = []
    if not keep_outs:
        faults.append("the record gives no keep-out box")
    unblocked = [box for box in keep_outs if not any(all(same(a, b) for a, b in zip(box, h)) for h in hard)]
    if unblocked:
        faults.append(f"not a hard placement blockage of the DEF: {', '.join(fmt_box(box) for box in unblocked)}")
    inside_keep_out = {box: [name for name, cell in cell_boxes.items() if overlap(cell, box)] for box in keep_outs}
    others = [h for h in hard if not any(all(same(a, b) for a, b in zip(box, h)) for box in keep_outs)]
    inside_others = sorted({name for name, cell in cell_boxes.items() if any(overlap(cell, box) for box in others)})
    for box, names in inside_keep_out.items():
        if names:
            faults.append(f"{len(names)} in {fmt_box(box)}: {', '.join(names[:3])}")
    if inside_others:
        faults.append(f"{len(inside_others)} in the other hard blockages: {', '.join(inside_others[:3])}")
    caught = sum(len(names) for names in inside_keep_out.values())
    results.item(not faults, "keep-out",
                 f"{caught} placed cells in the {len(keep_outs)} boxes of the arm channel's keep-out, "
                 f"{len(inside_others)} in the DEF's {len(others)} other hard placement blockages"
                 + (f"; {'; '.join(faults)}" if faults else
                    f", every keep-out box a hard placement blockage: {', '.join(fmt_box(box) for box in keep_outs)}"))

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
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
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
