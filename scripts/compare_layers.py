#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

DEFAULT_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp")


def layer_names(path):
    """Return {(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_layers: {path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"compare_layers: {path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def cell_digest(layout, cell, index):
    """Hash of a cell's own shapes on one layer, independent of their order."""
    items = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                   for shape in cell.shapes(index).each())
    return hashlib.sha256("\n".join(items).encode()).hexdigest(), len(items)


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two GDS files differ")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layers", nargs="+", help="layer names that must be read from both files, such as Metal5.drawing")
    parser.add_argument("--properties", default=DEFAULT_PROPERTIES, help="KLayout layer properties with the layer names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.properties)
    base, base_top = read(args.base)
    changed, changed_top = read(args.changed)
    print(f"compare_layers: {args.base} ({base_top.name}) against {args.changed} ({changed_top.name})")

    def indexes(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    base_layers = indexes(base)
    changed_layers = indexes(changed)
    keys = sorted(set(base_layers) | set(changed_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        sys.exit(f"compare_layers: layers {', '.join(unnamed)} are not in {args.properties}, so they can't be read")
    if args.layers:
        wanted = {name: key for key, name in names.items()}
        for name in args.layers:
            if name not in wanted:
                sys.exit(f"compare_layers: layer {name} is not in {args.properties}")
        keys = [wanted[name] for name in args.layers]

    def label(key):
        return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"

    # Compare the placed cells of the top
    def placements(layout, top):
        return sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
                      for instance in top.each_inst())

    base_places = placements(base, base_top)
    changed_places = placements(changed, changed_top)
    moved = sorted(set(base_places) ^ set(changed_places))
    print(f"compare_layers: {len(base_places)} placed cells, {len(moved)} placements differ")
    differing_cells = {line.split()[0] for line in moved}

    # Compare the cells' own layouts, layer by layer
    changes = {}
    for name in sorted({cell.name for cell in base.each_cell()} | {cell.name for cell in changed.each_cell()}):
        if name == base_top.name:
            continue
        base_cell = base.cell(name)
        changed_cell = changed.cell(name)
        for key in keys:
            base_digest = cell_digest(base, base_cell, base_layers[key]) if base_cell and key in base_layers else ("", 0)
            changed_digest = cell_digest(changed, changed_cell, changed_layers[key]) if changed_cell and key in changed_layers else ("", 0)
            if base_digest[0] != changed_digest[0] or (name in differing_cells and base_digest[1]):
                changes.setdefault(key, []).append(f"cell {name}")

    # Compare the top's own shapes, layer by layer, as merged regions
    for key in keys:
        base_region = kdb.Region(base_top.shapes(base_layers[key])) if key in base_layers else kdb.Region()
        changed_region = kdb.Region(changed_top.shapes(changed_layers[key])) if key in changed_layers else kdb.Region()
        base_region.threads = args.threads
        difference = base_region ^ changed_region
        texts_base = sorted(str(shape.text) for shape in base_top.shapes(base_layers[key]).each(kdb.Shapes.STexts)) \
            if key in base_layers else []
        texts_changed = sorted(str(shape.text) for shape in changed_top.shapes(changed_layers[key]).each(kdb.Shapes.STexts)) \
            if key in changed_layers else []
        if not difference.is_empty():
            area = difference.area() * base.dbu * base.dbu
            changes.setdefault(key, []).append(f"top {difference.count()} polygons differ, {area:.3f} um2")
        if texts_base != texts_changed:
            changes.setdefault(key, []).append("top labels differ")
        if key not in base_layers and key not in changed_layers:
            status = "empty in both"
        else:
            status = "changed: " + "; ".join(changes[key]) if key in changes else "same"
        print(f"compare_layers: {label(key)} {status}")

    changed_names = [label(key) for key in keys if key in changes]
    print(f"compare_layers: {len(changed_names)} of {len(keys)} layers changed"
          + (": " + ", ".join(changed_names) if changed_names else ""))


if __name__ == "__main__":
    main()
