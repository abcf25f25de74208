#!/usr/bin/env python3
"""Wires that an ECO laid beside the clock nets of a routed layout.

Reads the routed DEF before and after a change and, for each clock net (USE
CLOCK), sums the length over which wires of other nets run parallel to its own
on the same layer within a distance, in both layouts. The difference is the
wiring that the change put beside the clock tree. Nets whose own wires are
unchanged are reported apart from those that were routed again. A report, not a
check: it judges nothing.
"""

import argparse
import bisect
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"clock_neighbours: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Segments by net as (layer, x1, y1, x2, y2) in DEF units, clock nets and units."""
    segments = collections.defaultdict(list)
    clocks = set()
    units = None
    net = None
    in_nets = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                if net is None:
                    continue
                if "+ USE CLOCK" in text:
                    clocks.add(net)
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not match:
                    continue
                layer, rest = match.groups()
                if "RECT" in rest:
                    continue
                points = POINT.findall(rest)
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if (x1, y1) == (x2, y2):
                    continue
                segments[net].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if units is None or not in_nets:
        fail(f"{path}: no units or no NETS section")
    return segments, clocks, units


def neighbours(segments, clocks, reach):
    """For each clock net, a counter of (layer, other net) -> parallel length."""
    tracks = collections.defaultdict(list)
    for net, items in segments.items():
        for layer, x1, y1, x2, y2 in items:
            if y1 == y2:
                tracks[(layer, "h", y1)].append((x1, x2, net))
            elif x1 == x2:
                tracks[(layer, "v", x1)].append((y1, y2, net))
    positions = collections.defaultdict(list)
    for layer, direction, position in tracks:
        positions[(layer, direction)].append(position)
    for key in positions:
        positions[key].sort()
    result = {}
    for net in clocks:
        counter = collections.Counter()
        for layer, x1, y1, x2, y2 in segments.get(net, []):
            if y1 == y2:
                direction, position, low, high = "h", y1, x1, x2
            else:
                direction, position, low, high = "v", x1, y1, y2
            keys = positions[(layer, direction)]
            index = bisect.bisect_left(keys, position - reach)
            while index < len(keys) and keys[index] <= position + reach:
                if keys[index] != position:
                    for start, end, other in tracks[(layer, direction, keys[index])]:
                        if other != net:
                            overlap = min(high, end) - max(low, start)
                            if overlap > 0:
                                counter[(layer, other)] += overlap
                index += 1
        result[net] = counter
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--reach", type=float, default=1.0, help="distance between centre lines, um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    before, clocks_before, units = read_def(args.before)
    after, clocks_after, units_after = read_def(args.after)
    if units != units_after:
        fail("the two layouts use different units")
    clocks = clocks_before & clocks_after
    if not clocks:
        fail("no clock net in both layouts")
    reach = round(args.reach * units)
    old = neighbours(before, clocks, reach)
    new = neighbours(after, clocks, reach)

    by_layer = {True: collections.Counter(), False: collections.Counter()}
    rows = []
    for net in sorted(clocks):
        unchanged = sorted(before.get(net, [])) == sorted(after.get(net, []))
        added = new[net] - old[net]
        removed = old[net] - new[net]
        for (layer, _), length in added.items():
            by_layer[unchanged][layer] += length
        for (layer, _), length in removed.items():
            by_layer[unchanged][layer] -= length
        delta = sum(new[net].values()) - sum(old[net].values())
        top = collections.Counter()
        for (layer, other), length in added.items():
            top[other] += length
        rows.append((delta, net, unchanged, sum(old[net].values()), sum(new[net].values()), top.most_common(3)))

    um = float(units)
    lines = [
        f"Parallel wiring of other nets beside the clock nets, within {args.reach:g} um between centre lines",
        f"before: {args.before}",
        f"after:  {args.after}",
        f"{len(clocks)} clock nets in both layouts, "
        f"{sum(1 for row in rows if row[2])} with their own wires unchanged",
        "",
        "length added less length removed, um, by layer:",
    ]
    for unchanged, title in ((True, "clock nets with unchanged wires"), (False, "clock nets routed again")):
        parts = ", ".join(f"{layer} {length / um:+.1f}" for layer, length in sorted(by_layer[unchanged].items()))
        lines.append(f"  {title}: total {sum(by_layer[unchanged].values()) / um:+.1f} ({parts or 'none'})")
    lines += ["", f"the {args.top} clock nets with the most added, um (before, after, added by the nets named):"]
    for delta, net, unchanged, length_before, length_after, top in sorted(rows, reverse=True)[:args.top]:
        named = ", ".join(f"{other} {length / um:.1f}" for other, length in top)
        state = "unchanged" if unchanged else "routed again"
        lines.append(f"  {delta / um:+8.1f} {net} ({state}; {length_before / um:.1f} -> {length_after / um:.1f}; {named})")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock_neighbours: report {args.report}")


if __name__ == "__main__":
    main()
