#!/usr/bin/env python3
"""Draw a level's placement with the cells that an ECO added and its spare cells marked, or the
spares that a metal-only ECO used and the wires of the nets that it changed."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer, colour and whether the fill is solid
LAYERS = {
    "outline": (1, 0xffffff, True),
    "macros": (2, 0x5a5a78, True),
    "cells": (3, 0x3c3c3c, True),
    "eco": (4, 0xff3030, True),
    "spares": (5, 0x30a0ff, True),
    "wires": (6, 0xffd020, True),
    "used": (7, 0xff30ff, True),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def def_components(path):
    units = 1000
    die = None
    components = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return units, die, components


def def_wires(path, names, units):
    """Segments of the named nets' routing, as pairs of points."""
    segments = []
    inside = False
    current = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                continue
            if current not in names or not re.search(r"(ROUTED|NEW)\s+\S+", stripped):
                continue
            last = None
            for x, y in point.findall(stripped):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    segments.append((last, (x, y)))
                last = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", help="the ECO's list of changes")
    parser.add_argument("--used", help="a metal-only ECO's spare script: the spares that it uses")
    parser.add_argument("--nets", help="the nets that a metal-only ECO changed, one to a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    added = set()
    used = set()
    changed = set()
    if args.changes:
        for line in open(args.changes):
            match = re.match(r"^added (\S+) ", line)
            if match:
                added.add(match.group(1).replace("\\", ""))
        if not added:
            sys.exit(f"{args.changes}: no added cell")
    if args.used:
        for line in open(args.used):
            words = line.split()
            if words[:1] == ["eco_spare"]:
                used.add(words[1])
        if not used:
            sys.exit(f"{args.used}: no spare used")
    if args.nets:
        changed = {line.split()[0].replace("\\", "") for line in open(args.nets) if line.strip()}
        if not changed:
            sys.exit(f"{args.nets}: no changed net")
    if not (added or used):
        sys.exit("nothing to mark: give --changes or --used")

    sizes = lef_sizes(args.lef)
    units, die, components = def_components(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    index = {key: layout.layer(number, 0) for key, (number, _, _) in LAYERS.items()}
    outline = db.Region(db.Box(*die))
    top.shapes(index["outline"]).insert(outline - outline.sized(-round(4 * units)))

    counts = dict.fromkeys(LAYERS, 0)
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in used:
            key = "used"
        elif name.startswith("spare"):
            key = "spares"
        elif name in added:
            key = "eco"
        elif master.startswith("sg13g2_"):
            key = "cells"
        else:
            key = "macros"
        top.shapes(index[key]).insert(db.Box(x, y, x + width, y + height))
        counts[key] += 1
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")

    if changed:
        half = round(1.5 * units)
        for start, end in def_wires(args.def_file, changed, units):
            box = db.Box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                         max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            top.shapes(index["wires"]).insert(box)
            counts["wires"] += 1
        if counts["wires"] == 0:
            sys.exit(f"{args.def_file}: no wire of the changed nets")

    # the marked cells are drawn larger than they are, so that one cell shows
    grow = round(6 * units)
    for key in ("eco", "spares", "used"):
        region = db.Region(top.begin_shapes_rec(index[key])).sized(grow)
        top.shapes(index[key]).clear()
        top.shapes(index[key]).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for key, (number, colour, solid) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {counts['cells']} cells, {counts['eco']} added by the ECO, {counts['used']} spares used, "
          f"{counts['spares']} spares free, {counts['wires']} wire segments of changed nets, {counts['macros']} macros")


if __name__ == "__main__":
    main()
