#!/usr/bin/env python3
"""Compare the routing of two DEFs of one design, net by net."""

import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


def read_lef_layers(paths):
    """Routing and cut layers, and the layers of each via, from LEF files."""
    routing, cuts, via_layers = [], set(), {}
    for path in paths:
        block = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0].upper()
                if block is None:
                    if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                        block, kind = words[1], key
                        if kind == "VIA":
                            via_layers[block] = []
                    elif key == "PROPERTYDEFINITIONS":
                        block, kind = "PROPERTYDEFINITIONS", key
                    continue
                if key == "END" and len(words) >= 2 and words[1] == block:
                    block = kind = None
                elif kind == "LAYER" and key == "TYPE":
                    if words[1].upper() == "ROUTING":
                        routing.append(block)
                    elif words[1].upper() == "CUT":
                        cuts.add(block)
                elif kind == "VIA" and key == "LAYER":
                    via_layers[block].append(words[1])
    resolved = {}
    for name, layers in via_layers.items():
        layers = list(dict.fromkeys(layers))
        cut = [layer for layer in layers if layer in cuts]
        metals = [layer for layer in layers if layer not in cuts]
        if len(cut) != 1 or len(metals) != 2:
            raise DefError(f"LEF via {name} has layers {layers}")
        resolved[name] = (cut[0], metals[0], metals[1])
    if not routing or not resolved:
        raise DefError("no routing layers or vias in the LEF files")
    return routing, resolved


def sections(path):
    """The DEF's header values and the text of its sections."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    parts = {"units": int(units.group(1))}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise DefError(f"{path}: no {name} section")
        parts[name] = match.group(1)
    return parts


def def_vias(text, known):
    """Cut and metal layers of the vias that the DEF defines itself."""
    vias = dict(known)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"unparsed via statement: {statement.strip()[:80]}")
        if "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
            vias[words[1]] = (cut, bottom, top)
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
            ordered = list(dict.fromkeys(layers))
            if len(ordered) != 3:
                raise DefError(f"via {words[1]} has layers {ordered}")
            vias[words[1]] = (ordered[1], ordered[0], ordered[2])
    return vias


def statements(text):
    """Statements of a section, each a list of words."""
    words = text.split()
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        raise DefError(f"statement without ';': {' '.join(current[:8])}")


def parse_routing(words, start, vias, name):
    """Elements of a net's wiring from words[start], which follows ROUTED, FIXED or COVER."""
    elements = []
    index = start
    layer = None
    last = None

    def number(word):
        try:
            return int(word)
        except ValueError:
            raise DefError(f"net {name}: expected a number, found {word}")

    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            last = None
            index += 1
            # width of a special wire, taper and style options
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 2 if words[index] != "TAPER" else 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {name}: point {' '.join(values)}")
            x = last[0] if values[0] == "*" and last else number(values[0])
            y = last[1] if values[1] == "*" and last else number(values[1])
            extension = values[2] if len(values) == 3 else ""
            point = (x, y)
            if last is not None:
                ends = sorted([last, point])
                elements.append(("wire", layer, ends[0], ends[1], extension))
            last = point
            index = close + 1
        elif word == "RECT":
            if last is None or words[index + 1] != "(":
                raise DefError(f"net {name}: RECT without a point")
            box = tuple(number(value) for value in words[index + 2:index + 6])
            elements.append(("rect", layer, last, box))
            index += 7
        elif word == "VIRTUAL":
            close = words.index(")", index)
            last = (number(words[index + 2]), number(words[index + 3]))
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word in vias:
            if last is None:
                raise DefError(f"net {name}: via {word} without a point")
            elements.append(("via", word, last))
            cut, bottom, top = vias[word]
            layer = top if layer == bottom else bottom
            index += 1
            if index < len(words) and re.fullmatch(r"F?[NSEW]", words[index]):
                index += 1
        else:
            raise DefError(f"net {name}: unparsed routing word {word}")
    return elements, index


def parse_nets(text, vias):
    """Per net: its pins, its other options and a multiset of its wiring elements."""
    nets = {}
    for words in statements(text):
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"unparsed net statement: {' '.join(words[:8])}")
        name = words[1]
        pins = []
        options = []
        wiring = collections.Counter()
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pins.append(" ".join(words[index + 1:close]))
            index = close + 1
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"net {name}: unparsed word {words[index]}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                elements, index = parse_routing(words, index + 2, vias, name)
                wiring.update(elements)
            else:
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options.append(" ".join(words[index + 1:end]))
                index = end
        if name in nets:
            raise DefError(f"net {name} appears twice")
        nets[name] = {"pins": sorted(pins), "options": sorted(options), "wiring": wiring}
    return nets


