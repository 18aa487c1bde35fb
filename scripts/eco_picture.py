#!/usr/bin/env python3
# Picture of an ECO's cells and wires

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path, names, nets=None):
    """Die, macros, the named components and the routed segments of every net on them, or of the nets given."""
    units = 1000
    die = None
    macros = []
    cells = {}
    segments = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA (.*);", line)
            if match:
                points = [tuple(map(int, pair.split())) for pair in re.findall(r"\(\s*(-?\d+ -?\d+)\s*\)", match.group(1))]
                die = points
            if re.match(r"^(COMPONENTS|NETS) ", line):
                section = line.split()[0]
                continue
            if re.match(r"^END (COMPONENTS|NETS)", line):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            fields = text.split()
            if section == "COMPONENTS" and len(fields) > 2:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if place is None:
                    continue
                if fields[2].startswith("RM_"):
                    macros.append((int(place.group(1)), int(place.group(2))))
                if fields[1] in names:
                    cells[fields[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS" and len(fields) > 2:
                members = set(re.findall(r"\( (\S+) \S+ \)", text.split("+ ROUTED")[0]))
                if nets is not None:
                    if fields[1] not in nets:
                        continue
                elif not members & names or "+ USE CLOCK" in text:
                    continue
                for route in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route)
                    last = None
                    for x, y in points:
                        if last is None:
                            current = (int(x), int(y))
                        else:
                            current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            segments.append((last, current))
                        last = current
    return units, die, macros, cells, segments


def main():
    parser = argparse.ArgumentParser(description="Draw the outline, the macros, an ECO's cells and their signal wires")
    parser.add_argument("def_file", help="routed DEF of the ECO'd layout")
    parser.add_argument("cells", help="the ECO's list of cells (change, kind, name, master on each line)")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM macro, for its size")
    parser.add_argument("--nets", help="draw only the wires of the nets in this file, a name on each line")
    parser.add_argument("--no-wires", action="store_true", help="draw the cells alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.cells):
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("added", "resized", "spare"):
            kinds[fields[2]] = fields[1]
    if not kinds:
        sys.exit(f"eco_picture: {args.cells} lists no added cell")
    nets = None
    if args.nets:
        nets = {line.split()[0] for line in open(args.nets) if line.strip()}
        if not nets:
            sys.exit(f"eco_picture: {args.nets} names no net")
    units, die, macros, cells, segments = read_def(args.def_file, set(kinds), nets)
    if args.no_wires:
        segments = []
    missing = set(kinds) - set(cells)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} listed cells are not in {args.def_file}, such as {sorted(missing)[0]}")
    print(f"eco_picture: {len(cells)} ECO cells, {len(segments)} wire segments on their signal nets")

    # Build a layout of boxes and paths in microns
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "wire", "flops", "logic", "buffers"], 1)}
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    outline = [db.Point(x, y) for x, y in die + die[:1]]
    top.shapes(layers["die"]).insert(db.Path(outline, 4 * units))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.macro_lef).read())
    width, height = (round(float(value) * units) for value in size.groups())
    for x, y in macros:
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + width, y + height))
    for start, end in segments:
        top.shapes(layers["wire"]).insert(db.Path([db.Point(*start), db.Point(*end)], 3 * units))
    mark = 12 * units
    for name, (x, y) in cells.items():
        kind = kinds[name]
        layer = layers["flops"] if kind == "flops" else layers["logic"] if kind == "logic" else layers["buffers"]
        top.shapes(layer).insert(db.Box(x - mark // 2, y - mark // 2, x + mark // 2, y + mark // 2))

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    colours = {"die": 0x000000, "macro": 0xcfe2f3, "wire": 0xe69138, "flops": 0xcc0000, "logic": 0x38761d,
               "buffers": 0x674ea7}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer + 1}/0@{index + 1}"
        properties.source_layer_index = layer
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1600, 760)
    print(f"eco_picture: wrote {args.out}: flops red, logic green, buffers purple, their signal wires orange")


if __name__ == "__main__":
    main()
