#!/usr/bin/env python3
import argparse
import re
import sys


def tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0]
            yield from line.split()


def read_lef(paths):
    sizes = {}
    classes = {}
    layers = []
    for path in paths:
        stream = tokens(path)
        macro = None
        for word in stream:
            if word == 'PROPERTYDEFINITIONS':
                for inner in stream:
                    if inner == 'END' and next(stream) == 'PROPERTYDEFINITIONS':
                        break
            elif word == 'LAYER' and macro is None:
                name = next(stream)
                kind = None
                for inner in stream:
                    if inner == 'TYPE':
                        kind = next(stream).rstrip(';')
                    if inner == 'END':
                        if next(stream) == name:
                            break
                if kind == 'ROUTING':
                    layers.append(name)
            elif word == 'MACRO':
                macro = next(stream)
            elif word == 'CLASS' and macro:
                classes[macro] = next(stream).rstrip(';')
            elif word == 'SIZE' and macro:
                width = float(next(stream))
                next(stream)
                height = float(next(stream).rstrip(';'))
                sizes[macro] = (width, height)
            elif word == 'END' and macro:
                if next(stream) == macro:
                    macro = None
    return sizes, classes, layers


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'blockages': [], 'die': None}
    text = open(path).read()
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    area = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    design['die'] = tuple(int(value) / units for value in area.groups())

    section = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)END COMPONENTS', text, re.S)
    for entry in section.group(1).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        name, master = words[1].replace('\\', ''), words[2]
        place = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design['components'][name] = (master, location)

    section = re.search(r'\nPINS\s+\d+\s*;(.*?)END PINS', text, re.S)
    if section:
        for entry in section.group(1).split(';'):
            words = entry.split()
            if len(words) < 2 or words[0] != '-':
                continue
            name = words[1]
            layer = re.search(r'\+\s+LAYER\s+(\S+)', entry)
            place = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
            design['pins'][name] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    section = re.search(r'\nNETS\s+\d+\s*;(.*?)END NETS', text, re.S)
    if section:
        for entry in section.group(1).split(';'):
            words = entry.split()
            if len(words) < 2 or words[0] != '-':
                continue
            links = [(a.replace('\\', ''), b.replace('\\', '')) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0])]
            design['nets'][words[1]] = links

    section = re.search(r'\nBLOCKAGES\s+\d+\s*;(.*?)END BLOCKAGES', text, re.S)
    if section:
        for entry in section.group(1).split(';'):
            words = entry.split()
            if not words or words[0] != '-':
                continue
            kind = words[1]
            layer = re.search(r'LAYER\s+(\S+)', entry)
            for box in re.findall(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry):
                design['blockages'].append(
                    (kind, layer.group(1) if layer else None, tuple(int(v) / units for v in box)))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r'\s*set\s+(\w+)\s+(.*)$', line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def footprint(location, size):
    x, y, orient = location
    width, height = size
    if orient in ('R90', 'R270', 'MXR90', 'MYR90'):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] - 1e-3 and a[1] >= b[1] - 1e-3 and a[2] <= b[2] + 1e-3 and a[3] <= b[3] + 1e-3


def pin_side(position, die, tolerance=1.0):
    x, y = position
    if abs(y - die[1]) < tolerance:
        return 'bottom'
    if abs(y - die[3]) < tolerance:
        return 'top'
    if abs(x - die[0]) < tolerance:
        return 'left'
    if abs(x - die[2]) < tolerance:
        return 'right'
    return 'inside'


def pe_pin(name):
    found = re.match(r'pe_(drv_fire|drv_data|drv_vern|stb_fire|stb_vern|cmp)\[(\d+)\]$', name)
    if not found:
        return None
    width = {'drv_fire': 1, 'stb_fire': 1, 'drv_data': 2, 'drv_vern': 6, 'stb_vern': 6, 'cmp': 4}
    return int(found.group(2)) // width[found.group(1)]


def expected_side(level, name):
    base = name.split('[')[0]
    if base.startswith('pe_'):
        return 'bottom'
    if level == 'wce_pgroup':
        return 'top'
    if base in ('clk_fast', 'rst_n') or base.startswith('seq_'):
        return 'left'
    return 'top'


