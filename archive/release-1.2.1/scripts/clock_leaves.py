#!/usr/bin/env python3
"""Clock leaf nets of the top that grew between two routed layouts.

A leaf is a top-level net that drives register or memory clock pins. For each
leaf whose routed length grew, the report gives its length, the worst slew at
its sinks and the latest and earliest late arrival of the rising edge at its
sinks, before and after, from the sink tables that scripts/clock_leaves.tcl
writes, and the distance from each sink that the change added to the nearest
sink or driver that the leaf had before. A report, not a check.
"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_neighbours import read_def as read_wires  # noqa: E402
from placed_cells import Failure, read_lef  # noqa: E402

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"clock_leaves: FAIL {message}")
    sys.exit(1)


def read_layout(path, masters):
    """Instance centres in um and the pins of every net."""
    centres = {}
    pins = collections.defaultdict(list)
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            record = " ".join(entry)
            entry = []
            if section == "components":
                match = COMPONENT.match(record)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    continue
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name.replace("\\", "")] = (int(x) / 1000 + width / 2, int(y) / 1000 + height / 2)
            else:
                name = record.split()[1].replace("\\", "")
                head = re.split(r"\s\+\s", record, maxsplit=1)[0]
                pins[name] = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
    if not centres or not pins:
        fail(f"{path}: no placed components or no nets")
    return centres, pins


def read_sinks(path):
    sinks = collections.defaultdict(list)
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows or set(rows[0]) != {"corner", "clock", "net", "pin", "late_ns", "early_ns", "slew_ns"}:
        fail(f"{path}: not a sink table")
    for row in rows:
        try:
            sinks[row["net"].replace("\\", "")].append(
                (row["clock"], row["pin"].replace("\\", ""), float(row["late_ns"]), float(row["slew_ns"])))
        except ValueError:
            fail(f"{path}: unparsed row {row}")
    return sinks, rows[0]["corner"]


def length(wires, net):
    return sum((x2 - x1) + (y2 - y1) for _, x1, y1, x2, y2 in wires.get(net, []))


class Leaf:
    def __init__(self, net, sinks, pins, centres, wires, units, masters, components):
        self.net = net
        self.clocks = sorted({clock for clock, _, _, _ in sinks})
        self.sinks = {pin.rsplit("/", 1)[0] for _, pin, _, _ in sinks}
        self.latest = max(late for _, _, late, _ in sinks)
        self.earliest = min(late for _, _, late, _ in sinks)
        self.slew = max(slew for _, _, _, slew in sinks)
        self.length = length(wires, net) / units
        self.drivers = set()
        for instance, pin in pins.get(net, []):
            master = components.get(instance)
            if master in masters and masters[master]["pins"].get(pin) == "OUTPUT":
                self.drivers.add(instance)
        self.centres = centres


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def masters_of(path):
    components = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    return components


def layout(def_path, sinks_path, masters):
    sinks, corner = read_sinks(sinks_path)
    wires, _, units = read_wires(def_path)
    centres, pins = read_layout(def_path, masters)
    components = masters_of(def_path)
    leaves = {net: Leaf(net, rows, pins, centres, wires, units, masters, components) for net, rows in sinks.items()}
    return leaves, corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--before-sinks", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--after-sinks", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
    except (OSError, Failure) as error:
        fail(str(error))
    before, corner_before = layout(args.before_def, args.before_sinks, masters)
    after, corner_after = layout(args.after_def, args.after_sinks, masters)
    if corner_before != corner_after:
        fail(f"sink tables of two corners, {corner_before} and {corner_after}")

    # grown leaves, and the sinks that each gained with their distance to the leaf as it was
    rows = []
    for net, leaf in after.items():
        old = before.get(net)
        old_length = old.length if old else 0.0
        if leaf.length <= old_length:
            continue
        added = sorted(leaf.sinks - old.sinks) if old else sorted(leaf.sinks)
        reach = []
        if old:
            anchors = [old.centres[name] for name in old.sinks | old.drivers if name in old.centres]
            for name in added:
                if name not in leaf.centres or not anchors:
                    fail(f"{net}: no place for {name} or for the leaf's sinks before")
                reach.append(min(distance(leaf.centres[name], anchor) for anchor in anchors))
        rows.append((leaf, old, added, max(reach) if reach else None))
    rows.sort(key=lambda row: row[0].length - (row[1].length if row[1] else 0.0), reverse=True)

    def value(number, digits):
        return "-" if number is None else f"{number:.{digits}f}"

    with open(args.tsv, "w") as handle:
        handle.write("net\tclock\tsinks_before\tsinks_after\tlength_before_um\tlength_after_um\t"
                     "slew_before_ns\tslew_after_ns\tlatest_before_ns\tlatest_after_ns\t"
                     "earliest_before_ns\tearliest_after_ns\tadded_sinks\tfarthest_added_um\n")
        for leaf, old, added, farthest in rows:
            handle.write("\t".join([
                leaf.net, ",".join(leaf.clocks), str(len(old.sinks)) if old else "0", str(len(leaf.sinks)),
                value(old.length if old else 0.0, 1), value(leaf.length, 1),
                value(old.slew if old else None, 3), value(leaf.slew, 3),
                value(old.latest if old else None, 3), value(leaf.latest, 3),
                value(old.earliest if old else None, 3), value(leaf.earliest, 3),
                str(len(added)), value(farthest, 0)]) + "\n")

    lines = [f"Clock leaf nets of the top whose routed length grew, {corner_after} corner",
             f"before: {args.before_def} ({args.before_sinks})",
             f"after:  {args.after_def} ({args.after_sinks})",
             f"{len(after)} leaf nets after, {len(before)} before, {len(rows)} grew", "",
             "length in um; slew is the worst at the leaf's sinks, rise or fall, in ns; latest and",
             "earliest are the late arrival of the rising edge at the leaf's sinks, in ns; added",
             "sinks are the registers that joined the leaf, and the distance is the farthest of",
             "them from the nearest sink or driver that the leaf had before, in um", ""]
    header = ("net", "clock", "sinks", "length", "slew", "latest", "earliest", "added", "farthest")
    table = [header]
    for leaf, old, added, farthest in rows:
        table.append((
            leaf.net, ",".join(leaf.clocks),
            f"{len(old.sinks) if old else 0} -> {len(leaf.sinks)}",
            f"{value(old.length if old else 0.0, 1)} -> {value(leaf.length, 1)}",
            f"{value(old.slew if old else None, 3)} -> {value(leaf.slew, 3)}",
            f"{value(old.latest if old else None, 3)} -> {value(leaf.latest, 3)}",
            f"{value(old.earliest if old else None, 3)} -> {value(leaf.earliest, 3)}",
            str(len(added)), value(farthest, 0)))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
