#!/usr/bin/env python3
"""Floorplan generator of the single-port derivative of Bancroft-RAS.

The derivative has the northwest derivative's slot and notch, with its two mesh buffers on single-port
macros. Each macro is sized from its own master's LEF, the notch is fixed at the size of the top's DDR and
fetch block, and the core band's height comes from the free area. The plan is the document The
single-port derivative; the file names and the plan's Tcl variables are the released floorplan's, so that
the flow's hooks read either.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import MACRO_ROLES, TRACK_PITCH, ceil_to, fmt, site_size, snap, union_area  # noqa: E402

TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINGLE_PORT = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MASTERS = {role: SINGLE_PORT if role in ("M0", "M1") else TWO_PORT for role, _ in MACRO_ROLES}


def parse_args():
    parser = argparse.ArgumentParser(description="Generate the single-port derivative's floorplan scripts.")
    parser.add_argument("--macro-lef", required=True, nargs="+", help="LEFs of the SRAM macros")
    parser.add_argument("--cell-lef", required=True, help="LEF of the standard cells, for the site")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="expected placed standard-cell area in um2")
    parser.add_argument("--utilization", type=float, default=0.50,
                        help="share of the free area that cells fill")
    parser.add_argument("--die-width", type=float, default=3000.0, help="width of the slot in um")
    parser.add_argument("--notch-width", type=float, default=1200.0, help="width of the notch in um")
    parser.add_argument("--notch-height", type=float, default=646.38, help="height of the notch in um")
    parser.add_argument("--area-scale", type=float, default=1.0,
                        help="scale of the lower part's height after derivation, for the floorplan check's self-test")
    return parser.parse_args()


# Margins in um
HALO = 10.0
BANK_GAP = 2 * HALO
ARM_GAP = 2 * HALO
# Gap between the queue's column and the mesh buffers' column, where the records come down to the record gap
ARM_COLUMN_GAP = 60.0
# Height of the ingress pocket at the inner corner, below the ring's fence in the ingress strip
POCKET_HEIGHT = 180.0


def macro_sizes(lef_paths):
    """Width and height of every macro in the LEFs, by master."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = sorted(set(MASTERS.values()) - set(sizes))
    if missing:
        raise SystemExit(f"floorplan: no LEF gives the size of {', '.join(missing)}")
    return sizes