def measure(elements, vias, units):
    """Wire length (um) by routing layer and via count by cut layer."""
    lengths = collections.Counter()
    cuts = collections.Counter()
    for element, count in elements.items():
        if element[0] == "wire":
            (x1, y1), (x2, y2) = element[2], element[3]
            lengths[element[1]] += count * (abs(x2 - x1) + abs(y2 - y1)) / units
        elif element[0] == "via":
            cuts[vias[element[1]][0]] += count
    return lengths, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the layers and vias")
    parser.add_argument("--changed", required=True, help="the nets that may differ, one a line")
    parser.add_argument("--frozen-layer", action="append", default=[],
                        help="a routing or cut layer on which no net may change, changed ones included")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        routing, lef_vias = read_lef_layers(args.lef)
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        before, after = sections(args.before), sections(args.after)
        if before["units"] != after["units"]:
            raise DefError("the two DEFs have different units")
        units = before["units"]
        vias_before = def_vias(before["VIAS"], lef_vias)
        vias_after = def_vias(after["VIAS"], lef_vias)
        for name in set(vias_before) & set(vias_after):
            if vias_before[name] != vias_after[name]:
                raise DefError(f"via {name} differs between the DEFs")
        vias = {**vias_before, **vias_after}
        nets_before = parse_nets(before["NETS"], vias_before)
        nets_after = parse_nets(after["NETS"], vias_after)
    except (OSError, DefError, ValueError, IndexError) as error:
        # exit 2, so that a self-test, which wants 1, cannot pass on an unreadable input
        print(f"metal diff: FAIL (cannot read the inputs: {error})")
        return 2

    problems = []
    for part in ("COMPONENTS", "PINS", "SPECIALNETS"):
        lines_before = collections.Counter(before[part].split("\n"))
        lines_after = collections.Counter(after[part].split("\n"))
        if lines_before != lines_after:
            extra = sorted((lines_after - lines_before).elements())[:3]
            missing = sorted((lines_before - lines_after).elements())[:3]
            problems.append(f"{part} differ: {len(list((lines_before - lines_after).elements()))} lines gone "
                            f"({'; '.join(line.strip() for line in missing)}), "
                            f"{len(list((lines_after - lines_before).elements()))} new "
                            f"({'; '.join(line.strip() for line in extra)})")

    added_total = collections.Counter()
    removed_total = collections.Counter()
    touched = []
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name)
        new = nets_after.get(name)
        if old is None or new is None:
            touched.append((name, "new net" if old is None else "removed net",
                            new["wiring"] if old is None else collections.Counter(),
                            old["wiring"] if new is None else collections.Counter()))
            continue
        added = new["wiring"] - old["wiring"]
        removed = old["wiring"] - new["wiring"]
        notes = []
        if old["pins"] != new["pins"]:
            gained = sorted(set(new["pins"]) - set(old["pins"]))
            lost = sorted(set(old["pins"]) - set(new["pins"]))
            notes.append("pins" + "".join(f" +{pin}" for pin in gained) + "".join(f" -{pin}" for pin in lost))
        if old["options"] != new["options"]:
            notes.append("options")
        if added or removed:
            notes.append("wiring")
        if notes:
            touched.append((name, ", ".join(notes), added, removed))

    lines = ["net                                              in set  change"]
    outside = []
    for name, note, added, removed in touched:
        added_total.update(added)
        removed_total.update(removed)
        inside = name in changed
        if not inside:
            outside.append(name)
        lines.append(f"{name:48s} {'yes' if inside else 'NO':6s}  {note}")
    missing = sorted(name for name in changed if name not in nets_after)
    for name in missing:
        problems.append(f"changed net {name} is not in the new DEF")

    length_added, cuts_added = measure(added_total, vias, units)
    length_removed, cuts_removed = measure(removed_total, vias, units)
    table = ["layer        added (um)  removed (um)", "-----------  ----------  ------------"]
    for layer in routing:
        table.append(f"{layer:11s}  {length_added[layer]:10.2f}  {length_removed[layer]:12.2f}")
    cut_layers = sorted({value[0] for value in vias.values()},
                        key=lambda cut: min(routing.index(v[1]) for v in vias.values() if v[0] == cut))
    table += ["", "cut layer    vias added  vias removed", "-----------  ----------  ------------"]
    for cut in cut_layers:
        table.append(f"{cut:11s}  {cuts_added[cut]:10d}  {cuts_removed[cut]:12d}")

    frozen = set(args.frozen_layer)
    for layer in sorted(frozen):
        if layer in routing:
            moved = length_added[layer] + length_removed[layer]
            patches = sum(count for element, count in (added_total + removed_total).items()
                          if element[0] == "rect" and element[1] == layer)
            if moved or patches:
                problems.append(f"wiring on the frozen layer {layer} changed")
        elif cuts_added[layer] or cuts_removed[layer]:
            problems.append(f"vias on the frozen layer {layer} changed")
        elif layer not in cut_layers:
            problems.append(f"no layer {layer}")
    if outside:
        problems.append(f"{len(outside)} nets outside the changed set differ, first {outside[0]}")
    verdict = "FAIL (" + "; ".join(problems) + ")" if problems else \
        f"PASS ({len(touched)} nets differ, all in the changed set of {len(changed)})"
    with open(args.report, "w") as handle:
        handle.write("\n".join(table) + "\n\n" + "\n".join(lines) + "\n\nmetal diff: " + verdict + "\n")
    print("\n".join(table))
    print(f"metal diff: {verdict}, report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
