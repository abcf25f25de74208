#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r'^sg13g2_(sdf|df|dl|slgcp|lgcp)')


class Failure(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not units or not components or not nets:
        raise Failure('%s has no UNITS, COMPONENTS or NETS section' % path)
    scale = float(units.group(1))
    cells = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        if not place:
            continue
        if master not in sizes:
            raise Failure('%s is a %s, which no view holds' % (name, master))
        width, height = sizes[master]
        if place.group(3) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        cells[name] = (master, int(place.group(1)) / scale + width / 2, int(place.group(2)) / scale + height / 2)
    leaves = []
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);', nets.group(1), re.M | re.S):
        name, rest = match.groups()
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest.split('+ ROUTED')[0])
        sinks = [cell for cell, pin in pins if pin == 'CLK' and cell in cells and REGISTER.match(cells[cell][0])]
        drivers = [cell for cell, pin in pins if pin in ('X', 'Y', 'GCLK') and cell in cells]
        if sinks and len(drivers) == 1 and '+ USE CLOCK' in rest:
            leaves.append((name, drivers[0], sinks))
    if not leaves:
        raise Failure('%s has no clock net that drives registers' % path)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description='distance from each clocked register to its leaf')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--limit', type=float, default=50.0, help='um, Manhattan between cell centres')
    parser.add_argument('--nets', default='', help='only leaf nets whose names match this expression')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        cells, leaves = read_layout(args.def_path, read_sizes(args.lef))
        leaves = [leaf for leaf in leaves if re.search(args.nets, leaf[0])]
        if not leaves:
            raise Failure('no clock leaf net matches %r' % args.nets)
    except (Failure, OSError, re.error) as error:
        print('clock reach: FAIL (%s)' % error)
        return 1

    # each register against the driver and the other registers of its leaf
    far = []
    worst = 0.0
    count = 0
    for net, driver, sinks in leaves:
        points = [(driver, cells[driver][1], cells[driver][2])] + [(s, cells[s][1], cells[s][2]) for s in sinks]
        for name, x, y in points[1:]:
            reach = min(abs(x - ox) + abs(y - oy) for other, ox, oy in points if other != name)
            count += 1
            worst = max(worst, reach)
            if reach > args.limit:
                far.append((reach, name, net, driver))
    with open(args.report, 'w') as report:
        report.write('%d leaves, %d registers, farthest %.1f um from its leaf (limit %.1f um)\n'
                     % (len(leaves), count, worst, args.limit))
        for reach, name, net, driver in sorted(far, reverse=True):
            report.write('%8.1f um  %s on %s (driver %s)\n' % (reach, name, net, driver))
    if far:
        print('clock reach: FAIL (%d of %d registers farther than %.1f um from their leaf, farthest %.1f um, %s)'
              % (len(far), count, args.limit, worst, args.report))
        return 1
    print('clock reach: PASS (%d registers on %d leaves, farthest %.1f um, %s)' % (count, len(leaves), worst, args.report))
    return 0


if __name__ == '__main__':
    sys.exit(main())