def derive(args):
    sizes = macro_sizes(args.macro_lef)
    bank_width, bank_height = sizes[TWO_PORT]
    mesh_width, mesh_height = sizes[SINGLE_PORT]
    site_x, site_y = site_size(args.cell_lef)
    die_width = ceil_to(args.die_width, site_x)
    if die_width > args.die_width + 1e-6:
        die_width -= site_x
    notch_width = snap(args.notch_width, site_x)
    notch_height = snap(args.notch_height, site_y)
    fp = {"sizes": {role: list(sizes[master]) for role, master in MASTERS.items()}, "masters": dict(MASTERS),
          "site": [site_x, site_y], "halo": HALO, "bank_gap": BANK_GAP, "die_width": die_width,
          "notch_width": notch_width, "notch_height": notch_height,
          "macro_width": bank_width, "macro_height": bank_height}

    # Bank columns: two from the west edge, one flush with the east edge, and the two crossing gaps shared
    # equally between them
    crossing = (die_width - 4 * bank_width - BANK_GAP) / 2
    if crossing < 2 * HALO + 80.0:
        raise SystemExit(f"floorplan: the crossing gaps are {crossing:.1f} um, too narrow")
    columns = [0.0, bank_width + BANK_GAP, 2 * bank_width + BANK_GAP + crossing, die_width - bank_width]
    mesh_gap = [columns[1] + bank_width, columns[2]]
    record_gap = [columns[2] + bank_width, columns[3]]

    # Arm: the queue flush east, the mesh buffers at the ingress strip's east side as in the northwest
    # derivative, and the room that the narrower buffers give back between the two columns
    queue_x = die_width - bank_width
    mesh_x = die_width - 2 * bank_width - ARM_COLUMN_GAP
    if mesh_x - HALO - notch_width < 300.0:
        raise SystemExit("floorplan: the ingress strip beside the notch is under 300 um wide")
    if not (mesh_x + mesh_width < record_gap[1] and record_gap[0] < queue_x):
        raise SystemExit("floorplan: the record gap is not below the gap between the arm's columns")
    fp.update(columns=columns, mesh_gap=mesh_gap, record_gap=record_gap, arm_columns=[mesh_x, queue_x],
              arm_gap=[mesh_x + mesh_width, queue_x], strip=[notch_width, mesh_x - HALO])

    band_y = bank_height + HALO

    def fp_with(band):
        trial = dict(fp)
        upper_y = ceil_to(band_y + band + HALO, site_y)
        inner_y = ceil_to(upper_y + bank_height + HALO, site_y)
        arm_low_y = ceil_to(upper_y + bank_height + ARM_GAP, site_y)
        die_height = inner_y + notch_height
        trial.update(band_y=band_y, band_top=upper_y - HALO, upper_y=upper_y, inner_y=inner_y,
                     arm_low_y=arm_low_y, die_height=die_height)
        return trial

    needed = args.cell_area / args.utilization
    band = 0.0
    while free_area(fp_with(band + site_y)) <= needed:
        band += site_y
    fp = fp_with(band)
    if args.area_scale != 1.0:
        # Scale the lower part alone, so that the notch keeps its size
        lower = ceil_to(fp["inner_y"] * args.area_scale, site_y)
        shift = lower - fp["inner_y"]
        for key in ("upper_y", "inner_y", "arm_low_y", "die_height", "band_top"):
            fp[key] += shift
    fp.update(band_height=fp["band_top"] - band_y, free_area=free_area(fp), needed_area=needed,
              channel_box=[0.0, band_y, die_width, fp["band_top"]], die_area=die_width * fp["die_height"],
              outline_area=die_area_of(fp))
    boxes = macro_boxes(fp)
    fp["arm_channel"] = [max(boxes["M1"][6], boxes["T1"][6]), min(boxes["M0"][4], boxes["T0"][4])]
    channel = fp["arm_channel"]
    if channel[1] - channel[0] < 2 * HALO + 60.0:
        raise SystemExit(f"floorplan: the arm's channel is {channel[1] - channel[0]:.1f} um, too low")
    return fp


def die_area_of(fp):
    w, h = fp["die_width"], fp["die_height"]
    return w * h - fp["notch_width"] * (h - fp["inner_y"])


def free_area(fp):
    """Die area less the macros and halos, each halo clipped to the L."""
    w, h, iy = fp["die_width"], fp["die_height"], fp["inner_y"]
    parts = [(0.0, 0.0, w, iy), (fp["notch_width"], iy, w, h)]
    clipped = []
    for box in macro_boxes(fp).values():
        x0, y0, x1, y1 = halo_box(box, fp)
        for px0, py0, px1, py1 in parts:
            cut = (max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1))
            if cut[0] < cut[2] and cut[1] < cut[3]:
                clipped.append(cut)
    return die_area_of(fp) - union_area(clipped)


def check_halos(fp):
    """Stop where a macro or its halo leaves the L, or two halos overlap a macro."""
    iy, nx = fp["inner_y"], fp["notch_width"]
    boxes = macro_boxes(fp)
    for role, box in boxes.items():
        _, _, _, x0, y0, x1, y1 = box
        if x0 - HALO < nx and y1 + HALO > iy and y1 <= iy + 1e-6:
            raise SystemExit(f"floorplan: the halo of {role} crosses the notch's edge")
        if y0 >= iy - 1e-6 and x0 - HALO < nx - 1e-6:
            raise SystemExit(f"floorplan: the halo of {role} enters the notch")
        if x1 > fp["die_width"] + 1e-6 or y1 > fp["die_height"] + 1e-6:
            raise SystemExit(f"floorplan: {role} leaves the die")
        for other, second in boxes.items():
            if other != role and x0 < second[5] + HALO and second[3] - HALO < x1 \
                    and y0 < second[6] + HALO and second[4] - HALO < y1:
                raise SystemExit(f"floorplan: {role} enters the halo of {other}")


