#!/usr/bin/env python3
"""Count a DRC run's markers by rule, and say which lie inside the kit's RAM layouts.

The RAMs are found in the top's DEF, and inside each hardened block's DEF at
that block's place. A marker counts as inside a RAM when every point of its
shape lies within a RAM's outline. The script fails when any marker lies
elsewhere, or when a report or layout cannot be read.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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
    return sizes


def components(path):
    units = None
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                found.append((name, master, int(x), int(y), orient))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not found:
        raise ValueError(f"{path}: no units or no placed components")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in found]


def box(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def ram_boxes(top_def, blocks, sizes, ram_pattern):
    boxes = []
    inner = {block: components(path) for block, path in blocks.items()}
    for name, master, x, y, orient in components(top_def):
        if re.match(ram_pattern, master):
            boxes.append((name, box(x, y, sizes[master], orient)))
        elif master in inner:
            if orient != "N":
                raise ValueError(f"{name}: block orientation {orient} is not handled")
            for ram, ram_master, ram_x, ram_y, ram_orient in inner[master]:
                if re.match(ram_pattern, ram_master):
                    boxes.append((f"{name}/{ram}", box(x + ram_x, y + ram_y, sizes[ram_master], ram_orient)))
    return boxes


def markers(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items")
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        points = []
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            points += list(zip(numbers[0::2], numbers[1::2]))
        if not rule or not points:
            raise ValueError(f"{path}: a marker without rule or shape")
        found.append((rule, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="a marker database (lyrdb)")
    parser.add_argument("--def", dest="top_def", required=True, help="the top's DEF")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--lef", action="append", required=True, help="LEF files giving the RAMs' sizes")
    parser.add_argument("--ram", default=r"RM_IHPSG13_", help="pattern of the RAM masters")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        blocks = dict(entry.split("=", 1) for entry in args.block)
        boxes = ram_boxes(args.top_def, blocks, sizes, args.ram)
        found = [marker for path in args.report for marker in markers(path)]
    except (OSError, ValueError, KeyError, ElementTree.ParseError) as error:
        print(f"drc markers: FAIL ({error})")
        return 1
    if not boxes:
        print("drc markers: FAIL (no RAM found in the layout)")
        return 1

    counts = {}
    outside = []
    for rule, points in found:
        inside = any(all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points) for _, (x0, y0, x1, y1) in boxes)
        total, within = counts.get(rule, (0, 0))
        counts[rule] = (total + 1, within + inside)
        if not inside:
            outside.append((rule, points[0]))
    print(f"{len(boxes)} RAMs, {len(found)} markers")
    for rule in sorted(counts):
        total, within = counts[rule]
        print(f"{rule}: {total} markers, {within} inside the RAMs, {total - within} outside")
    for rule, (x, y) in outside[:10]:
        print(f"outside the RAMs: {rule} at ({x:.3f}, {y:.3f})")
    if outside:
        print(f"drc markers: FAIL ({len(outside)} markers outside the RAMs)")
        return 1
    print("drc markers: PASS (every marker lies inside a RAM)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