def trace_chains(design, classes):
    loads_of = {}
    net_of = {}
    for net, links in design['nets'].items():
        for link in links:
            loads_of.setdefault(net, []).append(link)
            net_of[link] = net

    def next_stages(net, index):
        # scan inputs reached from a net through buffers and inverters only
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for load, load_pin in loads_of.get(current, []):
                master = design['components'].get(load, ('', None))[0]
                if load == 'PIN' and load_pin == 'scan_out[%d]' % index:
                    found.append(('PIN', load_pin))
                elif load_pin == 'SCD' or (load_pin == 'D' and 'dllrq' in master):
                    found.append((load, load_pin))
                elif classes.get(master) == 'BLOCK' and load_pin.startswith('scan_in['):
                    found.append((load, load_pin))
                elif load_pin == 'A' and re.match(r'sg13g2_(buf|dlygate|inv)_', master):
                    output = net_of.get((load, 'X')) or net_of.get((load, 'Y'))
                    if output:
                        pending.append(output)
        return found

    chains = {}
    for net, links in design['nets'].items():
        for instance, pin in links:
            if instance != 'PIN' or not pin.startswith('scan_in['):
                continue
            index = int(re.search(r'\[(\d+)\]', pin).group(1))
            members = []
            current = net
            closed = False
            while current is not None and len(members) <= len(design['components']):
                stages = next_stages(current, index)
                if len(stages) != 1:
                    break
                instance_next, pin_next = stages[0]
                if instance_next == 'PIN':
                    closed = True
                    break
                members.append(instance_next)
                if pin_next.startswith('scan_in['):
                    current = net_of.get((instance_next, pin_next.replace('scan_in', 'scan_out')))
                else:
                    current = net_of.get((instance_next, 'Q'))
            chains[index] = (members, closed)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--settings', required=True)
    parser.add_argument('--level', required=True, choices=['wce_pgroup', 'wce_top'])
    parser.add_argument('--max-utilization', type=float, default=52.0)
    parser.add_argument('--chains', type=int, default=4)
    arguments = parser.parse_args()

    sizes, classes, layers = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    die = design['die']
    faults = []
    notes = []

    def fault(text):
        faults.append(text)

    # every component placed and known
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    for name, (master, location) in design['components'].items():
        if master not in sizes:
            fault('unknown master %s of %s' % (master, name))
            continue
        if location is None:
            fault('unplaced component %s' % name)
            continue
        box = footprint(location, sizes[master])
        if not inside(box, die):
            fault('component %s outside the die' % name)
        width, height = sizes[master]
        if classes.get(master) == 'BLOCK':
            macro_area += width * height
            macros.append((name, master, location, box))
        elif classes.get(master) == 'CORE':
            cell_area += width * height
    if not design['components']:
        fault('no components in the layout')

    # utilization
    core = [float(value) for value in settings['core'].strip('{}').split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if arguments.level == 'wce_pgroup':
        utilization = 100.0 * (cell_area + macro_area) / core_area
        notes.append('utilization %.1f%% (cells %.0f um2, RAMs %.0f um2, core %.0f um2)' % (
            utilization, cell_area, macro_area, core_area))
        if utilization > arguments.max_utilization:
            fault('utilization %.1f%% over %.1f%%' % (utilization, arguments.max_utilization))

    # macros: overlap, orientation, placement
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first[3], second[3]):
                fault('macros %s and %s overlap' % (first[0], second[0]))
    rams = sorted([m for m in macros if m[1].startswith('RM_IHPSG13')], key=lambda m: m[3][1])
    if arguments.level == 'wce_pgroup':
        if len(rams) != 4:
            fault('%d table RAMs, expected 4' % len(rams))
        orients = [m[2][2] for m in rams]
        if orients != ['R0', 'MX', 'R0', 'MX'] and orients != ['N', 'FS', 'N', 'FS']:
            fault('table RAM orientations %s, expected back-to-back pairs R0 MX R0 MX' % orients)
        for name, master, location, box in rams:
            if abs(box[2] - core[2]) > 3.0:
                fault('table RAM %s is not flush with the east edge (%.2f against %.2f)' % (name, box[2], core[2]))
    else:
        if len(rams) != 2:
            fault('%d log RAMs, expected 2' % len(rams))
        for name, master, location, box in rams:
            if location[2] not in ('R0', 'N'):
                fault('log RAM %s orientation %s, pins must face south (R0)' % (name, location[2]))
        blocks = sorted([m for m in macros if m[1] == 'wce_pgroup'], key=lambda m: m[3][0])
        if len(blocks) != 4:
            fault('%d partitions, expected 4' % len(blocks))
        for left, right in zip(blocks, blocks[1:]):
            channel = right[3][0] - left[3][2]
            notes.append('channel %s to %s %.2f um' % (left[0], right[0], channel))
            if channel > 30.0 + 1e-3:
                fault('channel between %s and %s is %.2f um, over 30 um' % (left[0], right[0], channel))
        for name, master, location, box in blocks:
            if location[2] not in ('R0', 'N'):
                fault('partition %s orientation %s' % (name, location[2]))

    # keep-out
    if 'keepout' in settings:
        keepout = tuple(float(value) for value in settings['keepout'].strip('{}').split())
        for name, (master, location) in design['components'].items():
            if location and master in sizes and overlaps(footprint(location, sizes[master]), keepout):
                fault('component %s in the keep-out' % name)
        for name, (layer, position) in design['pins'].items():
            if position and keepout[0] <= position[0] <= keepout[2] and keepout[1] <= position[1] <= keepout[3]:
                fault('pin %s in the keep-out' % name)
        covered = {layer for kind, layer, box in design['blockages'] if kind == 'LAYER' and inside(keepout, box)}
        placement = any(kind == 'PLACEMENT' and inside(keepout, box) for kind, layer, box in design['blockages'])
        if not placement:
            fault('keep-out has no placement blockage')
        for layer in layers:
            if layer not in covered:
                fault('keep-out has no routing blockage on %s' % layer)
    elif arguments.level == 'wce_top':
        fault('settings name no keep-out')

    # pins: side, order, layers
    allowed = layers[:layers.index('Metal5') + 1] if arguments.level == 'wce_pgroup' else layers[:layers.index('TopMetal1') + 1]
    pe_positions = {}
    for name, (layer, position) in design['pins'].items():
        if name in ('VDD', 'VSS') or position is None:
            if position is None and name not in ('VDD', 'VSS'):
                fault('pin %s not placed' % name)
            continue
        if layer not in allowed:
            fault('pin %s on %s, above the level\'s routing layers' % (name, layer))
        side = pin_side(position, die)
        if side != expected_side(arguments.level, name):
            fault('pin %s on the %s edge, expected %s' % (name, side, expected_side(arguments.level, name)))
        pin = pe_pin(name)
        if pin is not None:
            pe_positions.setdefault(pin, []).append(position[0])
    for pin in sorted(pe_positions):
        if pin + 1 in pe_positions and max(pe_positions[pin]) >= min(pe_positions[pin + 1]):
            fault('pe ports of pin %d are not all west of pin %d' % (pin, pin + 1))
    expected_pins = 16 if arguments.level == 'wce_pgroup' else 64
    if sorted(pe_positions) != list(range(expected_pins)):
        fault('pe ports found for %d pins, expected %d' % (len(pe_positions), expected_pins))
    for pin, positions in pe_positions.items():
        if len(positions) != 20:
            fault('pin %d has %d pe ports, expected 20' % (pin, len(positions)))

    # routing layers in the settings
    top_signal = settings.get('signal_layers', '').split('-')[-1]
    wanted = 'Metal5' if arguments.level == 'wce_pgroup' else 'TopMetal1'
    if top_signal != wanted:
        fault('signal layers end at %r, expected %s' % (top_signal, wanted))
    if settings.get('supply_pin_layers', '').strip('{}') != 'TopMetal1':
        fault('supply pins are not on TopMetal1')

    # scan chains
    chains = trace_chains(design, classes)
    blocks_by_name = {name for name, (master, location) in design['components'].items()
                      if classes.get(master) == 'BLOCK' and not master.startswith('RM_IHPSG13')}
    flops = {name for name, (master, location) in design['components'].items()
             if re.match(r'sg13g2_s?df', master)}
    plain = {name for name in flops if not design['components'][name][0].startswith('sg13g2_sdf')}
    if plain:
        fault('%d registers are not scan flops (e.g. %s)' % (len(plain), sorted(plain)[0]))
    stitched = set()
    for index in sorted(chains):
        members, closed = chains[index]
        notes.append('chain %d: %d cells%s' % (index, len(members), '' if closed else ', open'))
        if not closed:
            fault('chain %d does not reach scan_out[%d]' % (index, index))
        stitched.update(members)
    own = [index for index in chains if not any(m in blocks_by_name for m in chains[index][0])]
    if len(own) != arguments.chains:
        fault('%d scan chains of the level itself, expected %d' % (len(own), arguments.chains))
    # spare flip-flops are placed after stitching and join a chain only when a fix uses them
    spares = {name for name in flops - stitched if name.startswith('spare_')}
    if spares:
        notes.append('%d spare flip-flops on no chain' % len(spares))
    missing = flops - stitched - spares
    if missing:
        fault('%d scan flops on no chain (e.g. %s)' % (len(missing), sorted(missing)[0]))

    for line in notes:
        print('note: ' + line)
    for line in faults:
        print('FAIL: ' + line)
    print('floorplan check %s: %s (%d faults)' % (arguments.level, 'FAIL' if faults else 'PASS', len(faults)))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
