#!/usr/bin/env python3
# ECO 2 wiring splice

import argparse
import sys


def net_entries(lines, section):
    """Return {net name: (first line, last line)} of the entries of a DEF section."""
    start = next(index for index, line in enumerate(lines) if line.startswith(section + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + section))
    entries = {}
    index = start + 1
    while index < end:
        if lines[index].startswith("    - "):
            name = lines[index].split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries[name] = (first, index)
        index += 1
    return entries


def connections(lines):
    """The connection tokens of a net entry, without its wiring."""
    return sorted(token for token in " ".join(lines).split("+ ROUTED")[0].split() if token != ";")


def points(text):
    """The points of a routing statement, with every * resolved."""
    result = []
    for group in text.split("(")[1:]:
        values = group.split(")")[0].split()
        x = int(values[0]) if values[0] != "*" else result[-1][0]
        y = int(values[1]) if values[1] != "*" else result[-1][1]
        result.append((x, y))
    return result


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trimmed_entry(lines, vias, wires, patches=()):
    """A net entry without the vias and wires that the routing session took off its path to lost pins."""
    head = []
    kept = []
    for line in lines:
        text = line.strip().rstrip(";").strip()
        if not (text.startswith("+ ROUTED ") or text.startswith("NEW ")):
            head.append(line.rstrip().rstrip(";").rstrip())
            continue
        text = text.split(" ", 2)[2] if text.startswith("+ ROUTED ") else text.split(" ", 1)[1]
        layer = text.split()[0]
        boxes = wires.get(layer, [])
        if " RECT " in text:
            x, y = points(text.split(" RECT ")[0])[0]
            offsets = [int(value) for value in text.split(" RECT ")[1].strip("() ").split()]
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            if not any(inside(rect[:2], box) and inside(rect[2:], box) for box in boxes):
                kept.append(text)
            continue
        path = points(text)
        via = text.split()[-1] if not text.endswith(")") else None
        wire_gone = len(path) < 2 or all(any(inside(point, box) for box in boxes) for point in path)
        via_gone = via is None or (via, path[-1]) in vias
        if wire_gone and via_gone:
            continue
        if wire_gone:
            kept.append(f"{layer} ( {path[-1][0]} {path[-1][1]} ) {via}")
        elif via_gone:
            kept.append(text[:text.rindex(")") + 1])
        else:
            kept.append(text)
    for layer, (x0, y0, x1, y1) in patches:
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        kept.append(f"{layer} ( {cx} {cy} ) RECT ( {x0 - cx} {y0 - cy} {x1 - cx} {y1 - cy} )")
    return with_statements([line for line in head if line], kept)


def with_statements(lines, extra):
    """A net entry with more routing statements at its end."""
    lines = list(lines)
    lines[-1] = lines[-1].rstrip().rstrip(";").rstrip()
    routed = any(line.strip().startswith(("+ ROUTED", "NEW ")) for line in lines)
    for text in extra:
        lines.append(f"      {'NEW' if routed else '+ ROUTED'} {text}")
        routed = True
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy the wiring of every net that the routing session routed or "
                                     "moved into the rewired DEF")
    parser.add_argument("--patched", required=True, help="DEF of the rewired layout")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, the held nets as special nets")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trim", help="file of the vias and wires that the routing session took off nets, "
                        "which keep the rest of their wiring")
    parser.add_argument("--changed", help="file for the names of the nets whose wiring changed")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    patched_entries = net_entries(patched, "NETS")
    held = set(net_entries(routed, "SPECIALNETS"))
    routed_entries = {name: bounds for name, bounds in net_entries(routed, "NETS").items() if name not in held}
    print(f"eco2_splice: {len(patched_entries)} nets in {args.patched}, {len(routed_entries)} left regular and "
          f"{len(held)} special in {args.routed}")

    # Take every regular net of the routing session whose wiring differs
    missing = sorted(name for name in names if name not in routed_entries)
    if missing:
        sys.exit(f"eco2_splice: {len(missing)} nets to route are not regular in {args.routed}, such as {missing[:4]}")
    replacements = {}
    for name, (first, last) in routed_entries.items():
        if name not in patched_entries:
            sys.exit(f"eco2_splice: net {name} is missing from {args.patched}")
        patched_first, patched_last = patched_entries[name]
        old = patched[patched_first:patched_last + 1]
        new = routed[first:last + 1]
        if old == new:
            continue
        if connections(old) != connections(new):
            sys.exit(f"eco2_splice: net {name} has other connections in {args.routed}")
        replacements[patched_first] = (patched_last, new, name)
    # Take the trimmed nets' wiring from the rewired DEF, without the shapes on the path to their lost pins
    trims = {}
    for line in open(args.trim) if args.trim else []:
        fields = line.split()
        if not fields:
            continue
        vias, wires, patches = trims.setdefault(fields[0], (set(), {}, []))
        if fields[1] == "via":
            vias.add((fields[2], (int(fields[3]), int(fields[4]))))
        elif fields[1] == "patch":
            patches.append((fields[2], tuple(int(value) for value in fields[3:7])))
        else:
            wires.setdefault(fields[2], []).append(tuple(int(value) for value in fields[3:7]))
    for name, (vias, wires, patches) in sorted(trims.items()):
        first, last = patched_entries[name]
        entry = trimmed_entry(patched[first:last + 1], vias, wires, patches)
        replacements[first] = (last, entry, name)
        print(f"eco2_splice: {name} keeps {len(entry) - 1} of {last - first} routing statements")
    moved = sorted(name for _, _, name in replacements.values() if name not in names and name not in trims)
    print(f"eco2_splice: {len(replacements)} nets with new wiring, {len(moved)} of them moved to make way")

    # Write the rewired DEF with those entries in place
    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry, _ = replacements[index]
            output.extend(entry)
            index = last + 1
            continue
        output.append(patched[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    if args.changed:
        with open(args.changed, "w") as handle:
            handle.write("".join(f"{name}\n" for _, _, name in sorted(replacements.values(), key=lambda item: item[2])))
    print(f"eco2_splice: wrote {args.out}")


if __name__ == "__main__":
    main()