def macro_boxes(fp):
    """Lower-left, orientation and outline of each macro, by role.

    The lower bank row is flipped (MX) so that its pins face north into the core band, the upper row
    unflipped (R0) with its pins facing south. In the arm, the lower row is flipped and the upper
    unflipped, so that both face the arm's channel."""
    boxes = {}
    for k, x in enumerate(fp["columns"]):
        width, height = fp["sizes"][f"B{k}"]
        boxes[f"B{k}"] = (x, 0.0, "MX", x, 0.0, x + width, height)
        y = fp["upper_y"]
        boxes[f"B{k + 4}"] = (x, y, "R0", x, y, x + width, y + height)
    low, top = fp["arm_low_y"], fp["die_height"]
    for x, (upper, lower) in zip(fp["arm_columns"], [("M0", "M1"), ("T0", "T1")]):
        width, height = fp["sizes"][upper]
        boxes[upper] = (x, top - height, "R0", x, top - height, x + width, top)
        boxes[lower] = (x, low, "MX", x, low, x + width, low + height)
    return boxes


def halo_box(box, fp):
    _, _, _, lx, ly, ux, uy = box
    return (max(lx - HALO, 0), max(ly - HALO, 0), min(ux + HALO, fp["die_width"]), min(uy + HALO, fp["die_height"]))


def outline(fp):
    w, h = fp["die_width"], fp["die_height"]
    nx, iy = fp["notch_width"], fp["inner_y"]
    return [(0, 0), (w, 0), (w, h), (nx, h), (nx, iy), (0, iy)]


def notch_box(fp):
    return [0.0, fp["inner_y"], fp["notch_width"], fp["die_height"]]


def ring_fence(fp):
    """The ingress strip above the pocket at the inner corner, which holds the configuration ring."""
    row = fp["site"][1]
    strip = fp["strip"]
    return [strip[0], ceil_to(fp["inner_y"] + POCKET_HEIGHT, row), strip[1], fp["die_height"]]


def read_boxes(fp):
    """Strip of three rows along the pin edge of each macro, outside its halo."""
    row = fp["site"][1]
    depth = 3 * row
    result = {}
    for role, (_, _, orient, x0, y0, x1, y1) in macro_boxes(fp).items():
        if orient == "MX":
            low = ceil_to(y1 + HALO, row)
            result[role] = [x0, low, x1, low + depth]
        else:
            high = math.floor(round((y0 - HALO) / row, 6)) * row
            result[role] = [x0, high - depth, x1, high]
    return result


def mesh_entry_box(fp):
    """East part of the ingress pocket, above the mesh gap: the mesh rows' entry stage."""
    row = fp["site"][1]
    x1 = fp["strip"][1]
    y0 = ceil_to(fp["inner_y"], row)
    return [x1 - 190.0, y0, x1, ring_fence(fp)[1]]


def channel_keep_out(fp):
    """The middle of the arm's channel, between the rows that the ingress keeps beside each read-register strip.

    Each column's box starts from its own macros' read strips, because the mesh buffers are lower than the
    queue macros."""
    row = fp["site"][1]
    reads = read_boxes(fp)
    result = []
    gap = fp["arm_gap"]
    spans = [("M1", "M0", fp["arm_columns"][0] - HALO, gap[0] + HALO),
             (None, None, gap[0] + HALO, gap[1] - HALO),
             ("T1", "T0", gap[1] - HALO, fp["die_width"])]
    for lower, upper, x0, x1 in spans:
        if lower is None:
            low = max(reads["M1"][3], reads["T1"][3]) + 6 * row
            high = min(reads["M0"][1], reads["T0"][1]) - 6 * row
        else:
            low = reads[lower][3] + 6 * row
            high = reads[upper][1] - 6 * row
        if high > low:
            result.append([x0, low, x1, high])
    return result


def landing_box(fp):
    """Box in the middle of the core band below the record gap, where the queue's records come down."""
    centre = sum(fp["record_gap"]) / 2
    middle = (fp["band_y"] + fp["band_top"]) / 2
    return [centre - 200.0, middle - 100.0, centre + 200.0, middle + 100.0]


def drain_output_box(fp):
    """The drain's output stage at the core band's east end, beside the pixel pins."""
    middle = (fp["band_y"] + fp["band_top"]) / 2
    return [fp["die_width"] - 180.0, middle - 140.0, fp["die_width"], middle + 140.0]


