#!/usr/bin/env python3
"""Global-route usage and overflow of the top by layer, over its own area and in a band.

Reads two gcell tables that flow/congestion.tcl writes (capacity and usage of every
gcell on every routing layer, in tracks): the layout's global route, and a route of
the same layout with its signal nets removed, whose usage is what obstructions and
layer adjustments take. The wires' usage is the difference. Gcells whose centre
lies in a masked block are left out, since a partition's obstructions fill it and
the router's map shows it as full. Writes the tables by layer, the overflowing
gcells and a picture of each gcell's usage over its layers.
"""

import argparse
import collections
import csv
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# bins of a gcell's wires over what is left to route, summed over its layers: upper
# bound (%), layer number, colour; a gcell over on any layer takes the last
BINS = [(25, 10, 0x203050), (50, 11, 0x2f7f4f), (75, 12, 0xd8c030), (100, 13, 0xf08020), (None, 14, 0xff2020)]


def fail(message):
    print(f"congestion layers: FAIL {message}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    if not rows or not set(columns) <= set(rows[0]):
        fail(f"{path}: not a table with {', '.join(columns)}")
    return rows


def router_table(path):
    # the router's own table over the whole die, for comparison
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"GRT-0096\] Final congestion report:\n(.*?)\nTotal[^\n]*", text, re.S)
    if not match:
        fail(f"{path}: no final congestion report of the router")
    table = {}
    for line in match.group(0).splitlines():
        words = line.split()
        if words and (words[0] in LAYERS or words[0] == "Total"):
            table[words[0]] = (int(words[1]), int(words[2]), words[3], int(words[-1]))
    if "Total" not in table:
        fail(f"{path}: unparsed congestion report")
    return table


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def summary(cells, title):
    lines = [title, ""]
    header = ("Layer", "Tracks", "Left to route", "Wires", "Usage (%)", "Gcells over", "Overflow")
    rows = []
    totals = [0, 0, 0, 0, 0]
    for layer in LAYERS:
        mine = [cell for cell in cells if cell["layer"] == layer]
        capacity = sum(cell["capacity"] for cell in mine)
        left = sum(cell["capacity"] - cell["blocked"] for cell in mine)
        wires = sum(cell["wires"] for cell in mine)
        over = [cell for cell in mine if cell["overflow"] > 0]
        overflow = sum(cell["overflow"] for cell in over)
        rows.append((layer, f"{capacity:,}", f"{left:,}", f"{wires:,}", f"{100 * wires / left:.1f}" if left else "-",
                     f"{len(over):,}", f"{overflow:,}"))
        for index, value in enumerate((capacity, left, wires, len(over), overflow)):
            totals[index] += value
    rows.append(("all", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}",
                 f"{100 * totals[2] / totals[1]:.1f}" if totals[1] else "-", f"{totals[3]:,}", f"{totals[4]:,}"))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                               for column in range(len(header))).rstrip())
    lines.append(rule)
    return lines, totals


