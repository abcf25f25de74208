#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

GRID = 20.0
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
LOWER_LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3']
TIE_NET = re.compile(r'^spare_\d+_tie_\d+_net$')


class Failure(Exception):
    pass


def strip_comments(path):
    with open(path) as handle:
        return '\n'.join(line.split('#', 1)[0] for line in handle)


def number(text, where):
    try:
        return float(text.rstrip(';'))
    except ValueError:
        raise Failure('%s: %r is not a number' % (where, text))


# technology and cell views
def read_shapes(body, where):
    words = body.replace(';', ' ; ').split()
    shapes = []
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == 'LAYER':
            layer = words[index + 1]
            index += 2
        elif word == 'RECT':
            index += 1
            if words[index] == 'MASK':
                index += 2
            values = [number(value, where) for value in words[index:index + 4]]
            if layer is None:
                raise Failure('%s: RECT before any LAYER' % where)
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
            index += 4
        elif word in ('POLYGON', 'VIA'):
            raise Failure('%s: %s shapes are not read' % (where, word))
        else:
            index += 1
    return shapes


def spacing_rule(body):
    rule = {'spacing': None, 'lengths': [0.0], 'rows': []}
    for statement in body.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'SPACING' and len(words) == 2:
            rule['spacing'] = float(words[1])
        elif words[0] == 'SPACINGTABLE':
            lengths = []
            rows = []
            index = 2
            while index < len(words) and words[index] != 'WIDTH':
                lengths.append(float(words[index]))
                index += 1
            while index < len(words):
                width = float(words[index + 1])
                values = [float(value) for value in words[index + 2:index + 2 + len(lengths)]]
                rows.append((width, values))
                index += 2 + len(lengths)
            rule['lengths'] = lengths
            rule['rows'] = rows
    return rule