def dbu_box(box):
    return " ".join(f"[to_dbu {fmt(v)}]" for v in box)


def write_outline(fp, path):
    points = " ".join(f"{fmt(x)} {fmt(y)}" for x, y in outline(fp))
    with open(path, "w") as out:
        out.write("# Generated by flow/single_port_floorplan.py\n")
        out.write(f"export DIE_AREA = {points}\n")
        out.write(f"export CORE_AREA = {points}\n")
        out.write(f"NORTHWEST_DRAIN_OUTPUT_REGION = {' '.join(fmt(v) for v in drain_output_box(fp))}\n")


def write_blockages(fp, path):
    boxes = macro_boxes(fp)
    w = fp["die_width"]
    with open(path, "w") as out:
        out.write("# Halos and keep-outs, generated by flow/single_port_floorplan.py\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("proc to_dbu {value} {\n"
                  "  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]\n}\n\n")
        out.write("# Block placement in the halo around each macro\n")
        for role, box in sorted(boxes.items()):
            out.write(f"odb::dbBlockage_create $block {dbu_box(halo_box(box, fp))}\n")

        out.write("\n# Keep logic out of the gaps of the upper bank row and between the arm's macro columns\n")
        out.write("# The mesh and record flows cross the upper bank row in its two crossing gaps, and the records\n"
                  "# come down between the arm's columns. The blockages are soft, so repair buffers may still go in.\n")
        for left, right in [("B4", "B5"), ("B5", "B6"), ("B6", "B7")]:
            gap = [boxes[left][5] + HALO, boxes[left][4], boxes[right][3] - HALO, boxes[left][6]]
            if gap[2] > gap[0]:
                out.write(f"[odb::dbBlockage_create $block {dbu_box(gap)}] setSoft\n")
        for left, right in [("M1", "T1"), ("M0", "T0")]:
            low = min(boxes[left][4], boxes[right][4])
            high = max(boxes[left][6], boxes[right][6])
            gap = [boxes[left][5] + HALO, low, boxes[right][3] - HALO, high]
            out.write(f"[odb::dbBlockage_create $block {dbu_box(gap)}] setSoft\n")

        out.write("\n# Keep cells out of the sliver between the upper bank row and the arm's lower row\n")
        out.write("# Its rows are too short for tap cells.\n")
        sliver = [boxes["M1"][3] - HALO, boxes["B6"][6], w, boxes["M1"][4]]
        out.write(f"odb::dbBlockage_create $block {dbu_box(sliver)}\n")

        out.write("\n# Keep cells out of the middle of the arm's channel\n")
        out.write("# The notch, not the ingress, sizes the arm, and core logic placed in the channel's spare room\n"
                  "# would cross the arm's lower row. The ingress keeps the pocket and six rows beside each\n"
                  "# read-register strip.\n")
        for box in channel_keep_out(fp):
            out.write(f"odb::dbBlockage_create $block {dbu_box(box)}\n")

        notch = notch_box(fp)
        out.write("\n# Replace the floorplan's notch obstructions on the routing layers by ones 0.3 um off its edges\n")
        out.write("# The floorplan blocks the notch on every layer up to its edge, which the stream pins touch, and the\n"
                  "# router counts each touch as a short. At 0.3 um the gap meets Metal2 spacing but holds no wire.\n")
        out.write("set tech [ord::get_db_tech]\n")
        out.write(f"set notch [list {dbu_box(notch)}]\n")
        out.write("set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}\n")
        out.write("foreach obstruction [$block getObstructions] {\n"
                  "  set box [$obstruction getBBox]\n"
                  "  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]\n"
                  "  if {$edges eq $notch && [[$box getTechLayer] getName] in $routing_layers} {\n"
                  "    odb::dbObstruction_destroy $obstruction\n"
                  "  }\n"
                  "}\n")
        clear = 0.3
        keep_out = [notch[0], notch[1] + clear, notch[2] - clear, notch[3]]
        out.write("foreach layer $routing_layers {\n")
        out.write(f"  odb::dbObstruction_create $block [$tech findLayer $layer] {dbu_box(keep_out)}\n}}\n")


def write_macros(path):
    """Macro placement by query: each macro is found by its master and named by the role its path gives."""
    with open(path, "w") as out:
        out.write("""# Macro placement, generated by flow/single_port_floorplan.py

source [file join [file dirname [info script]] plan.tcl]

# Find the macros by master and name each by its role
set macro_roles [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [dict values $plan_masters]} {
    continue
  }
  set name [$inst getName]
  set roles [dict keys [dict filter $plan_macros script {role spot} {regexp [lindex $spot 0] $name}]]
  if {[llength $roles] != 1 || [dict exists $macro_roles $roles]} {
    utl::error FLW 1 "macro $name matches roles {$roles}"
  }
  if {[dict get $plan_masters $roles] ne $master} {
    utl::error FLW 3 "macro $name of role $roles is a $master, the plan has [dict get $plan_masters $roles]"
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


def write_pins(fp, path):
    """Pins by side in the northwest derivative's order, each group centred on the logic that it serves."""
    w, iy, nx = fp["die_width"], fp["inner_y"], fp["notch_width"]
    pin_length = 1.0
    _, track_y = TRACK_PITCH
    middle = (fp["band_y"] + fp["band_top"]) / 2
    groups = []

    # West edge below the notch: clocks, resets, ring and test across the core band
    west = (["clk_core", "rst_core_n", "clk_ring", "rst_ring_n",
             "ring_data_in", "ring_shift", "ring_update", "ring_capture", "ring_data_out",
             "scan_en", "test_mode"]
            + [f"scan_in[{k}]" for k in range(9)] + [f"scan_out[{k}]" for k in range(9)])
    step = track_y * min(29, math.floor((fp["band_top"] - fp["band_y"] - 80.0) / len(west) / track_y))
    top = snap(middle + step * (len(west) - 1) / 2, track_y)
    groups.append(("west", "Metal3", [(name, pin_length / 2, top - i * step) for i, name in enumerate(west)]))

    # Notch east edge: trapezoid stream next to the inner corner, then the mesh stream, upwards
    streams = (["trap_tvalid", "trap_tready", "trap_tlast"] + [f"trap_tdata[{b}]" for b in range(64)]
               + ["mesh_tvalid", "mesh_tready", "mesh_tlast"] + [f"mesh_tdata[{b}]" for b in range(32)])
    pitch = 4 * track_y
    start = ceil_to(iy + 15.0, track_y)
    groups.append(("notch_east", "Metal3", [(name, nx + pin_length / 2, start + i * pitch)
                                            for i, name in enumerate(streams)]))

    # East edge below the arm: pixel stream, centred on the core band
    pixels = ["pix_tvalid", "pix_tready", "pix_tlast"] + [f"pix_tdata[{b}]" for b in range(32)]
    pitch = 10 * track_y
    low = snap(middle - len(pixels) * pitch / 2, track_y)
    groups.append(("east", "Metal3", [(name, w - pin_length / 2, low + i * pitch) for i, name in enumerate(pixels)]))

    with open(path, "w") as out:
        out.write("# Pin placement, generated by flow/single_port_floorplan.py\n\n")
        for _, layer, pins in groups:
            for name, x, y in pins:
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                          f"-location {{{fmt(x)} {fmt(y)}}} -pin_size {{{fmt(pin_length)} 0.2}}\n")
    return groups


def write_plan(fp, path):
    boxes = macro_boxes(fp)
    w, h = fp["die_width"], fp["die_height"]
    strip = fp["strip"]
    with open(path, "w") as out:
        out.write("# Floorplan figures for the checks, generated by flow/single_port_floorplan.py\n\n")
        out.write(f"set plan_die {{0 0 {fmt(w)} {fmt(h)}}}\n")
        out.write("set plan_notch {" + " ".join(fmt(v) for v in notch_box(fp)) + "}\n")
        out.write("# The ingress strip beside the notch, which no macro or halo may enter\n")
        out.write("set plan_corridor {" + " ".join(fmt(v) for v in [strip[0], fp["inner_y"], strip[1], h]) + "}\n")
        out.write("set plan_channel {" + " ".join(fmt(v) for v in fp["channel_box"]) + "}\n")
        out.write("set plan_read {\n")
        for role, box in read_boxes(fp).items():
            out.write(f"  {role} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("}\n")
        out.write("set plan_landing {" + " ".join(fmt(v) for v in landing_box(fp)) + "}\n")
        band = fp["channel_box"]
        spread = [band[0] + 50.0, band[1] + 50.0, band[2] - 50.0, band[3] - 50.0]
        out.write("set plan_band_spread {" + " ".join(fmt(v) for v in spread) + "}\n")
        out.write(f"set plan_upper_row {fmt(fp['upper_y'])}\n")
        out.write("set plan_ring_fence {" + " ".join(fmt(v) for v in ring_fence(fp)) + "}\n")
        out.write("set plan_mesh_entry {" + " ".join(fmt(v) for v in mesh_entry_box(fp)) + "}\n")
        out.write(f"set plan_halo {fmt(HALO)}\n")
        out.write("set plan_masters {\n")
        for role, _ in MACRO_ROLES:
            out.write(f"  {role} {MASTERS[role]}\n")
        out.write("}\n")
        out.write("set plan_macros {\n")
        for role, pattern in MACRO_ROLES:
            x, y, orient = boxes[role][:3]
            out.write(f"  {role} {{{{{pattern}}} {fmt(x)} {fmt(y)} {orient}}}\n")
        out.write("}\n")


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    fp = derive(args)
    check_halos(fp)
    write_outline(fp, os.path.join(args.out, "outline.mk"))
    write_macros(os.path.join(args.out, "macros.tcl"))
    write_blockages(fp, os.path.join(args.out, "blockages.tcl"))
    pins = write_pins(fp, os.path.join(args.out, "pins.tcl"))
    write_plan(fp, os.path.join(args.out, "plan.tcl"))

    record = dict(fp)
    record["variant"] = "single_port"
    record["outline"] = outline(fp)
    record["outline_mode"] = "polygon"
    record["notch_box"] = notch_box(fp)
    record["macros"] = {role: {"x": b[0], "y": b[1], "orient": b[2], "box": list(b[3:]), "master": MASTERS[role]}
                        for role, b in macro_boxes(fp).items()}
    record["roles"] = dict(MACRO_ROLES)
    record["strip_box"] = [fp["strip"][0], fp["inner_y"], fp["strip"][1], fp["die_height"]]
    record["read_boxes"] = read_boxes(fp)
    record["landing_box"] = landing_box(fp)
    record["ring_fence"] = ring_fence(fp)
    record["mesh_entry_box"] = mesh_entry_box(fp)
    record["drain_output_box"] = drain_output_box(fp)
    record["channel_keep_out"] = channel_keep_out(fp)
    record["pins"] = {edge: [pin[0] for pin in group] for edge, _, group in pins}
    record["pin_spans"] = {edge: [min(p[2] for p in group), max(p[2] for p in group)] for edge, _, group in pins}
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(record, out, indent=1)

    h = fp["die_height"]
    print(f"floorplan: single-port derivative, die {fmt(fp['die_width'])} x {fmt(h)} um "
          f"(bounding box {fp['die_area'] / 1e6:.4f} mm2, outline {fp['outline_area'] / 1e6:.4f} mm2), notch "
          f"{fmt(fp['notch_width'])} x {fmt(h - fp['inner_y'])} um from (0, {fmt(fp['inner_y'])})")
    print(f"floorplan: core band {fmt(fp['band_y'])} to {fmt(fp['band_top'])} um ({fmt(fp['band_height'])} um), "
          f"arm channel {fmt(fp['arm_channel'][0])} to {fmt(fp['arm_channel'][1])} um, mesh gap "
          f"{fmt(fp['mesh_gap'][0])} to {fmt(fp['mesh_gap'][1])} um, record gap "
          f"{fmt(fp['record_gap'][0])} to {fmt(fp['record_gap'][1])} um, arm gap "
          f"{fmt(fp['arm_gap'][0])} to {fmt(fp['arm_gap'][1])} um")
    print(f"floorplan: free area {fp['free_area'] / 1e6:.4f} mm2 for {fp['needed_area'] / 1e6:.4f} mm2 "
          f"at {args.utilization:.0%}")


if __name__ == "__main__":
    main()