def picture(path, die, blocks, masked, band, cells, width):
    import klayout.db as db
    import klayout.lay as lay

    units = 1000
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")

    def box(values):
        return db.Box(*(round(value * units) for value in values))

    outline = db.Region(box(die))
    top.shapes(layout.layer(1, 0)).insert(outline - outline.sized(-round(4 * units)))
    for block in blocks:
        top.shapes(layout.layer(2 if block["master"] in masked else 3, 0)).insert(box(block["box"]))
    wires = collections.Counter()
    left = collections.Counter()
    over = set()
    boxes = {}
    for cell in cells:
        key = (cell["x"], cell["y"])
        boxes[key] = cell["box"]
        wires[key] += cell["wires"]
        left[key] += cell["capacity"] - cell["blocked"]
        if cell["overflow"] > 0:
            over.add(key)
    for key in boxes:
        value = 1000.0 if key in over else 100 * wires[key] / left[key] if left[key] else 0.0
        for bound, number, _ in BINS:
            if bound is None or value <= bound:
                top.shapes(layout.layer(number, 0)).insert(box(boxes[key]))
                break
    band_region = db.Region(box(band))
    top.shapes(layout.layer(4, 0)).insert(band_region - band_region.sized(-round(5 * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = [(1, 0xffffff, 0), (2, 0x505050, 1), (3, 0x8080a0, 1)]
    styles += [(number, colour, 0) for _, number, colour in BINS]
    styles += [(4, 0x40c0ff, 0)]
    for number, colour, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--empty", required=True, help="the gcell table of the route without signal nets")
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--log", required=True, help="the global route's log, with the router's table")
    parser.add_argument("--mask", action="append", default=[], help="master of the blocks left out")
    parser.add_argument("--band", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--place", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a named area of the top for the overflow by place")
    parser.add_argument("--layout", required=True, help="the layout named in the report")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--overflow", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    blocks = []
    die = None
    for row in read_table(args.blocks, ["instance", "master", "class", "x0_um", "y0_um", "x1_um", "y1_um"]):
        values = [float(row[name]) for name in ("x0_um", "y0_um", "x1_um", "y1_um")]
        if row["class"] == "DIE":
            die = values
        else:
            blocks.append({"instance": row["instance"], "master": row["master"], "box": values})
    if die is None:
        fail(f"{args.blocks}: no die")
    masked = [block["box"] for block in blocks if block["master"] in args.mask]
    if args.mask and not masked:
        fail(f"no block of {', '.join(args.mask)} to mask")

    columns = ["layer", "x_index", "y_index", "x0_um", "y0_um", "x1_um", "y1_um", "capacity", "usage"]
    taken = {}
    for row in read_table(args.empty, columns):
        try:
            taken[row["layer"], row["x_index"], row["y_index"]] = round(float(row["usage"]))
        except ValueError:
            fail(f"{args.empty}: unparsed row {row}")
    own, band, hidden = [], [], []
    for row in read_table(args.gcells, columns):
        try:
            box = [float(row[name]) for name in ("x0_um", "y0_um", "x1_um", "y1_um")]
            capacity, usage = round(float(row["capacity"])), round(float(row["usage"]))
            blocked = taken[row["layer"], row["x_index"], row["y_index"]]
        except (ValueError, KeyError):
            fail(f"{args.gcells}: unparsed row, or a gcell that the route without nets lacks: {row}")
        cell = {"layer": row["layer"], "x": int(row["x_index"]), "y": int(row["y_index"]), "box": box,
                "capacity": capacity, "usage": usage, "blocked": min(blocked, capacity),
                "wires": max(usage - blocked, 0), "overflow": max(usage - capacity, 0)}
        if cell["layer"] not in LAYERS:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(inside(mask, x, y) for mask in masked):
            hidden.append(cell)
            continue
        own.append(cell)
        if inside(args.band, x, y):
            band.append(cell)
    if not own or not band:
        fail("no gcell in the top's own area or in the band")

    router = router_table(args.log)
    x0, y0, x1, y1 = args.band
    lines = [f"Congestion of {args.title or 'the top'} by layer", "",
             f"Layout ``{args.layout}``, routed again globally from its pins with the routing "
             "stage's layers and adjustments. Figures are in tracks, summed over gcells. "
             "Left to route is what obstructions and the layer adjustments leave, wires "
             "are the global route's usage, and a gcell is over where wires exceed what is "
             "left on that layer.", ""]
    table, own_totals = summary(own, f"Top's own area, {', '.join(args.mask)} masked out:")
    lines += table + [""]
    table, _ = summary(band, f"Band x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um:")
    lines += table + [""]
    table, hidden_totals = summary(hidden, "Masked blocks, for reference:")
    lines += table + [""]
    # overflow by place: the band, each named area, each block, and the rest of the top
    places = [("band", args.band)] + [(name, [float(value) for value in box]) for name, *box in args.place]
    places += [("over " + block["instance"], block["box"]) for block in blocks]
    counts = collections.defaultdict(collections.Counter)
    for cell in own + hidden:
        if cell["overflow"] == 0:
            continue
        x, y = (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2
        name = next((name for name, box in places if inside(box, x, y)), "rest of the top")
        counts[name][cell["layer"]] += cell["overflow"]
    header = ["Place"] + LAYERS[1:] + ["All"]
    rows = [[name] + [f"{counts[name][layer]:,}" for layer in LAYERS[1:]] + [f"{sum(counts[name].values()):,}"]
            for name in [name for name, _ in places] + ["rest of the top"] if counts[name]]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += ["Overflow by place, in tracks:", "", rule,
              "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                        for column in range(len(header))).rstrip() for row in rows]
    lines += [rule, ""]
    lines += ["The router's own table over the whole die: total overflow "
              f"{router['Total'][3]:,}, usage {router['Total'][2]}; by layer "
              + ", ".join(f"{layer} {router[layer][3]:,}" for layer in LAYERS if layer in router) + "."]
    report = "\n".join(lines) + "\n"
    with open(args.rst, "w") as handle:
        handle.write(report)

    with open(args.overflow, "w") as handle:
        handle.write("layer\tx0_um\ty0_um\tx1_um\ty1_um\tcapacity\tusage\tarea\n")
        for area, cells in (("own", own), ("masked", hidden)):
            for cell in sorted(cells, key=lambda item: (item["layer"], item["box"][1], item["box"][0])):
                if cell["overflow"] > 0:
                    x, y = (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2
                    where = "band" if area == "own" and inside(args.band, x, y) else area
                    handle.write("\t".join([cell["layer"]] + [f"{value:g}" for value in cell["box"]]
                                           + [str(cell["capacity"]), str(cell["usage"]), where]) + "\n")
    picture(args.picture, die, blocks, args.mask, args.band, own, args.width)
    print(report, end="")


if __name__ == "__main__":
    main()
