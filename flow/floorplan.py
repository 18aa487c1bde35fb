#!/usr/bin/env python3
"""Bancroft-RAS floorplan generator."""

import argparse
import json
import math
import os
import re

MACRO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Routing track pitches of Metal1 to Metal5 in x and y, from flow/tracks.tcl
TRACK_PITCH = (0.48, 0.42)

# Instance-name patterns, written for both '.' and '/' separators and escaped brackets
MACRO_ROLES = [
    ("T0", r"u_trap_ingress[./]u_queue_lo[./]"),
    ("T1", r"u_trap_ingress[./]u_queue_hi[./]"),
    ("M0", r"u_mesh_ingress[./]u_buffer0[./]"),
    ("M1", r"u_mesh_ingress[./]u_buffer1[./]"),
] + [(f"B{k}", rf"gen_bank\\?\[{k}\\?\][./]u_tile_bank[./]u_ram[./]") for k in range(8)]


def parse_args():
    parser = argparse.ArgumentParser(description="Generate the floorplan scripts.")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro")
    parser.add_argument("--cell-lef", required=True, help="LEF of the standard cells, for the site")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--cell-area", type=float, default=1.0e6,
                        help="expected placed standard-cell area in um2")
    parser.add_argument("--utilization", type=float, default=0.50,
                        help="share of the free area that cells fill")
    parser.add_argument("--outline", choices=["polygon", "rectangle"], default="polygon",
                        help="die as an L polygon, or a rectangle with the notch blocked")
    parser.add_argument("--arm", choices=["keep-out", "ring"], default="keep-out",
                        help="the north arm's spare room above the pocket: kept free of cells, "
                             "or a fence for the configuration ring")
    return parser.parse_args()


