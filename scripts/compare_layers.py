#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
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

    # Compare each layer's mask: every shape of the hierarchy, merged, in both files
    # Deep regions keep the cells' hierarchy, so that a layer that the two files share cell by cell compares in
    # seconds, and a via placed again where one was, on another net, is no change of the mask.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    changes = {}
    for key in keys:
        base_region = kdb.Region(base_top.begin_shapes_rec(base_layers[key]), store) if key in base_layers else kdb.Region()
        changed_region = kdb.Region(changed_top.begin_shapes_rec(changed_layers[key]), store) \
            if key in changed_layers else kdb.Region()
        difference = (base_region ^ changed_region).merged()
        if not difference.is_empty():
            area = difference.area() * base.dbu * base.dbu
            changes[key] = f"{difference.count()} polygons differ, {area:.3f} um2"
        if key not in base_layers and key not in changed_layers:
            status = "empty in both"
        else:
            status = "changed: " + changes[key] if key in changes else "same"
        print(f"compare_layers: {label(key)} {status}", flush=True)

    changed_names = [label(key) for key in keys if key in changes]
    print(f"compare_layers: {len(changed_names)} of {len(keys)} layers changed"
          + (": " + ", ".join(changed_names) if changed_names else ""))


if __name__ == "__main__":
    main()