def read_lefs(paths):
    tech = {'order': [], 'layers': {}, 'vias': {}, 'macros': {}}
    for path in paths:
        text = strip_comments(path)
        for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            name, body = match.groups()
            fields = {}
            for statement in body.split(';'):
                words = statement.split()
                if len(words) >= 2 and words[0] in ('TYPE', 'DIRECTION', 'PITCH', 'OFFSET', 'WIDTH'):
                    fields[words[0]] = words[1]
            layer = {'type': fields.get('TYPE', ''), 'direction': fields.get('DIRECTION', ''),
                     'width': float(fields.get('WIDTH', 0)), 'pitch': float(fields.get('PITCH', 0))}
            layer.update(spacing_rule(body))
            if name not in tech['layers']:
                tech['order'].append(name)
            tech['layers'][name] = layer
        for match in re.finditer(r'^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S | re.I):
            name, body = match.groups()
            tech['vias'][name] = read_shapes(body, '%s: via %s' % (path, name))
        for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            name, body = match.groups()
            where = '%s: macro %s' % (path, name)
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            if size is None:
                raise Failure('%s has no SIZE' % where)
            origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', body, re.M)
            macro = {'size': (float(size.group(1)), float(size.group(2))),
                     'origin': (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                     'pins': {}, 'obs': []}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r'^\s*DIRECTION\s+(\S+)\s*;', pin_body, re.M)
                use = re.search(r'^\s*USE\s+(\S+)\s*;', pin_body, re.M)
                shapes = []
                for port in re.finditer(r'^\s*PORT\s*$(.*?)^\s*END\s*$', pin_body, re.M | re.S):
                    shapes += read_shapes(port.group(1), '%s pin %s' % (where, pin_name))
                macro['pins'][pin_name] = {'direction': direction.group(1) if direction else 'INPUT',
                                           'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
            for obs in re.finditer(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S):
                macro['obs'] += read_shapes(obs.group(1), '%s OBS' % where)
            tech['macros'][name] = macro
    for name in LOWER_LAYERS:
        if name not in tech['layers']:
            raise Failure('layer %s is in no LEF' % name)
    return tech


def transform(rect, place, orient, size):
    x0, y0 = place
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == 'N':
        box = (x1, y1, x2, y2)
    elif orient == 'S':
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == 'FN':
        box = (width - x2, y1, width - x1, y2)
    elif orient == 'FS':
        box = (x1, height - y2, x2, height - y1)
    else:
        raise Failure('orientation %s of a cell is not read' % orient)
    return (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])


def via_bottom_top(tech, shapes):
    levels = sorted({tech['order'].index(layer) for layer, _ in shapes
                     if tech['layers'].get(layer, {}).get('type') == 'ROUTING'})
    return tech['order'][levels[0]], tech['order'][levels[-1]]


# layout
class Layout:
    def __init__(self, tech, windows):
        self.tech = tech
        self.windows = windows
        self.grid = collections.defaultdict(list)
        for index, window in enumerate(windows):
            for key in self.keys(window['window']):
                self.grid[key].append(index)
        self.shapes = [[] for _ in windows]

    @staticmethod
    def keys(box):
        for i in range(int(math.floor(box[0] / GRID)), int(math.floor(box[2] / GRID)) + 1):
            for j in range(int(math.floor(box[1] / GRID)), int(math.floor(box[3] / GRID)) + 1):
                yield (i, j)

    def add(self, layer, box, kind, owner, net):
        if layer not in LOWER_LAYERS:
            return
        if (box[2] - box[0]) / GRID * (box[3] - box[1]) / GRID > 400:
            candidates = range(len(self.windows))
        else:
            candidates = {index for key in self.keys(box) for index in self.grid.get(key, ())}
        for index in candidates:
            window = self.windows[index]['window']
            if box[0] <= window[2] and window[0] <= box[2] and box[1] <= window[3] and window[1] <= box[3]:
                self.shapes[index].append({'layer': layer, 'box': box, 'kind': kind, 'owner': owner, 'net': net})


def def_sections(path):
    sections = {}
    header = []
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ('VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS'):
                name = words[0]
                lines = []
            elif name is not None and words[0] == 'END' and len(words) > 1 and words[1] == name:
                sections[name] = lines
                name = None
            elif name is not None:
                lines.append(line)
            else:
                header.append(words)
    if name is not None:
        raise Failure('%s: section %s has no END' % (path, name))
    return header, sections


def statements(lines):
    text = ' '.join(lines).replace(';', ' ; ')
    words = []
    for word in text.split():
        if word == ';':
            if words:
                yield words
            words = []
        else:
            words.append(word)
    if words:
        raise Failure('a DEF statement has no closing ;: %s' % ' '.join(words[:8]))


def generated_via(words, units, where):
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == '+':
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != '+':
                end += 1
            fields[key] = words[index + 2:end]
            index = end
        else:
            index += 1
    if 'RECT' in ' '.join(words) or 'POLYGON' in words:
        raise Failure('%s: fixed DEF vias are not read' % where)
    for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
        if key not in fields:
            raise Failure('%s: no %s' % (where, key))
    cut_x, cut_y = [float(value) / units for value in fields['CUTSIZE']]
    bottom, cut, top = fields['LAYERS']
    space_x, space_y = [float(value) / units for value in fields['CUTSPACING']]
    below_x, below_y, above_x, above_y = [float(value) / units for value in fields['ENCLOSURE']]
    rows, columns = [int(value) for value in fields.get('ROWCOL', ['1', '1'])]
    origin_x, origin_y = [float(value) / units for value in fields.get('ORIGIN', ['0', '0'])]
    offsets = [float(value) / units for value in fields.get('OFFSET', ['0', '0', '0', '0'])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2
    shapes = [(bottom, (left - below_x + offsets[0], low - below_y + offsets[1],
                        left + width + below_x + offsets[0], low + height + below_y + offsets[1])),
              (top, (left - above_x + offsets[2], low - above_y + offsets[3],
                     left + width + above_x + offsets[2], low + height + above_y + offsets[3]))]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


def read_wiring(layout, words, start, units, net, special, where):
    tech = layout.tech
    index = start
    layer = None
    width = 0.0
    last = None
    kind = 'wire'
    while index < len(words):
        word = words[index]
        if word == '+':
            key = words[index + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index += 2
                layer, width, index = path_start(tech, words, index, special, units, where)
                last = None
                kind = 'wire'
            elif key == 'SHAPE':
                kind = words[index + 2].lower()
                index += 3
            elif key in ('MASK', 'STYLE'):
                index += 3
            else:
                return index
        elif word == 'NEW':
            index += 1
            layer, width, index = path_start(tech, words, index, special, units, where)
            last = None
            kind = 'wire'
        elif word == '(':
            close = words.index(')', index)
            values = words[index + 1:close]
            x = last[0] if values[0] == '*' else float(values[0]) / units
            y = last[1] if values[1] == '*' else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else width / 2
            if last is not None:
                half = width / 2
                if x == last[0]:
                    low, high = sorted([(last[1], last[2]), (y, extension)])
                    box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                elif y == last[1]:
                    low, high = sorted([(last[0], last[2]), (x, extension)])
                    box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                else:
                    raise Failure('%s: net %s has a diagonal wire' % (where, net))
                layout.add(layer, box, 'rail' if kind == 'followpin' else kind, net, net)
            last = (x, y, extension)
            index = close + 1
        elif word == 'RECT':
            values = [float(value) / units for value in words[index + 2:index + 6]]
            if last is None:
                raise Failure('%s: net %s has a RECT with no point' % (where, net))
            layout.add(layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]),
                       'patch', net, net)
            index += 7
        elif word == 'VIRTUAL':
            close = words.index(')', index)
            values = words[index + 2:close]
            last = (last[0] if values[0] == '*' else float(values[0]) / units,
                    last[1] if values[1] == '*' else float(values[1]) / units, width / 2)
            index = close + 1
        elif word == 'MASK':
            index += 2
        elif word in tech['vias']:
            if last is None:
                raise Failure('%s: net %s has a via with no point' % (where, net))
            shapes = tech['vias'][word]
            for via_layer, box in shapes:
                layout.add(via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                           'via stack' if special else 'via', net, net)
            bottom, top = via_bottom_top(tech, shapes)
            layer = top if layer == bottom else bottom
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
        else:
            raise Failure('%s: net %s: %r is not read' % (where, net, word))
    return index


def path_start(tech, words, index, special, units, where):
    layer = words[index]
    if layer not in tech['layers']:
        raise Failure('%s: layer %s is in no LEF' % (where, layer))
    index += 1
    width = tech['layers'][layer]['width']
    if special:
        width = float(words[index]) / units
        index += 1
    return layer, width, index


def read_nets(layout, lines, units, special, pin_nets):
    where = 'SPECIALNETS' if special else 'NETS'
    for words in statements(lines):
        if words[0] != '-':
            continue
        net = words[1]
        index = 2
        while index < len(words) and words[index] == '(':
            close = words.index(')', index)
            instance, pin = words[index + 1], words[index + 2]
            if not special and instance != 'PIN':
                pin_nets[(instance, pin)] = net
            index = close + 1
        while index < len(words):
            if words[index] == '+' and words[index + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index = read_wiring(layout, words, index, units, net, special, where)
            else:
                index += 1


def read_layout(def_path, tech, pattern):
    header, sections = def_sections(def_path)
    units = None
    tracks = {}
    for words in header:
        if words[0] == 'UNITS':
            units = float(words[3])
        elif words[0] == 'TRACKS':
            start, count, step = float(words[2]), int(words[4]), float(words[6])
            if units is None:
                raise Failure('%s: TRACKS before UNITS' % def_path)
            start, step = start / units, step / units
            for layer in words[8:words.index(';')]:
                tracks.setdefault(layer, {})[words[1]] = (start, count, step)
    if units is None:
        raise Failure('%s has no UNITS' % def_path)
    for layer, axis in (('Metal1', 'Y'), ('Metal2', 'X'), ('Metal3', 'Y')):
        if axis not in tracks.get(layer, {}):
            raise Failure('%s has no %s tracks of %s' % (def_path, axis, layer))
    for section in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
        if section not in sections:
            raise Failure('%s has no %s section' % (def_path, section))
    for words in statements(sections.get('VIAS', [])):
        if words[0] == '-':
            tech['vias'][words[1]] = generated_via(words[2:], units, '%s: via %s' % (def_path, words[1]))

    instances = {}
    for words in statements(sections['COMPONENTS']):
        if words[0] != '-':
            continue
        name, master = words[1], words[2]
        if master not in tech['macros']:
            raise Failure('%s %s: cell %s is in no LEF' % (def_path, name, master))
        place = None
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER'):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        if place is None:
            raise Failure('%s %s: not placed' % (def_path, name))
        instances[name] = (master, place)

    spares = sorted((name for name in instances if pattern.match(name)), key=spare_key)
    if not spares:
        raise Failure('%s: no instance matches %s' % (def_path, pattern.pattern))
    return units, tracks, instances, spares, sections


def spare_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def cell_shapes(tech, master, place):
    macro = tech['macros'][master]
    x0, y0, orient = place
    origin = macro['origin']
    located = (x0 + origin[0], y0 + origin[1])
    for pin_name, pin in macro['pins'].items():
        for layer, rect in pin['shapes']:
            yield pin_name, pin['use'], layer, transform(rect, located, orient, macro['size'])
    for layer, rect in macro['obs']:
        yield None, 'OBS', layer, transform(rect, located, orient, macro['size'])


def cell_box(tech, master, place):
    macro = tech['macros'][master]
    x0, y0, orient = place
    width, height = macro['size']
    return (x0, y0, x0 + width, y0 + height)


# geometry
def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def required_spacing(layer, first, second):
    if not layer['rows']:
        return layer['spacing'] or 0.0
    width = max(min(first[2] - first[0], first[3] - first[1]), min(second[2] - second[0], second[3] - second[1]))
    run = max(min(first[2], second[2]) - max(first[0], second[0]), min(first[3], second[3]) - max(first[1], second[1]))
    row = [values for limit, values in layer['rows'] if width >= limit - 1e-9][-1]
    column = [index for index, length in enumerate(layer['lengths']) if run >= length - 1e-9]
    return row[column[-1] if column else 0]


def inside_union(box, rects):
    pieces = [box]
    for rect in rects:
        rest = []
        for piece in pieces:
            if not overlaps(piece, rect):
                rest.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if x1 < rect[0]:
                rest.append((x1, y1, rect[0], y2))
            if rect[2] < x2:
                rest.append((rect[2], y1, x2, y2))
            low, high = max(x1, rect[0]), min(x2, rect[2])
            if y1 < rect[1]:
                rest.append((low, y1, high, rect[1]))
            if rect[3] < y2:
                rest.append((low, rect[3], high, y2))
        pieces = [piece for piece in rest if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]
    return not pieces


def track_lines(tracks, layer, axis, low, high):
    start, count, step = tracks[layer][axis]
    first = max(0, int(math.ceil((low - start) / step - 1e-9)))
    values = []
    index = first
    while index < count and start + index * step <= high + 1e-9:
        values.append(round(start + index * step, 4))
        index += 1
    return values


def shifted(shapes, x, y):
    return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in shapes]


def blockers(tech, placed, others):
    found = []
    for layer, box in placed:
        rule = tech['layers'][layer]
        for shape in others.get(layer, ()):
            if overlaps(box, shape['box']) or gap(box, shape['box']) < required_spacing(rule, box, shape['box']) - 1e-9:
                found.append(shape)
    return found


def label(shape):
    return '%s %s %s' % (shape['layer'], shape['kind'], shape['owner'])


def shape_class(shape):
    if shape['net'] in ('VDD', 'VSS') or shape['kind'] in ('rail', 'stripe', 'via stack', 'cell supply'):
        return 'supply'
    if shape['kind'] == 'blockage':
        return 'blockage'
    if shape['kind'] in ('cell obstruction', 'cell pin'):
        return 'cell'
    if shape['net'] is not None and TIE_NET.match(shape['net']):
        return 'spare tie net'
    return 'signal net'


# access of one output pin
def analyse(tech, tracks, pin, shapes):
    rects = pin['rects']
    box = pin['box']
    window = pin['window']
    others = collections.defaultdict(list)
    for shape in shapes:
        if shape['net'] is not None and shape['net'] == pin['net']:
            continue
        if shape['owner'] == pin['label']:
            continue
        others[shape['layer']].append(shape)
    enclosure = 0.01
    via1 = [(name, shapes_) for name, shapes_ in sorted(tech['vias'].items())
            if [layer for layer, _ in shapes_].count('Via1') == 1 and {layer for layer, _ in shapes_} == {'Metal1', 'Via1', 'Metal2'}]
    via2 = [(name, shapes_) for name, shapes_ in sorted(tech['vias'].items())
            if [layer for layer, _ in shapes_].count('Via2') == 1 and {layer for layer, _ in shapes_} == {'Metal2', 'Via2', 'Metal3'}]
    if not via1 or not via2:
        raise Failure('the LEFs hold no single-cut Via1 or Via2')

    xs = set()
    ys = set()
    for rect in rects:
        xs.add(round((rect[0] + rect[2]) / 2, 4))
        ys.add(round((rect[1] + rect[3]) / 2, 4))
    for value in track_lines(tracks, 'Metal2', 'X', box[0], box[2]):
        xs.update({value, round(value + tracks['Metal2']['X'][2] / 2, 4), round(value - tracks['Metal2']['X'][2] / 2, 4)})
    for value in track_lines(tracks, 'Metal1', 'Y', box[1], box[3]):
        ys.update({value, round(value + tracks['Metal1']['Y'][2] / 2, 4), round(value - tracks['Metal1']['Y'][2] / 2, 4)})
    on_x = set(track_lines(tracks, 'Metal2', 'X', box[0], box[2]))
    on_y = set(track_lines(tracks, 'Metal1', 'Y', box[1], box[3]))

    points = []
    for x in sorted(xs):
        for y in sorted(ys):
            cut = [shape for layer, shape in shifted(via1[0][1], x, y) if layer == 'Via1'][0]
            needed = (cut[0] - enclosure, cut[1] - enclosure, cut[2] + enclosure, cut[3] + enclosure)
            if inside_union(needed, rects):
                points.append((x, y))
    if not points:
        raise Failure('%s: no point of the pin holds a Via1 cut' % pin['label'])

    results = []
    for x, y in points:
        clean = None
        fewest = None
        for name, via in via1:
            found = blockers(tech, shifted(via, x, y), others)
            if not found:
                clean = name
                break
            if fewest is None or len(found) < len(fewest):
                fewest = found
        exits = []
        if clean is not None:
            metal2 = tech['layers']['Metal2']
            half = metal2['width'] / 2
            for direction, span in (('north', (y, window[3])), ('south', (window[1], y))):
                wire = [('Metal2', (x - half, span[0], x + half, span[1]))]
                if not blockers(tech, wire, others):
                    exits.append(direction)
            # a stub on the track to a Via2 on any Metal3 track in the box
            for track in track_lines(tracks, 'Metal3', 'Y', window[1], window[3]):
                stub = [('Metal2', (x - half, min(y, track) - half, x + half, max(y, track) + half))]
                if blockers(tech, stub, others):
                    continue
                if any(not blockers(tech, shifted(via, x, track), others) for _, via in via2):
                    exits.append('up')
                    break
        results.append({'x': x, 'y': y, 'on_track': x in on_x and y in on_y, 'via': clean,
                        'blocked_by': fewest if clean is None else [], 'exits': exits})

    # planar exits on Metal1 from each pin shape to the edge of the search box
    planar = []
    metal1 = tech['layers']['Metal1']
    half = metal1['width'] / 2
    for rect in rects:
        for y in sorted(ys):
            if y - half < rect[1] - 1e-9 or y + half > rect[3] + 1e-9:
                continue
            for direction, span in (('west', (window[0], rect[0])), ('east', (rect[2], window[2]))):
                wire = [('Metal1', (span[0], y - half, span[1], y + half))]
                if not blockers(tech, wire, others):
                    planar.append((direction, y))

    metal2_tracks = []
    metal2 = tech['layers']['Metal2']
    for x in track_lines(tracks, 'Metal2', 'X', box[0], box[2]):
        line = ('Metal2', (x - metal2['width'] / 2, box[1], x + metal2['width'] / 2, box[3]))
        taken = sorted({shape['owner'] + ' (' + shape['kind'] + ')' for shape in blockers(tech, [line], others)})
        metal2_tracks.append((x, taken))
    metal3_tracks = []
    metal3 = tech['layers']['Metal3']
    for y in track_lines(tracks, 'Metal3', 'Y', box[1], box[3]):
        line = ('Metal3', (box[0], y - metal3['width'] / 2, box[2], y + metal3['width'] / 2))
        taken = sorted({shape['owner'] + ' (' + shape['kind'] + ')' for shape in blockers(tech, [line], others)})
        metal3_tracks.append((y, taken))
    return results, metal2_tracks, metal3_tracks, others, sorted(set(planar))


def relation(shape, pin):
    if any(overlaps(shape['box'], rect) for rect in pin['rects']):
        return 'over the pin'
    return '%.3f um off' % min(gap(shape['box'], rect) for rect in pin['rects'])


def fmt_box(box):
    return '%.3f %.3f %.3f %.3f' % box


def main():
    parser = argparse.ArgumentParser(description='access to the output pins of spare cells on the lower layers')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--spares', default=r'^spare_\d+_\d+$', help='regular expression of the spare instances')
    parser.add_argument('--reach', type=float, default=1.0, help='um beyond the pin shapes that are searched')
    parser.add_argument('--output', required=True)
    parser.add_argument('--require-access', action='store_true', help='fail on any shut pin')
    args = parser.parse_args()

    try:
        tech = read_lefs(args.lef)
        pattern = re.compile(args.spares)
        units, tracks, instances, spares, sections = read_layout(args.def_path, tech, pattern)

        pins = []
        for name in spares:
            master, place = instances[name]
            macro = tech['macros'][master]
            outputs = [pin for pin, view in macro['pins'].items() if view['direction'] == 'OUTPUT']
            if not outputs:
                raise Failure('%s: cell %s has no output pin' % (name, master))
            for pin_name in outputs:
                rects = [transform(rect, (place[0] + macro['origin'][0], place[1] + macro['origin'][1]), place[2], macro['size'])
                         for layer, rect in macro['pins'][pin_name]['shapes'] if layer == 'Metal1']
                if not rects:
                    raise Failure('%s/%s: output pin of %s has no Metal1 shape' % (name, pin_name, master))
                box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
                window = (box[0] - args.reach, box[1] - args.reach, box[2] + args.reach, box[3] + args.reach)
                pins.append({'instance': name, 'pin': pin_name, 'master': master, 'place': place, 'rects': rects,
                             'box': box, 'window': window, 'label': '%s/%s' % (name, pin_name), 'net': None})
        layout = Layout(tech, pins)

        pin_nets = {}
        read_nets(layout, sections['SPECIALNETS'], units, True, pin_nets)
        read_nets(layout, sections['NETS'], units, False, pin_nets)
        for words in statements(sections.get('BLOCKAGES', [])):
            if words[:2] == ['-', 'LAYER']:
                layer = words[2]
                index = words.index('RECT')
                values = [float(words[index + offset]) / units for offset in (2, 3, 6, 7)]
                layout.add(layer, (values[0], values[1], values[2], values[3]), 'blockage', 'routing blockage', None)
        for pin in pins:
            pin['net'] = pin_nets.get((pin['instance'], pin['pin']))

        cells = collections.defaultdict(set)
        for index, pin in enumerate(pins):
            for key in Layout.keys(pin['window']):
                cells[key].add(index)
        for name, (master, place) in instances.items():
            outline = cell_box(tech, master, place)
            near = {index for key in Layout.keys(outline) for index in cells.get(key, ())}
            if not near:
                continue
            for pin_name, use, layer, rect in cell_shapes(tech, master, place):
                if use == 'OBS':
                    kind, owner, net = 'cell obstruction', '%s (%s)' % (name, master), None
                elif use in ('POWER', 'GROUND'):
                    kind, owner = 'cell supply', '%s/%s' % (name, pin_name)
                    net = 'VDD' if use == 'POWER' else 'VSS'
                else:
                    kind, owner = 'cell pin', '%s/%s' % (name, pin_name)
                    net = pin_nets.get((name, pin_name))
                for index in near:
                    if overlaps(rect, pins[index]['window']) or gap(rect, pins[index]['window']) == 0:
                        layout.shapes[index].append({'layer': layer, 'box': rect, 'kind': kind, 'owner': owner,
                                                     'net': net})
    except Failure as error:
        print('spare access: FAIL, %s' % error)
        return 1

    lines = ['Access to the output pins of the spare cells on Metal1 to Metal3 '
             '(generated by scripts/spare_access.py)', '',
             'layout %s' % args.def_path] + ['view %s' % path for path in args.lef] + [
             '',
             'An access point is a place on the pin\'s Metal1 that holds a Via1 cut with its enclosure. It is clean when',
             'one of the single-cut Via1 vias fits there with every Metal1, Via1 and Metal2 shape of another net or of',
             'the cell\'s own supply and obstructions at the spacing of the technology LEF. Its exits are a Metal2 wire',
             'on its track to the edge of the search box (north, south) or a Metal2 stub on the track to a single-cut',
             'Via2 on a Metal3 track (up). The search box is the pin widened by %.2f um. A Metal2 track over the pin is' % args.reach,
             'taken where a shape of another net lies within the spacing of a wire of default width on it, over the',
             'pin\'s height; a Metal3 track likewise over the pin\'s width. Wiring and cells are those of the layout;',
             'the router\'s guards are not.', '']

    kinds = collections.OrderedDict()
    records = []
    try:
        for index, pin in enumerate(pins):
            results, metal2_tracks, metal3_tracks, others, planar = analyse(tech, tracks, pin, layout.shapes[index])
            clean = [result for result in results if result['via'] is not None]
            usable = [result for result in clean if result['exits']]
            blame = collections.Counter()
            classes = collections.Counter()
            for result in results:
                if result['via'] is None:
                    found = {label(shape): shape for shape in result['blocked_by']}
                    for name, shape in found.items():
                        blame[name] += 1
                    for name in {'%s %s' % (shape['layer'], shape_class(shape)) for shape in found.values()}:
                        classes[name] += 1
            record = {'pin': pin, 'results': results, 'clean': clean, 'usable': usable,
                      'on_track': [result for result in usable if result['on_track']],
                      'metal2_tracks': metal2_tracks, 'metal3_tracks': metal3_tracks, 'others': others,
                      'planar': planar, 'blame': blame, 'classes': classes,
                      'shut': not clean}
            records.append(record)
            kinds.setdefault((pin['master'], pin['pin']), []).append(record)
    except Failure as error:
        print('spare access: FAIL, %s' % error)
        return 1

    def span(values):
        return '%d-%d' % (min(values), max(values))

    lines += ['Summary by cell and output pin', '',
              '%-18s %-4s %6s %8s %8s %8s %8s %8s %8s %6s' % (
                  'cell', 'pin', 'spares', 'M2', 'points', 'clean', 'exits', 'M1', 'M2 over', 'shut'),
              '%-18s %-4s %6s %8s %8s %8s %8s %8s %8s %6s' % (
                  '', '', '', 'tracks', '', '', '', 'planar', 'taken', '')]
    for (master, pin_name), group in sorted(kinds.items()):
        lines.append('%-18s %-4s %6d %8s %8s %8s %8s %8s %8d %6d' % (
            master, pin_name, len(group), span([len(r['metal2_tracks']) for r in group]),
            span([len(r['results']) for r in group]), span([len(r['clean']) for r in group]),
            span([len(r['usable']) for r in group]), span([len(r['planar']) for r in group]),
            sum(1 for r in group if r['metal2_tracks'] and all(taken for _, taken in r['metal2_tracks'])),
            sum(1 for r in group if r['shut'])))
    lines += ['',
              'M2 tracks: Metal2 tracks over the pin. points, clean, exits: access points, clean ones, clean ones with',
              'an exit. M1 planar: Metal1 exits from the pin to the edge of the search box. M2 over taken: pins whose',
              'every Metal2 track over the pin is taken somewhere over the pin\'s height. shut: pins with no clean',
              'access point, the router\'s missing access. Metal1 planar exits are listed but do not count as access,',
              'because the router reached no shut pin through them (run r28).', '']

    lines += ['Own shapes of each cell within reach of its output pin (cell coordinates, orientation N)', '']
    for (master, pin_name), group in sorted(kinds.items()):
        macro = tech['macros'][master]
        pin_rects = [rect for layer, rect in macro['pins'][pin_name]['shapes'] if layer == 'Metal1']
        lines.append('%s %s: pin %s' % (master, pin_name, '; '.join(fmt_box(rect) for rect in pin_rects)))
        own = [(layer, view['use'].lower(), other, rect) for other, view in sorted(macro['pins'].items())
               if other != pin_name for layer, rect in view['shapes']]
        own += [(layer, 'obs', '', rect) for layer, rect in macro['obs']]
        for layer, use, other, rect in own:
            distance = min(gap(rect, pin_rect) for pin_rect in pin_rects)
            if distance <= args.reach and layer in LOWER_LAYERS:
                lines.append('  %-7s %-6s %-6s %-30s %.3f um off' % (layer, use, other, fmt_box(rect), distance))
        cell_x = set()
        for record in group:
            x0, orient = record['pin']['place'][0], record['pin']['place'][2]
            for x, _ in record['metal2_tracks']:
                cell_x.add(round(x - x0 if orient in ('N', 'FS') else macro['size'][0] - (x - x0), 3))
        lines.append('  Metal2 tracks over the pin at cell x %s' % ', '.join('%.2f' % x for x in sorted(cell_x)))
        lines.append('')

    lines += ['Each spare output pin', '',
              'points: access points, clean ones, clean ones with an exit, and those on a Metal2 and a Metal1 track;',
              'M1 planar: Metal1 exits; M2, M3: the tracks over the pin and what takes them; then every shape of',
              'another cell or net on Metal1, Via1 and Metal2 within the search box', '']
    for record in records:
        pin = record['pin']
        lines.append('%s %s %s at %.3f %.3f, pin %s, net %s%s' % (
            pin['label'], pin['master'], pin['place'][2], pin['place'][0], pin['place'][1], fmt_box(pin['box']),
            pin['net'] or 'none', ', SHUT' if record['shut'] else ''))
        lines.append('  points %d, clean %d, with exit %d, on track %d; M1 planar %d' % (
            len(record['results']), len(record['clean']), len(record['usable']), len(record['on_track']),
            len(record['planar'])))
        if record['planar']:
            lines.append('  M1 planar exits: %s' % ', '.join('%s at y %.2f' % exit for exit in record['planar']))
        for x, taken in record['metal2_tracks']:
            lines.append('  M2 x %.2f %s' % (x, 'free' if not taken else 'taken by ' + ', '.join(taken)))
        for y, taken in record['metal3_tracks']:
            lines.append('  M3 y %.2f %s' % (y, 'free' if not taken else 'taken by ' + ', '.join(taken)))
        if record['blame']:
            lines.append('  Via1 blocked by: %s' % '; '.join(
                '%s (%d of %d points)' % (name, count, len(record['results']))
                for name, count in sorted(record['blame'].items(), key=lambda item: (-item[1], item[0]))))
        foreign = [shape for layer in ('Metal1', 'Via1', 'Metal2') for shape in record['others'].get(layer, ())
                   if not shape['owner'].startswith((pin['instance'] + '/', pin['instance'] + ' '))]
        for shape in sorted(foreign, key=lambda s: (LOWER_LAYERS.index(s['layer']), s['kind'], s['owner'], s['box'])):
            lines.append('  %-7s %-16s %-44s %-42s %s' % (shape['layer'], shape['kind'], shape['owner'],
                                                            fmt_box(shape['box']), relation(shape, pin)))
        lines.append('')

    shut = [record for record in records if record['shut']]
    lines += ['Shut pins: %d of %d' % (len(shut), len(records)), '']
    for record in shut:
        pin = record['pin']
        covering = sorted({'%s %s %s' % (shape['layer'], shape_class(shape), shape['owner'])
                           for layer in ('Metal2',) for shape in record['others'].get(layer, ())
                           if any(overlaps(shape['box'], rect) for rect in pin['rects'])})
        lines.append('%-16s %-18s %s' % (pin['label'], pin['master'], '; '.join(covering) or
                                          ', '.join(sorted(record['classes']))))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('spare access: %d output pins of %d spares, %d shut, report %s' % (
        len(records), len(spares), len(shut), args.output))
    if shut and args.require_access:
        print('spare access: FAIL, %d shut pins, first %s' % (len(shut), shut[0]['pin']['label']))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
