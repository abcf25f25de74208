#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


class Failed(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist

def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise Failed(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                ports[bit] = kind
    if not ports:
        raise Failed(f"{path}: module {module} declares no ports")
    return ports


# LEF abstract

def read_lef(path, macro):
    words = []
    for line in open(path):
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    size = None
    pins = {}
    obstructions = {}
    inside = False
    index = 0

    def shapes(position, store):
        layer = None
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                store.setdefault(layer, [])
                position += 2
            elif word == "RECT":
                values = [float(value) for value in words[position + 1:position + 5]]
                store[layer].append(tuple(values))
                position += 5
            elif word == "POLYGON":
                end = words.index(";", position)
                values = [float(value) for value in words[position + 1:end]]
                xs, ys = values[0::2], values[1::2]
                store[layer].append((min(xs), min(ys), max(xs), max(ys)))
                position = end
            elif word == "END":
                return position + 1
            else:
                position += 1
        raise Failed(f"{path}: unterminated shapes")

    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == macro
            index += 2
        elif inside and word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif inside and word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "PORT":
                    index = shapes(index + 1, pin["shapes"]) - 1
                index += 1
            pins[name] = pin
            index += 2
        elif inside and word == "OBS":
            index = shapes(index + 1, obstructions)
        elif inside and word == "END" and words[index + 1] == macro:
            inside = False
            index += 2
        else:
            index += 1
    if size is None:
        raise Failed(f"{path}: no macro {macro}")
    return {"size": size, "pins": pins, "obstructions": obstructions}


# pin order file: set pin_order(LEVEL,EDGE) { {group} {group} }

def pin_orders(path, level):
    text = open(path).read()
    orders = {}
    for edge, body in re.findall(rf"set pin_order\({re.escape(level)},(\w+)\)\s*\{{(.*?)\n\}}", text, re.S):
        orders[edge] = [port for group in re.findall(r"\{([^{}]*)\}", body) for port in group.split()]
    if not orders:
        raise Failed(f"{path}: no pin order for {level}")
    return orders


def side_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    sides = []
    if abs(x1) < 1e-3:
        sides.append("left")
    if abs(x2 - width) < 1e-3:
        sides.append("right")
    if abs(y1) < 1e-3:
        sides.append("bottom")
    if abs(y2 - height) < 1e-3:
        sides.append("top")
    return sides


def check_abstract(args):
    problems = []
    lef = read_lef(args.lef, args.level)
    ports = netlist_ports(args.netlist, args.level)
    supply_ports = netlist_ports(args.supply_netlist, args.level)
    supplies = {name: kind for name, kind in supply_ports.items() if name not in ports}
    if set(supply_ports) - set(supplies) != set(ports):
        problems.append(f"{args.supply_netlist} and {args.netlist} differ in their signal ports")

    # signal pins against the netlist's ports
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        problems.append(f"netlist port {name} has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name].upper():
            problems.append(f"LEF pin {name} is {signals[name]['direction']}, the netlist's port {ports[name]}")
        if not any(signals[name]["shapes"].values()):
            problems.append(f"LEF pin {name} has no shape")

    # supply pins against the supply ports, on the layers of the grid's pins
    power = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(supplies) - set(power)):
        problems.append(f"supply port {name} has no LEF supply pin")
    for name in sorted(set(power) - set(supplies)):
        problems.append(f"LEF supply pin {name} is no supply port of the netlist")
    for name, pin in sorted(power.items()):
        layers = {layer for layer, boxes in pin["shapes"].items() if boxes}
        if not layers:
            problems.append(f"LEF supply pin {name} has no shape")
        elif layers - set(args.supply_layer):
            problems.append(f"LEF supply pin {name} lies on {' '.join(sorted(layers))}, "
                            f"not only on {' '.join(args.supply_layer)}")

    # sides and order along each edge, west to east and south to north
    orders = pin_orders(args.order, args.level)
    ordered = {}
    for edge, names in orders.items():
        positions = []
        for name in names:
            if name in ordered:
                problems.append(f"pin order names {name} twice")
            ordered[name] = edge
            if name not in signals:
                problems.append(f"pin order names {name}, which the LEF lacks")
                continue
            boxes = [box for layer in signals[name]["shapes"].values() for box in layer]
            if not boxes:
                continue
            sides = {side for box in boxes for side in side_of(box, lef["size"])}
            if sides != {edge}:
                problems.append(f"LEF pin {name} lies on the {' and '.join(sorted(sides)) or 'inside'} "
                                f"edge, the pin order puts it on the {edge}")
                continue
            box = boxes[0]
            along = (box[0] + box[2]) / 2 if edge in ("bottom", "top") else (box[1] + box[3]) / 2
            positions.append((name, along))
        for (first, first_at), (second, second_at) in zip(positions, positions[1:]):
            if second_at <= first_at:
                problems.append(f"{edge} edge: LEF pin {second} at {second_at:.2f} um is not after "
                                f"{first} at {first_at:.2f} um, against the pin order")
    for name in sorted(set(signals) - set(ordered)):
        problems.append(f"LEF pin {name} has no place in the pin order")

    for line in problems:
        print(f"check_views: {args.level}: {line}")
    counted = f"{len(signals)} signal pins, {len(power)} supply pins, {len(ordered)} ordered"
    if problems:
        print(f"check_views: {args.level} abstract: FAIL ({len(problems)} problems; {counted})")
        return 1
    print(f"check_views: {args.level} abstract: PASS ({counted})")
    return 0


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream):
    """A list of (name, arguments, value or children) until the closing brace."""
    items = []
    for token in stream:
        if token == "}":
            return items
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            items.append((name, None, " ".join(value).strip('"')))
            continue
        if following != "(":
            raise Failed(f"Liberty: unexpected {following} after {name}")
        arguments = []
        for part in stream:
            if part == ")":
                break
            if part != ",":
                arguments.append(part.strip('"'))
        after = next(stream)
        if after == "{":
            items.append((name, arguments, parse_group(stream)))
        elif after == ";":
            items.append((name, arguments, None))
        else:
            raise Failed(f"Liberty: unexpected {after} after {name}(...)")
    return items


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def read_liberty(path, cell):
    stream = liberty_tokens(open(path).read())
    if next(stream) != "library":
        raise Failed(f"{path}: not a Liberty library")
    next(stream)
    library_name = next(stream).strip('"')
    next(stream)
    if next(stream) != "{":
        raise Failed(f"{path}: no library group")
    library = parse_group(stream)

    templates = {}
    for name, arguments, body in library:
        if name == "lu_table_template":
            template = {"variables": [], "indexes": []}
            for key, inner, value in body:
                if key.startswith("variable_"):
                    template["variables"].append(value)
                elif key.startswith("index_"):
                    template["indexes"].append(numbers(" ".join(inner)))
            templates[arguments[0]] = template

    def table(arguments, body):
        template = templates.get(arguments[0], {"variables": [], "indexes": []})
        variables = list(template["variables"])
        indexes = list(template["indexes"])
        values = None
        for key, inner, _ in body:
            if key.startswith("index_"):
                indexes[int(key[6:]) - 1] = numbers(" ".join(inner))
            elif key == "values":
                values = [numbers(row) for row in inner]
        if values is None:
            raise Failed(f"{path}: a table without values")
        return {"variables": variables, "indexes": indexes, "values": values}

    pins = {}

    def pin_items(items):
        for name, arguments, body in items:
            if name == "bus":
                yield from pin_items(body)
            elif name == "pin":
                yield arguments[0], body

    cells = [body for name, arguments, body in library if name == "cell" and arguments[0] == cell]
    if not cells:
        raise Failed(f"{path}: no cell {cell}")
    for pin, pin_body in pin_items(cells[0]):
        entry = {"direction": None, "capacitance": 0.0, "arcs": []}
        for key, inner, value in pin_body:
            if key == "direction":
                entry["direction"] = value
            elif key == "rise_capacitance":
                entry["capacitance"] = float(value)
            elif key == "timing":
                arc = {"related": None, "type": "combinational", "early": False, "tables": {}}
                for arc_key, arc_arguments, arc_value in value:
                    if arc_key == "related_pin":
                        arc["related"] = arc_value
                    elif arc_key == "timing_type":
                        arc["type"] = arc_value
                    elif arc_key == "sdf_cond":
                        arc["early"] = True
                    elif isinstance(arc_value, list):
                        arc["tables"][arc_key] = table(arc_arguments, arc_value)
                entry["arcs"].append(arc)
        pins[pin] = entry
    return library_name, pins


def lookup(table, point):
    """Bilinear interpolation, linear beyond the table's ends, as a timer does."""
    values = table["values"]
    coordinates = [point[variable] for variable in table["variables"]]

    def interpolate(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        return position, position + 1, (x - low) / (high - low)

    if not coordinates:
        return values[0][0]
    if len(coordinates) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        i, j, fraction = interpolate(table["indexes"][0], coordinates[0])
        return row[i] + fraction * (row[j] - row[i])
    i, j, first = interpolate(table["indexes"][0], coordinates[0])
    k, m, second = interpolate(table["indexes"][1], coordinates[1])
    low = values[i][k] + second * (values[i][m] - values[i][k])
    high = values[j][k] + second * (values[j][m] - values[j][k])
    return low + first * (high - low)


# the figures that a Liberty arc gives for a flat figure's kind: check type,
# the early or late group, the tables and whether the worst is the largest
KINDS = {
    "setup": (("setup_rising", "setup_falling"), None, ("rise_constraint", "fall_constraint"), max),
    "hold": (("hold_rising", "hold_falling"), None, ("rise_constraint", "fall_constraint"), max),
    "output_late": (("rising_edge", "falling_edge"), False, ("cell_rise", "cell_fall"), max),
    "output_early": (("rising_edge", "falling_edge"), True, ("cell_rise", "cell_fall"), min),
    "clock_late": (("combinational", "rising_edge", "falling_edge"), False, ("cell_rise", "cell_fall"), max),
    "clock_early": (("combinational", "rising_edge", "falling_edge"), True, ("cell_rise", "cell_fall"), min),
}


def liberty_figure(pin, kind, load):
    types, early, tables, worst = KINDS[kind]
    # inputs and the clock pin are ideal in the flat run as in the view, so every
    # slew axis is read at 0
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"] + load}
    figures = []
    related = set()
    for arc in pin["arcs"]:
        if arc["type"] not in types or (early is not None and arc["early"] != early):
            continue
        for name in tables:
            if name in arc["tables"]:
                figures.append(lookup(arc["tables"][name], point))
                related.add(arc["related"])
    if not figures:
        return None, related
    return worst(figures), related


def check_timing(args):
    library_name, pins = read_liberty(args.lib, args.cell)
    rows = []
    loads = {}
    sampled = set()
    bounded = set()
    for line in open(args.flat):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "corner":
            continue
        if len(fields) != 6:
            raise Failed(f"{args.flat}: unparsed line: {line.strip()}")
        corner, port, kind, value, clock, endpoint = fields
        if corner != args.corner:
            raise Failed(f"{args.flat} is of the {corner} corner, not {args.corner}")
        sampled.add(port)
        if kind == "load":
            loads[port] = float(value)
        elif kind in KINDS:
            rows.append((port, kind, float(value), clock, endpoint))
        elif kind == "bounded":
            bounded.add(port)
        elif kind != "none":
            raise Failed(f"{args.flat}: unknown figure {kind}")
    if not rows:
        raise Failed(f"{args.flat}: no flat figures")

    problems = []
    flat_kinds = {}
    report = [f"{'port':<20} {'figure':<13} {'Liberty':>8} {'flat':>8} {'diff':>7}  related  flat clock"]
    worst = 0.0
    for port, kind, flat, clock, endpoint in rows:
        flat_kinds.setdefault(port, set()).add(kind)
        if port not in pins:
            problems.append(f"{port}: no pin in {args.lib}")
            continue
        value, related = liberty_figure(pins[port], kind, loads.get(port, 0.0))
        if value is None:
            problems.append(f"{port}: the flat run has a {kind} figure of {flat:.3f} ns, the Liberty no arc")
            continue
        difference = value - flat
        worst = max(worst, abs(difference))
        report.append(f"{port:<20} {kind:<13} {value:8.3f} {flat:8.3f} {difference:+7.3f}  "
                      f"{' '.join(sorted(related)):<8} {clock}")
        if abs(difference) > args.tolerance:
            problems.append(f"{port}: {kind} {value:.3f} ns in the Liberty, {flat:.3f} ns flat "
                            f"({difference:+.3f} ns, tolerance {args.tolerance} ns, endpoint {endpoint})")
    # every arc of a compared port must have its flat figure; clock to output and
    # a forwarded clock's latency are the same arcs, so only the family that the
    # flat run found counts
    families = (("setup", "hold"), ("output_late", "output_early"), ("clock_late", "clock_early"))
    for port in sorted(sampled):
        if port not in pins:
            problems.append(f"{port}: no pin in {args.lib}")
            continue
        if port in bounded:
            report.append(f"{port:<20} bounded by set_max_delay in the constraints, not compared")
            continue
        found = flat_kinds.get(port, set())
        if not found:
            report.append(f"{port:<20} no flat figure")
        family = next((kinds for kinds in families if found & set(kinds)), sum(families, ()))
        for kind in family:
            if kind in found:
                continue
            value, _ = liberty_figure(pins[port], kind, loads.get(port, 0.0))
            if value is not None:
                problems.append(f"{port}: a {kind} arc of {value:.3f} ns in the Liberty, no flat path")

    with open(args.report, "w") as handle:
        handle.write(f"{args.lib} ({library_name}) against {args.flat}, {args.mode} mode, {args.corner} corner\n")
        handle.write("\n".join(report) + "\n")
        handle.write("\n".join(problems) + "\n")
    for line in problems:
        print(f"check_views: {args.mode} {args.corner}: {line}")
    summary = (f"{len(rows)} figures of {len(sampled)} ports, largest difference {worst:.3f} ns, "
               f"tolerance {args.tolerance} ns")
    if problems:
        print(f"check_views: {args.cell} {args.mode} Liberty at {args.corner}: FAIL ({len(problems)} problems; {summary})")
        return 1
    print(f"check_views: {args.cell} {args.mode} Liberty at {args.corner}: PASS ({summary})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract", help="LEF pins against netlist ports and the pin order")
    abstract.add_argument("--level", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--supply-netlist", required=True)
    abstract.add_argument("--order", required=True)
    abstract.add_argument("--supply-layer", action="append", required=True)
    timing = commands.add_parser("timing", help="Liberty port timing against flat figures")
    timing.add_argument("--cell", required=True)
    timing.add_argument("--lib", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "abstract":
            return check_abstract(args)
        return check_timing(args)
    except (Failed, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"check_views: FAIL (cannot check: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
