#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = ["pin", "kind", "gate", "region", "x_um", "y_um", "arrival_ns", "leaf_ns"]


def fail(message):
    print(f"clock-split: FAIL ({message})")
    sys.exit(1)


def read_sinks(path):
    if not os.path.isfile(path):
        fail(f"no sink table {path}")
    sinks = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"unparsed header in {path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"unparsed line {number} of {path}")
            row = dict(zip(HEADER, fields))
            try:
                for key in ("x_um", "y_um", "arrival_ns"):
                    row[key] = float(row[key])
                row["leaf_ns"] = None if row["leaf_ns"] == "-" else float(row["leaf_ns"])
            except ValueError:
                fail(f"unparsed figure on line {number} of {path}")
            sinks[row["pin"]] = row
    if not sinks:
        fail(f"no sinks in {path}")
    return sinks


def group_of(row):
    if row["kind"] == "memory":
        return "RAM clock pins"
    if row["kind"] == "gate":
        return "clock gates"
    if row["gate"] != "-":
        return "behind " + re.sub(r"\.u_entry_gate\.u_cell$", " entry gate", row["gate"])
    return "free registers"


def region_key(name):
    match = re.match(r"pin (\d+)$", name)
    order = ["held entries", "logic column", "RAM south band", "RAM middle band", "RAM north band"]
    if match:
        return (0, int(match.group(1)), name)
    return (1, order.index(name) if name in order else len(order), name)


def table(sinks, key, before, title):
    groups = {}
    for row in sinks.values():
        groups.setdefault(key(row), []).append(row)
    lines = [title, f"  {'':36} {'sinks':>5} {'min':>6} {'max':>6} {'spread':>6} {'mean':>6} {'wire':>6} {'routed':>6}"]
    for name, rows in groups.items():
        values = [row["arrival_ns"] for row in rows]
        wires = [row["arrival_ns"] - row["leaf_ns"] for row in rows if row["leaf_ns"] is not None]
        wire = f"{sum(wires) / len(wires):6.3f}" if wires else f"{'-':>6}"
        added = [row["arrival_ns"] - before[row["pin"]]["arrival_ns"] for row in rows if row["pin"] in before]
        change = f"{sum(added) / len(added):+6.3f}" if added else f"{'-':>6}"
        groups[name] = (min(values), max(values), sum(values) / len(values), len(values), wire, change)
    order = sorted(groups, key=region_key) if key is region_of else sorted(groups, key=lambda name: groups[name][2])
    for name in order:
        low, high, mean, count, wire, change = groups[name]
        lines.append(f"  {name:36} {count:5d} {low:6.3f} {high:6.3f} {high - low:6.3f} {mean:6.3f} {wire} {change}")
    return lines


def region_of(row):
    return row["region"]


def colour(fraction):
    # blue through green to red
    stops = [(0.0, (40, 60, 220)), (0.5, (40, 200, 60)), (1.0, (230, 40, 30))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(start, end))
    return stops[-1][1]


def picture(sinks, boxes_path, path, title, scale=None, bins=10, width=1200):
    import klayout.db as db
    import klayout.lay as lay

    boxes = []
    with open(boxes_path) as handle:
        for line in handle:
            name, *values = line.rstrip("\n").split("\t")
            boxes.append((name, [float(value) for value in values]))
    if not boxes or boxes[0][0] != "die":
        fail(f"no die outline in {boxes_path}")

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("split")
    outline = layout.layer(1, 0)
    labels = layout.layer(2, 0)
    to_box = lambda x1, y1, x2, y2: db.DBox(x1, y1, x2, y2)
    for name, (x1, y1, x2, y2) in boxes:
        top.shapes(outline).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                             db.DPoint(x1, y2), db.DPoint(x1, y1)], 2.0))
    values = [row["arrival_ns"] for row in sinks.values()]
    low, high = scale if scale else (min(values), max(values))
    step = (high - low) / bins or 1.0
    layers = [layout.layer(10 + index, 0) for index in range(bins)]
    for row in sinks.values():
        index = max(0, min(bins - 1, int((row["arrival_ns"] - low) / step)))
        size = 12.0 if row["kind"] == "memory" else 5.0
        top.shapes(layers[index]).insert(to_box(row["x_um"] - size, row["y_um"] - size,
                                                row["x_um"] + size, row["y_um"] + size))

    # legend east of the die
    die = boxes[0][1]
    x = die[2] + 40
    for index in range(bins):
        y = die[1] + index * (die[3] - die[1]) / bins
        top.shapes(layers[index]).insert(to_box(x, y + 10, x + 60, y + (die[3] - die[1]) / bins - 10))
        top.shapes(labels).insert(db.DText(f"{low + index * step:.3f}-{low + (index + 1) * step:.3f} ns",
                                           db.DTrans(db.DVector(x + 70, y + 40))))
    top.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 30))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "24")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, spec in [(outline, (80, 80, 80)), (labels, (0, 0, 0))] + \
            [(layer, colour(index / (bins - 1))) for index, layer in enumerate(layers)]:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        hex_colour = (spec[0] << 16) | (spec[1] << 8) | spec[2]
        node.fill_color = hex_colour
        node.frame_color = hex_colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 480, die[3] + 80))
    height = int(width * (die[3] - die[1] + 100) / (die[2] - die[0] + 500))
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="the routed layout's sink table")
    parser.add_argument("--before", help="an earlier stage's sink table, to show what routing added")
    parser.add_argument("--boxes", help="die and RAM outlines, for the picture")
    parser.add_argument("--ports", help="forwarded clock taps against their port registers")
    parser.add_argument("--picture")
    parser.add_argument("--scale", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="arrivals at the ends of the colour scale, in ns; default the sinks' own")
    parser.add_argument("--title", default="")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sinks = read_sinks(args.sinks)
    before = read_sinks(args.before) if args.before else {}
    values = [row["arrival_ns"] for row in sinks.values()]
    lines = [f"{args.title}: {len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns,"
             f" spread {max(values) - min(values):.3f} ns",
             "wire: mean delay of the leaf net; routed: mean change from the earlier stage", ""]
    lines += table(sinks, group_of, before, "by group") + [""]
    lines += table(sinks, region_of, before, "by region")
    if args.ports:
        lines += ["", "forwarded clocks: tap output against the registers that launch the ports beside it"]
        with open(args.ports) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"unparsed line in {args.ports}")
                port, tap, count, low, high, mean = fields[0], *map(float, fields[1:])
                lines.append(f"  {port}: tap {tap:.3f} ns, {int(count)} port registers {low:.3f} to {high:.3f} ns,"
                             f" mean {mean:.3f} ns")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.picture:
        if not args.boxes:
            fail("a picture needs --boxes")
        picture(sinks, args.boxes, args.picture, args.title, args.scale)
        print(f"clock-split: picture {args.picture}")


if __name__ == "__main__":
    main()
