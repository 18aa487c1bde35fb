#!/usr/bin/env python3
"""Bancroft-RAS floorplan generator."""

import argparse
import json
import math
import os
import re

MACRO_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
    return parser.parse_args()


def ceil_to(value, step):
    return math.ceil(round(value / step, 6)) * step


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
    """Derive every size of the outline from the macro, the site and a few margins."""
    width, height = macro_size(args.macro_lef)
    site_x, site_y = site_size(args.cell_lef)
    fp = {"macro_width": width, "macro_height": height, "site": [site_x, site_y]}

    # Margins
    bank_gap = 60.0
    channel = 150.0
    halo = 10.0
    corridor_width = 210.0
    band_margin = 10.0
    arm_channel_min = 130.0
    notch_share_x = 0.40
    band_min = 440.0
    grid = 10.0
    fp.update(bank_gap=bank_gap, channel=channel, halo=halo)

    # Bank rows along the south edge, and the southeast corridor beside them
    # Outline corners sit on the site grid, so the rows fill the die to its edges.
    bank_row_end = 4 * width + 3 * bank_gap
    corridor_x = ceil_to(bank_row_end + halo, grid)
    die_width = ceil_to(corridor_x + corridor_width, site_x)
    south_top = 2 * height + channel
    band_y = ceil_to(south_top + halo + band_margin, grid)

    # North arm, holding the queue and mesh macros in two rows around their channel
    arm_height = ceil_to(2 * height + arm_channel_min, grid)
    arm_width = ceil_to(die_width * (1 - notch_share_x), site_x)

    # Middle band, as tall as the logic needs at the target utilization
    def free_area(band):
        trial = fp_with(band)
        inner_y, die_height = trial["inner_y"], trial["die_height"]
        die = die_width * die_height - (die_width - arm_width) * (die_height - inner_y)
        macros = 12 * width * height
        halos = 0.0
        for box in macro_boxes(trial).values():
            halos += halo_area(box, halo, die_width, die_height)
        return die - macros - halos

    def fp_with(band):
        trial = dict(fp)
        inner_y = ceil_to(band_y + band, site_y)
        die_height = ceil_to(inner_y + arm_height, site_y)
        trial.update(die_width=die_width, band_y=band_y, inner_y=inner_y, die_height=die_height,
                     arm_width=arm_width, arm_channel=die_height - inner_y - 2 * height,
                     bank_row_end=bank_row_end)
        return trial

    needed = args.cell_area / args.utilization
    band = band_min
    while free_area(band) < needed:
        band += grid
    fp = fp_with(band)
    fp.update(band_height=band, corridor_x=corridor_x, free_area=free_area(band),
              needed_area=needed, south_top=south_top,
              channel_box=[0.0, height + halo, bank_row_end, height + channel - halo])
    return fp


def macro_boxes(fp):
    """Lower-left, orientation and outline of each macro, by role."""
    width, height = fp["macro_width"], fp["macro_height"]
    pitch = width + fp["bank_gap"]
    boxes = {}
    for k in range(4):
        x = k * pitch
        boxes[f"B{k}"] = (x, 0.0, "MX", x, 0.0, x + width, height)
        y = height + fp["channel"]
        boxes[f"B{k + 4}"] = (x, y, "R0", x, y, x + width, y + height)

    # Mesh buffers to the west, trapezoid queue next to the inner corner where its pins enter
    top = fp["die_height"] - height
    low = fp["inner_y"]
    for column, (upper, lower) in enumerate([("M0", "M1"), ("T0", "T1")]):
        x = column * pitch
        boxes[upper] = (x, top, "R0", x, top, x + width, top + height)
        boxes[lower] = (x, low, "MX", x, low, x + width, low + height)
    return boxes


def halo_area(box, halo, die_width, die_height):
    _, _, _, lx, ly, ux, uy = box
    hx0, hy0 = max(lx - halo, 0), max(ly - halo, 0)
    hx1, hy1 = min(ux + halo, die_width), min(uy + halo, die_height)
    return (hx1 - hx0) * (hy1 - hy0) - (ux - lx) * (uy - ly)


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
        out.write("# Every wire from the middle band to the bank channel or the arm's channel passes through these gaps,\n"
                  "# and cells placed there overflowed their mouths. The blockages are soft, so repair buffers may still go in.\n")
        for left, right in [("B4", "B5"), ("B5", "B6"), ("B6", "B7"), ("M1", "T1"), ("M0", "T0")]:
            gap = [boxes[left][5] + halo, boxes[left][4], boxes[right][3] - halo, boxes[left][6]]
            out.write(f"[odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in gap)}] setSoft\n")
        out.write("\n# Keep placement and every routing layer out of the notch\n")
        out.write("# The obstruction stands 1 um off the notch edges to leave spacing for the stream pins.\n")
        notch = [fp["arm_width"], fp["inner_y"], w, h]
        clear = 1.0
        keep_out = [notch[0] + clear, notch[1] + clear, w, h]
        if args.outline == "rectangle":
            out.write(f"odb::dbBlockage_create $block {' '.join(f'[to_dbu {fmt(v)}]' for v in notch)}\n")
        out.write("set tech [ord::get_db_tech]\n")
        out.write("foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {\n")
        out.write("  odb::dbObstruction_create $block [$tech findLayer $layer] "
                  f"{' '.join(f'[to_dbu {fmt(v)}]' for v in keep_out)}\n}}\n")


