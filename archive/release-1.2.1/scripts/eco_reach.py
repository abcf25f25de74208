#!/usr/bin/env python3
"""Reach of a metal-only ECO: how far the nets that it reads and drives carry.

For each net that the spare script joins, from a routed layout's DEF, the slow
corner's extracted SPEF and the functional slow corner's slew report of a sign-off
run: the driving cell, the net's wire capacitance, its worst slew where the report
lists it, the slew per picofarad, the Manhattan span from the driver to its farthest
load, and the distance from the driver to the nearest spare island. It then gives
the load that each class of driver carries at the slew limit, from the listed nets.
Every input must parse, and every net of the script must be in the layout and in
the SPEF; otherwise the report fails.
"""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as ep  # noqa: E402


class ReachError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (master, x, y in um) and nets (list of (instance, pin)) of a DEF."""
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match or units is None:
                    raise ReachError(f"{path}: unparsed component line: {line.strip()}")
                components[plain(words[1])] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS":
                if words[0] == "-":
                    current = [line]
                elif current is not None:
                    current.append(line)
                if current is not None and line.rstrip().endswith(";"):
                    text = " ".join(current)
                    current = None
                    name = plain(text.split()[1])
                    head = text.split(" + ")[0].split(" +\n")[0]
                    nets[name] = [(plain(instance), pin) for instance, pin in
                                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if instance != "PIN"]
    if units is None or not components or not nets:
        raise ReachError(f"{path}: no units, components or nets")
    return components, nets


def read_spef(path):
    """Wire capacitance of each net in fF, from its D_NET total and C_UNIT."""
    scale = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"FF": 1.0, "PF": 1e3}
                if len(words) != 3 or words[2].upper() not in units:
                    raise ReachError(f"{path}: unparsed C_UNIT: {line.strip()}")
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise ReachError(f"{path}: unparsed D_NET: {line.strip()}")
                totals[plain(names.get(words[1], words[1]))] = float(words[2]) * scale
    if not totals:
        raise ReachError(f"{path}: no D_NET")
    return totals


def read_slews(path):
    """Worst slew at each pin that the report lists."""
    slews = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and "/" in words[0]:
                try:
                    limit, slew = float(words[1]), float(words[2])
                except ValueError:
                    raise ReachError(f"{path}: unparsed slew line: {line.strip()}")
                slews[plain(words[0])] = max(slew, slews.get(plain(words[0]), 0.0))
                rows += 1
    if not any(line.startswith("max slew") for line in open(path)):
        raise ReachError(f"{path}: not a slew report")
    return slews, limit if rows else None


def read_script(path):
    """Nets that the script joins: each with the spare pins joined to it."""
    joined = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] == "eco_join":
                if len(words) != 4:
                    raise ReachError(f"{path}:{number}: unparsed eco_join")
                joined[plain(words[3].strip("{}"))].append((plain(words[1].strip("{}")), words[2]))
    if not joined:
        raise ReachError(f"{path}: no eco_join")
    return joined


def strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def classify(master):
    """Driver class by its output stage: inverting gates of drive 1, cells with an output
    inverter (buffers, inverters, AND, OR) of drive 1, registers, and stronger cells."""
    name = master.replace("sg13g2_", "")
    if name.startswith(("sdf", "df")):
        return "register"
    if strength(master) == 1 and not name.startswith(("buf", "inv", "or", "and")):
        return "inverting gate, drive 1"
    if strength(master) == 1:
        return "output inverter, drive 1"
    if name.startswith(("buf", "inv")):
        return "buffer or inverter, drive 2+"
    return "gate, drive 2+"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slew", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        report = run(args)
    except (ReachError, ep.EcoError, OSError) as error:
        print(f"eco reach: FAIL: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(report)
    print(f"eco reach: {args.output}")
    return 0


def run(args):
    cells = ep.load_cells(args)
    components, nets = read_def(args.def_path)
    capacitance = read_spef(args.spef)
    slews, limit = read_slews(args.slew)
    joined = read_script(args.script)
    islands = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"(spare_\d+)_\d+$", name)
        if match:
            islands[match.group(1)].append((x, y))
    if not islands:
        raise ReachError(f"{args.def_path}: no spare cell")
    centres = {island: (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
               for island, points in islands.items()}

    rows = []
    for net in sorted(joined):
        if net not in nets:
            raise ReachError(f"{args.def_path}: no net {net}, which the script joins")
        if net not in capacitance:
            raise ReachError(f"{args.spef}: no net {net}, which the script joins")
        drivers = []
        for instance, pin in nets[net]:
            if instance not in components:
                raise ReachError(f"{args.def_path}: net {net} names {instance}, which is not placed")
            master = components[instance][0]
            cell = cells.get(master)
            if cell is None:
                raise ReachError(f"no library holds {master} ({instance})")
            if pin in cell.outputs:
                drivers.append((instance, pin, master))
        if len(drivers) != 1:
            raise ReachError(f"net {net} has {len(drivers)} drivers")
        instance, pin, master = drivers[0]
        _, x, y = components[instance]
        span = max(abs(components[other][1] - x) + abs(components[other][2] - y) for other, _ in nets[net])
        worst = max((slews[f"{other}/{other_pin}"] for other, other_pin in nets[net]
                     if f"{other}/{other_pin}" in slews), default=None)
        island = min(centres, key=lambda name: abs(centres[name][0] - x) + abs(centres[name][1] - y))
        distance = abs(centres[island][0] - x) + abs(centres[island][1] - y)
        kind = "patch" if instance.startswith("spare_") else "routed"
        rows.append((kind, net, instance, master, capacitance[net], worst, span, island, distance))

    lines = ["Reach of the metal-only ECO: the nets that its script joins (generated by scripts/eco_reach.py)", "",
             f"spare script {args.script}", f"layout {args.def_path}", f"extraction {args.spef}",
             f"slew report {args.slew}", "",
             "C is the net's extracted wire capacitance at the slow corner; slew is the worst at the",
             "net's pins where the report lists it (over the limit); span is the Manhattan distance",
             "from the driver to its farthest pin; island is the spare island nearest the driver.", ""]
    header = f"{'net':36} {'driver':12} {'C fF':>7} {'slew ns':>8} {'ns/pF':>6} {'span um':>8} {'nearest island':>15}"
    for kind, title in (("routed", "Routed nets that the patch reads or moves"),
                        ("patch", "Nets that spare cells drive")):
        lines += [title, "", header]
        for row in rows:
            if row[0] != kind:
                continue
            _, net, instance, master, cap, worst, span, island, distance = row
            slew_text = f"{worst:8.3f}" if worst is not None else f"{'-':>8}"
            ratio = f"{worst / cap * 1e3:6.1f}" if worst is not None and cap > 0 else f"{'-':>6}"
            near = f"{island.split('_')[1]} at {distance:.0f}" if kind == "routed" else ""
            lines.append(f"{net:36.36} {master.replace('sg13g2_', ''):12} {cap:7.1f} {slew_text} {ratio} "
                         f"{span:8.0f} {near:>15}")
        lines.append("")

    # load at the slew limit, by driver class, from the nets over the limit
    by_class = collections.defaultdict(list)
    for _, net, instance, master, cap, worst, span, island, distance in rows:
        if worst is not None and cap > 0:
            by_class[classify(master)].append(worst / cap * 1e3)
    lines.append("Slew per pF of wire, from the nets over the limit, and the wire load at the limit")
    lines.append("")
    if limit is None:
        lines.append("  no net is over the limit, so no class is measured")
    for name in sorted(by_class):
        values = by_class[name]
        lines.append(f"  {name:30} {len(values):2} nets  {min(values):5.1f} to {max(values):5.1f} ns/pF, "
                     f"at {limit:.2f} ns about {limit / max(values) * 1e3:.0f} to {limit / min(values) * 1e3:.0f} fF")
    per_um = [cap / span for kind, net, instance, master, cap, worst, span, island, distance in rows
              if kind == "patch" and span >= 100 and len(nets[net]) == 2]
    if per_um:
        lines.append("")
        lines.append(f"  wire of the patch's two-pin nets over 100 um: {statistics.median(per_um):.3f} fF per um of "
                     f"span (median of {len(per_um)}, {min(per_um):.3f} to {max(per_um):.3f})")
    weak = [row for row in rows if row[0] == "routed" and classify(row[3]) == "inverting gate, drive 1"]
    if weak:
        lines.append(f"  routed inverting gates of drive 1 that the patch reads: {len(weak)}; their nearest island lies "
                     f"{min(row[8] for row in weak):.0f} to {max(row[8] for row in weak):.0f} um away")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