def ceil_to(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(value / step) * step


def macro_size(lef_path):
    text = open(lef_path).read()
    block = text[text.index(f"MACRO {MACRO_MASTER}"):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
    return float(match.group(1)), float(match.group(2))


def site_size(lef_path):
    text = open(lef_path).read()
    block = text[re.search(r"^SITE\s+CoreSite\b", text, re.M).start():]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
    return float(match.group(1)), float(match.group(2))


def derive(args):
    """Derive every size of the outline from the macro, the site, a few margins and the cell area."""
    width, height = macro_size(args.macro_lef)
    site_x, site_y = site_size(args.cell_lef)
    fp = {"macro_width": width, "macro_height": height, "site": [site_x, site_y]}

    # Margins
    bank_gap = 60.0
    crossing_gap = 120.0
    halo = 10.0
    corridor_width = 180.0
    strip = 60.0
    arm_channel = 80.0
    notch_share_x = 0.40
    grid = 10.0
    fp.update(bank_gap=bank_gap, crossing_gap=crossing_gap, halo=halo, strip=strip)

    # Bank rows face each other across the core band, with the southeast corridor beside them
    # Outline corners sit on the site grid, so the rows fill the die to its edges. The mesh words come down
    # the arm's column gap and the gap between B4 and B5, and the queue's records the gap between B5 and
    # B6, so these two gaps are twice as wide as the others.
    bank_row_end = 4 * width + bank_gap + 2 * crossing_gap
    corridor_x = ceil_to(bank_row_end + halo, grid)
    die_width = ceil_to(corridor_x + corridor_width, site_x)
    arm_width = ceil_to(die_width * (1 - notch_share_x), site_x)
    band_y = height + halo

    def fp_with(band):
        trial = dict(fp)
        upper_y = ceil_to(band_y + band + halo, site_y)
        inner_y = ceil_to(upper_y + height + strip, site_y)
        die_height = ceil_to(inner_y + 2 * height + arm_channel, site_y)
        trial.update(die_width=die_width, band_y=band_y, band_top=upper_y - halo, upper_y=upper_y,
                     inner_y=inner_y, die_height=die_height, arm_width=arm_width,
                     arm_channel=die_height - inner_y - 2 * height, bank_row_end=bank_row_end)
        return trial

    def free_area(trial):
        w, h = trial["die_width"], trial["die_height"]
        die = w * h - (w - trial["arm_width"]) * (h - trial["inner_y"])
        halos = union_area([halo_box(box, halo, w, h) for box in macro_boxes(trial).values()])
        return die - halos

    # Make the core band as tall as the cells need at the target utilization
    needed = args.cell_area / args.utilization
    band = 0.0
    while free_area(fp_with(band + site_y)) <= needed:
        band += site_y
    fp = fp_with(band)
    fp.update(band_height=fp["band_top"] - band_y, corridor_x=corridor_x, free_area=free_area(fp),
              needed_area=needed, channel_box=[0.0, band_y, die_width, fp["band_top"]])
    return fp


def macro_boxes(fp):
    """Lower-left, orientation and outline of each macro, by role."""
    width, height = fp["macro_width"], fp["macro_height"]
    pitch = width + fp["bank_gap"]
    crossing = width + fp["crossing_gap"]
    boxes = {}
    for k in range(4):
        x = k * pitch
        boxes[f"B{k}"] = (x, 0.0, "MX", x, 0.0, x + width, height)
        x = [0.0, crossing, 2 * crossing, 2 * crossing + pitch][k]
        y = fp["upper_y"]
        boxes[f"B{k + 4}"] = (x, y, "R0", x, y, x + width, y + height)

    # Mesh buffers to the west, trapezoid queue next to the inner corner where its pins enter
    top = fp["die_height"] - height
    low = fp["inner_y"]
    for x, (upper, lower) in zip([0.0, crossing], [("M0", "M1"), ("T0", "T1")]):
        boxes[upper] = (x, top, "R0", x, top, x + width, top + height)
        boxes[lower] = (x, low, "MX", x, low, x + width, low + height)
    return boxes


def halo_box(box, halo, die_width, die_height):
    _, _, _, lx, ly, ux, uy = box
    return (max(lx - halo, 0), max(ly - halo, 0), min(ux + halo, die_width), min(uy + halo, die_height))


def union_area(boxes):
    """Area covered by axis-aligned boxes."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, low, high = 0.0, None, None
        for y0, y1 in spans:
            if high is None or y0 > high:
                covered += 0.0 if high is None else high - low
                low, high = y0, y1
            else:
                high = max(high, y1)
        covered += 0.0 if high is None else high - low
        area += covered * (x1 - x0)
    return area


def outline(fp):
    w, h = fp["die_width"], fp["die_height"]
    ax, iy = fp["arm_width"], fp["inner_y"]
    return [(0, 0), (w, 0), (w, iy), (ax, iy), (ax, h), (0, h)]


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_outline(fp, args, path):
    w, h = fp["die_width"], fp["die_height"]
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        if args.outline == "polygon":
            points = " ".join(f"{fmt(x)} {fmt(y)}" for x, y in outline(fp))
        else:
            points = f"0 0 {fmt(w)} {fmt(h)}"
        out.write(f"export DIE_AREA = {points}\n")
        out.write(f"export CORE_AREA = {points}\n")


def write_macros(fp, path):
    with open(path, "w") as out:
        out.write("""# Macro placement, generated by flow/floorplan.py

source [file join [file dirname [info script]] plan.tcl]

# Find the macros by master and name each by its role
set macro_roles [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $plan_master} {
    continue
  }
  set name [$inst getName]
  set roles [dict keys [dict filter $plan_macros script {role spot} {regexp [lindex $spot 0] $name}]]
  if {[llength $roles] != 1 || [dict exists $macro_roles $roles]} {
    utl::error FLW 1 "macro $name matches roles {$roles}"
  }
  dict set macro_roles $roles $name
}
if {[dict size $macro_roles] != [dict size $plan_macros]} {
  utl::error FLW 2 "found [dict size $macro_roles] of [dict size $plan_macros] macros"
}

# Place and fix each macro on its spot
dict for {role spot} $plan_macros {
  lassign $spot pattern x y orient
  set name [dict get $macro_roles $role]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
""")


def write_blockages(fp, args, path):
    boxes = macro_boxes(fp)
    halo = fp["halo"]
    w, h = fp["die_width"], fp["die_height"]
    with open(path, "w") as out:
        out.write("# Halos and keep-outs, generated by flow/floorplan.py\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("proc to_dbu {value} {\n"
                  "  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]\n}\n\n")
        out.write("# Block placement in the halo around each macro\n")
        for role, (_, _, _, lx, ly, ux, uy) in sorted(boxes.items()):
            box = [max(lx - halo, 0), max(ly - halo, 0), min(ux + halo, w), min(uy + halo, h)]
            out.write(f"odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in box)}\n")
        out.write("\n# Keep logic out of the gaps between the upper banks and between the north arm's macros\n")
        out.write("# The queue records and mesh words cross the upper bank row in these gaps, and cells placed in them\n"
                  "# overflowed their mouths. The blockages are soft, so repair buffers may still go in.\n")
        for left, right in [("B4", "B5"), ("B5", "B6"), ("B6", "B7"), ("M1", "T1"), ("M0", "T0")]:
            gap = [boxes[left][5] + halo, boxes[left][4], boxes[right][3] - halo, boxes[left][6]]
            out.write(f"[odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in gap)}] setSoft\n")
        out.write("\n# Keep cells out of the free space above the upper bank row that the ingress does not need\n")
        out.write("# The notch's proportions, not the ingress, size the north arm, and cells placed in its spare room\n"
                  "# are cut off from the core band by the upper bank row: the placer filled it with a lane or the\n"
                  "# mesh rows. The ingress keeps the arm's channel, a pocket at the inner corner and the top strip\n"
                  "# under the stream pins.\n")
        for box in keep_out_boxes(fp, args.arm):
            out.write(f"odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in box)}\n")
        notch = [fp["arm_width"], fp["inner_y"], w, h]
        if args.outline == "rectangle":
            out.write("\n# Keep placement out of the notch\n")
            out.write(f"odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in notch)}\n")
        out.write("\n# Replace the floorplan's notch obstructions on the routing layers by ones 0.3 um off its edges\n")
        out.write("# The floorplan blocks the notch on every layer up to its edge, which the stream pins touch, and the\n"
                  "# router counts each touch as a short. At 0.3 um the gap meets Metal2 spacing but holds no wire.\n")
        out.write("set tech [ord::get_db_tech]\n")
        out.write(f"set notch [list {' '.join(f'[to_dbu {fmt(v)}]' for v in notch)}]\n")
        out.write("set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}\n")
        out.write("foreach obstruction [$block getObstructions] {\n"
                  "  set box [$obstruction getBBox]\n"
                  "  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]\n"
                  "  if {$edges eq $notch && [[$box getTechLayer] getName] in $routing_layers} {\n"
                  "    odb::dbObstruction_destroy $obstruction\n"
                  "  }\n"
                  "}\n")
        clear = 0.3
        keep_out = [notch[0] + clear, notch[1] + clear, w, h]
        out.write("foreach layer $routing_layers {\n")
        out.write("  odb::dbObstruction_create $block [$tech findLayer $layer] "
                  f"{' '.join(f'[to_dbu {fmt(v)}]' for v in keep_out)}\n}}\n")


def arm_room(fp):
    """The north arm's spare room above the pocket at the inner corner, east of the queue's halo."""
    boxes = macro_boxes(fp)
    row = fp["site"][1]
    strip_x = boxes["T1"][5] + fp["halo"]
    pocket_top = ceil_to(fp["inner_y"] + 110.0, row)
    return [strip_x, pocket_top, fp["arm_width"], fp["die_height"]]


def keep_out_boxes(fp, arm="keep-out"):
    """Free space above the upper bank row that the ingress does not need.

    With arm = "ring" the spare room above the pocket is left out, because it is the configuration
    ring's fence."""
    boxes = macro_boxes(fp)
    halo = fp["halo"]
    strip_x = boxes["T1"][5] + halo
    strip_y = boxes["B4"][6] + halo
    pins_end = fp["arm_width"] + 520.0
    room = [arm_room(fp)] if arm == "keep-out" else []
    return room + [[0.0, strip_y, strip_x, fp["inner_y"] - halo],
                   [pins_end, strip_y, fp["die_width"], fp["inner_y"]]]


def read_boxes(fp):
    """Strip of three rows along the pin edge of each macro, outside its halo."""
    boxes = macro_boxes(fp)
    row = fp["site"][1]
    halo = fp["halo"]
    depth = 3 * row
    result = {}
    for role, (_, _, orient, x0, y0, x1, y1) in boxes.items():
        if orient == "MX":
            low = ceil_to(y1 + halo, row)
            result[role] = [x0, low, x1, low + depth]
        else:
            high = math.floor(round((y0 - halo) / row, 6)) * row
            result[role] = [x0, high - depth, x1, high]
    return result


def landing_box(fp):
    """Box in the middle of the core band below the gap between B5 and B6, where the queue records come down."""
    boxes = macro_boxes(fp)
    centre = (boxes["B5"][5] + boxes["B6"][3]) / 2
    middle = (fp["band_y"] + fp["band_top"]) / 2
    return [centre - 200.0, middle - 100.0, centre + 200.0, middle + 100.0]


def write_pins(fp, path):
    w, iy, ax = fp["die_width"], fp["inner_y"], fp["arm_width"]
    pin_length = 1.0
    track_x, track_y = TRACK_PITCH
    groups = []

    # West edge: clocks, resets, ring and test across the core band, on Metal3 tracks
    west = (["clk_core", "rst_core_n", "clk_ring", "rst_ring_n",
             "ring_data_in", "ring_shift", "ring_update", "ring_capture", "ring_data_out",
             "scan_en", "test_mode"]
            + [f"scan_in[{k}]" for k in range(9)] + [f"scan_out[{k}]" for k in range(9)])
    middle = (fp["band_y"] + fp["band_top"]) / 2
    step = track_y * min(29, math.floor((fp["band_top"] - fp["band_y"] - 80.0) / len(west) / track_y))
    top = snap(middle + step * (len(west) - 1) / 2, track_y)
    groups.append(("west", "Metal3", [(name, pin_length / 2, top - i * step) for i, name in enumerate(west)]))

    # Notch south edge: trapezoid stream next to the inner corner, then the mesh stream, on Metal2 tracks
    streams = (["trap_tvalid", "trap_tready", "trap_tlast"] + [f"trap_tdata[{b}]" for b in range(64)]
               + ["mesh_tvalid", "mesh_tready", "mesh_tlast"] + [f"mesh_tdata[{b}]" for b in range(32)])
    pitch = 8 * track_x
    start = ceil_to(ax + 40.0, track_x)
    groups.append(("notch_south", "Metal2", [(name, start + i * pitch, iy - pin_length / 2)
                              for i, name in enumerate(streams)]))

    # East edge below the notch: pixel stream, centred on the core band, on Metal3 tracks
    pixels = ["pix_tvalid", "pix_tready", "pix_tlast"] + [f"pix_tdata[{b}]" for b in range(32)]
    pitch = 10 * track_y
    low = snap(middle - len(pixels) * pitch / 2, track_y)
    groups.append(("east", "Metal3", [(name, w - pin_length / 2, low + i * pitch)
                              for i, name in enumerate(pixels)]))

    with open(path, "w") as out:
        out.write("# Pin placement, generated by flow/floorplan.py\n\n")
        for _, layer, pins in groups:
            size = f"{{{fmt(pin_length)} 0.2}}" if layer == "Metal3" else f"{{0.2 {fmt(pin_length)}}}"
            for name, x, y in pins:
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                          f"-location {{{fmt(x)} {fmt(y)}}} -pin_size {size}\n")
    return groups


def write_plan(fp, args, path):
    boxes = macro_boxes(fp)
    w, h = fp["die_width"], fp["die_height"]
    with open(path, "w") as out:
        out.write("# Floorplan figures for the checks, generated by flow/floorplan.py\n\n")
        out.write(f"set plan_die {{0 0 {fmt(w)} {fmt(h)}}}\n")
        out.write(f"set plan_notch {{{fmt(fp['arm_width'])} {fmt(fp['inner_y'])} {fmt(w)} {fmt(h)}}}\n")
        out.write("set plan_corridor {" + " ".join(fmt(v) for v in
                  [fp["corridor_x"], 0, w, fp["inner_y"]]) + "}\n")
        out.write("set plan_channel {" + " ".join(fmt(v) for v in fp["channel_box"]) + "}\n")
        out.write("set plan_read {\n")
        for bank, box in read_boxes(fp).items():
            out.write(f"  {bank} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("}\n")
        out.write("set plan_landing {" + " ".join(fmt(v) for v in landing_box(fp)) + "}\n")
        band = fp["channel_box"]
        spread = [band[0] + 50.0, band[1] + 50.0, band[2] - 50.0, band[3] - 50.0]
        out.write("set plan_band_spread {" + " ".join(fmt(v) for v in spread) + "}\n")
        out.write(f"set plan_upper_row {fmt(fp['upper_y'])}\n")
        ring = arm_room(fp) if args.arm == "ring" else []
        out.write("set plan_ring_fence {" + " ".join(fmt(v) for v in ring) + "}\n")
        out.write(f"set plan_halo {fmt(fp['halo'])}\n")
        out.write(f"set plan_master {MACRO_MASTER}\n")
        out.write("set plan_macros {\n")
        for role, pattern in MACRO_ROLES:
            x, y, orient = boxes[role][:3]
            out.write(f"  {role} {{{{{pattern}}} {fmt(x)} {fmt(y)} {orient}}}\n")
        out.write("}\n")


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    fp = derive(args)
    write_outline(fp, args, os.path.join(args.out, "outline.mk"))
    write_macros(fp, os.path.join(args.out, "macros.tcl"))
    write_blockages(fp, args, os.path.join(args.out, "blockages.tcl"))
    pins = write_pins(fp, os.path.join(args.out, "pins.tcl"))
    write_plan(fp, args, os.path.join(args.out, "plan.tcl"))

    # Record the plan for the checks that follow placement
    record = dict(fp)
    record["outline"] = outline(fp) if args.outline == "polygon" else None
    record["outline_mode"] = args.outline
    record["macros"] = {role: {"x": b[0], "y": b[1], "orient": b[2], "box": list(b[3:])}
                        for role, b in macro_boxes(fp).items()}
    record["roles"] = dict(MACRO_ROLES)
    record["corridor_box"] = [fp["corridor_x"], 0.0, fp["die_width"], fp["inner_y"]]
    record["read_boxes"] = read_boxes(fp)
    record["landing_box"] = landing_box(fp)
    record["arm"] = args.arm
    record["ring_fence"] = arm_room(fp) if args.arm == "ring" else None
    record["pins"] = {edge: [pin[0] for pin in group] for edge, _, group in pins}
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(record, out, indent=1)

    print(f"floorplan: die {fmt(fp['die_width'])} x {fmt(fp['die_height'])} um, "
          f"notch from ({fmt(fp['arm_width'])}, {fmt(fp['inner_y'])}), "
          f"core band {fmt(fp['band_y'])} to {fmt(fp['band_top'])} um")
    print(f"floorplan: free area {fp['free_area'] / 1e6:.3f} mm2 for {fp['needed_area'] / 1e6:.3f} mm2 "
          f"at {args.utilization:.0%}")


if __name__ == "__main__":
    main()