def transport_boxes(fp):
    """Box in the middle band over the way down to each bank column: the gap east of it, or the corridor."""
    boxes = macro_boxes(fp)
    width, height = fp["bank_gap"], 180.0
    y = fp["band_y"]
    result = {}
    for column in range(4):
        x = boxes[f"B{column + 4}"][5] if column < 3 else fp["corridor_x"]
        result[column] = [x, y, x + width, y + height]
    return result


def landing_boxes(fp):
    """Box in the bank channel at the foot of each column's way down, between the read strips."""
    transport = transport_boxes(fp)
    reads = read_boxes(fp)
    reach = 30.0
    result = {}
    for column, (x0, _, x1, _) in transport.items():
        result[column] = [x0 - reach, reads[column][3], x1 + reach, reads[column + 4][1]]
    return result


def read_boxes(fp):
    """Strip of a few rows along the pin edge of each bank, inside the channel."""
    boxes = macro_boxes(fp)
    _, y0, _, y1 = fp["channel_box"]
    depth = 3 * fp["site"][1] + 1.0
    result = {}
    for bank in range(8):
        x0, x1 = boxes[f"B{bank}"][3], boxes[f"B{bank}"][5]
        result[bank] = [x0, y0, x1, y0 + depth] if bank < 4 else [x0, y1 - depth, x1, y1]
    return result


def write_pins(fp, path):
    w, iy, ax = fp["die_width"], fp["inner_y"], fp["arm_width"]
    pin_length = 1.0
    pitch = 4.0
    groups = []

    # West edge: clocks, resets, ring and test across the middle band
    west = (["clk_core", "rst_core_n", "clk_ring", "rst_ring_n",
             "ring_data_in", "ring_shift", "ring_update", "ring_capture", "ring_data_out",
             "scan_en", "test_mode"]
            + [f"scan_in[{k}]" for k in range(9)] + [f"scan_out[{k}]" for k in range(9)])
    top = iy - 40.0
    step = min(pitch * 3, (iy - fp["band_y"] - 80.0) / len(west))
    groups.append(("west", "Metal3", [(name, pin_length / 2, top - i * step) for i, name in enumerate(west)]))

    # Notch south edge: trapezoid stream next to the inner corner, then the mesh stream
    streams = (["trap_tvalid", "trap_tready", "trap_tlast"] + [f"trap_tdata[{b}]" for b in range(64)]
               + ["mesh_tvalid", "mesh_tready", "mesh_tlast"] + [f"mesh_tdata[{b}]" for b in range(32)])
    start = ax + 40.0
    groups.append(("notch_south", "Metal2", [(name, start + i * pitch, iy - pin_length / 2)
                              for i, name in enumerate(streams)]))

    # East edge below the notch: pixel stream, centred on the corridor
    pixels = ["pix_tvalid", "pix_tready", "pix_tlast"] + [f"pix_tdata[{b}]" for b in range(32)]
    low = iy / 2 - len(pixels) * pitch / 2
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


def write_plan(fp, path):
    boxes = macro_boxes(fp)
    w, h = fp["die_width"], fp["die_height"]
    with open(path, "w") as out:
        out.write("# Floorplan figures for the checks, generated by flow/floorplan.py\n\n")
        out.write(f"set plan_die {{0 0 {fmt(w)} {fmt(h)}}}\n")
        out.write(f"set plan_notch {{{fmt(fp['arm_width'])} {fmt(fp['inner_y'])} {fmt(w)} {fmt(h)}}}\n")
        out.write("set plan_corridor {" + " ".join(fmt(v) for v in
                  [fp["corridor_x"], 0, w, fp["inner_y"]]) + "}\n")
        out.write("set plan_channel {" + " ".join(fmt(v) for v in fp["channel_box"]) + "}\n")
        out.write("set plan_transport {\n")
        for column, box in transport_boxes(fp).items():
            out.write(f"  {column} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("}\n")
        out.write("set plan_landing {\n")
        for column, box in landing_boxes(fp).items():
            out.write(f"  {column} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("}\n")
        out.write("set plan_read {\n")
        for bank, box in read_boxes(fp).items():
            out.write(f"  {bank} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("}\n")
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
    write_plan(fp, os.path.join(args.out, "plan.tcl"))

    # Record the plan for the checks that follow placement
    record = dict(fp)
    record["outline"] = outline(fp) if args.outline == "polygon" else None
    record["outline_mode"] = args.outline
    record["macros"] = {role: {"x": b[0], "y": b[1], "orient": b[2], "box": list(b[3:])}
                        for role, b in macro_boxes(fp).items()}
    record["roles"] = dict(MACRO_ROLES)
    record["corridor_box"] = [fp["corridor_x"], 0.0, fp["die_width"], fp["inner_y"]]
    record["transport_boxes"] = transport_boxes(fp)
    record["read_boxes"] = read_boxes(fp)
    record["landing_boxes"] = landing_boxes(fp)
    record["pins"] = {edge: [pin[0] for pin in group] for edge, _, group in pins}
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(record, out, indent=1)

    print(f"floorplan: die {fmt(fp['die_width'])} x {fmt(fp['die_height'])} um, "
          f"notch from ({fmt(fp['arm_width'])}, {fmt(fp['inner_y'])}), "
          f"middle band {fmt(fp['band_y'])} to {fmt(fp['inner_y'])} um")
    print(f"floorplan: free area {fp['free_area'] / 1e6:.3f} mm2 for {fp['needed_area'] / 1e6:.3f} mm2 "
          f"at {args.utilization:.0%}")


if __name__ == "__main__":
    main()
