#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import traceback

FUNCTIONS = [
    'logic', 'scan flops', 'scan lockup latches', 'clock tree', 'reset tree', 'scan-enable tree', 'hold',
    'repair buffers', 'port buffers', 'ties', 'antenna cells', 'spares', 'no load', 'unclassified']
APART = ['fill', 'decap', 'taps', 'macros']

CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK', 'clk'}
LATCH_CLOCK_PINS = {'GATE', 'GATE_N'}
RESET_PINS = {'RESET_B', 'rst_n'}
SCAN_ENABLE_PINS = {'SCE', 'scan_en'}

REPAIR = re.compile(r'^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|repeater)\d+$')
SYNTHESIS = re.compile(r'^_\d+_$|\.u_cell$')
CLOCK_PLAN = re.compile(r'^clk_fast_(trunk_\d+|h_(left|right)_\d+|h_leg\d+_\d+|h_pin\d+)$')
CLOCK_TAP = re.compile(r'^(clk_fast_tap|\w+_(free|gate|scan)_tap)$')


class Failure(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split('#', 1)[0].split()


def read_lef(paths):
    masters = {}
    for path in paths:
        words = list(tokens(path))
        macro = None
        pin = None
        index = 0
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ''
            index += 1
            if word == 'MACRO':
                macro = following
                masters[macro] = {'class': '', 'size': None, 'pins': {}}
                index += 1
            elif macro is None:
                continue
            elif word == 'CLASS' and pin is None:
                end = index
                while not words[end].endswith(';'):
                    end += 1
                masters[macro]['class'] = ' '.join(words[index:end + 1]).rstrip(';').strip()
                index = end + 1
            elif word == 'SIZE' and pin is None:
                masters[macro]['size'] = (float(following), float(words[index + 2].rstrip(';')))
                index += 3
            elif word == 'PIN':
                pin = following
                index += 1
            elif word == 'DIRECTION' and pin is not None:
                masters[macro]['pins'][pin] = following.rstrip(';')
                index += 1
            elif word == 'END' and pin is not None and following == pin:
                pin = None
                index += 1
            elif word == 'END' and pin is None and following == macro:
                macro = None
                index += 1
    for name, master in masters.items():
        if master['size'] is None:
            raise Failure('LEF macro %s has no SIZE' % name)
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r'^DESIGN\s+(\S+)\s*;', text, re.M)
    section = re.search(r'\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS', text, re.S)
    if not design or not section:
        raise Failure('%s has no DESIGN or COMPONENTS section' % path)
    components = {}
    for entry in section.group(2).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        placed = re.search(r'\+\s+(PLACED|FIXED|COVER)\s', entry) is not None
        components[words[1].replace('\\', '')] = (words[2], placed)
    if len(components) != int(section.group(1)):
        raise Failure('%s declares %s components and holds %d' % (path, section.group(1), len(components)))

    section = re.search(r'\nNETS\s+(\d+)\s*;(.*?)\nEND NETS', text, re.S)
    if not section:
        raise Failure('%s has no NETS section, which the tree rules need' % path)
    nets = {}
    for entry in re.split(r';\s*\n', section.group(2)):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        head = re.split(r'\n\s*\+', entry, maxsplit=1)[0]
        nets[words[1].replace('\\', '')] = [
            (instance.replace('\\', ''), pin.replace('\\', ''))
            for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    if len(nets) != int(section.group(1)):
        raise Failure('%s declares %s nets and holds %d' % (path, section.group(1), len(nets)))
    return design.group(1), components, nets


class Layout:
    def __init__(self, masters, components, nets):
        self.masters = masters
        self.components = components
        self.nets = nets
        self.net_of = {}
        for net, links in nets.items():
            for link in links:
                self.net_of[link] = net
        self.reached = {}

    def master(self, instance):
        return self.masters[self.components[instance][0]]

    def output_net(self, instance):
        pins = self.master(instance)['pins']
        outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT']
        if len(outputs) != 1:
            return None
        return self.net_of.get((instance, outputs[0]))

    def sink(self, instance, pin):
        # what a load pin is, or the net behind it where the load passes the signal on
        name = self.components[instance][0]
        if self.masters[name]['class'].startswith('CORE ANTENNACELL'):
            return None, None
        if is_forwarded_tap(instance):
            return 'clock', None
        if is_repeater(name) and pin == 'A':
            return None, self.output_net(instance)
        if is_mux(name) and pin in ('A0', 'A1'):
            return None, self.output_net(instance)
        if is_clock_gate(name):
            if pin == 'CLK':
                return None, self.output_net(instance)
            if pin in SCAN_ENABLE_PINS:
                return 'scan enable', None
            return 'data', None
        if pin in CLOCK_PINS or (is_latch(name) and pin in LATCH_CLOCK_PINS):
            return 'clock', None
        if pin in RESET_PINS:
            return 'reset', None
        if pin in SCAN_ENABLE_PINS:
            return 'scan enable', None
        return 'data', None

    def unloaded(self, instance):
        # a cell whose outputs reach no pin, through repeaters and muxes too
        outputs = [pin for pin, direction in self.master(instance)['pins'].items() if direction == 'OUTPUT']
        return bool(outputs) and all(not self.reach(self.net_of.get((instance, pin))) for pin in outputs)

    def reach(self, start):
        # kinds of pin that a net reaches through repeaters, clock muxes and clock gates
        if start is None:
            return frozenset()
        if start in self.reached:
            return self.reached[start]
        pending = [(start, False)]
        open_nets = set()
        while pending:
            net, expanded = pending.pop()
            if net in self.reached:
                continue
            kinds = set()
            behind = []
            for instance, pin in self.nets.get(net, []):
                if instance == 'PIN':
                    kinds.add('port')
                    continue
                direction = self.master(instance)['pins'].get(pin)
                if direction == 'OUTPUT':
                    continue
                kind, onward = self.sink(instance, pin)
                if kind:
                    kinds.add(kind)
                if onward:
                    behind.append(onward)
            if not expanded:
                open_nets.add(net)
                pending.append((net, True))
                pending.extend((onward, False) for onward in behind
                               if onward not in self.reached and onward not in open_nets)
                continue
            for onward in behind:
                kinds |= self.reached.get(onward, set())
            self.reached[net] = frozenset(kinds)
            open_nets.discard(net)
        return self.reached[start]


def is_repeater(master):
    return re.match(r'sg13g2_(buf|inv|dlygate)', master) is not None


def is_mux(master):
    return re.match(r'sg13g2_mux2_', master) is not None


def is_clock_gate(master):
    return re.match(r'sg13g2_s?lgcp_', master) is not None


def is_latch(master):
    return re.match(r'sg13g2_dl[lh]', master) is not None


def is_forwarded_tap(instance):
    return instance.endswith('_tap_buffer')


def kind_of_repeater(master):
    if 'dlygate' in master:
        return 'delay cells'
    if '_inv_' in master:
        return 'inverters'
    return 'buffers'


def classify(layout, instance):
    name, placed = layout.components[instance]
    master = layout.masters[name]
    lef_class = master['class']

    if lef_class.startswith('BLOCK'):
        return 'macros', name
    if lef_class.startswith('CORE SPACER'):
        return ('decap', name) if 'decap' in name else ('fill', name)
    if lef_class.startswith('CORE WELLTAP'):
        return 'taps', name
    if not placed:
        return 'unclassified', 'not placed'

    if instance.startswith('spare'):
        return 'spares', name
    if lef_class.startswith('CORE ANTENNACELL'):
        if instance.startswith('block_diode_'):
            return 'antenna cells', 'diodes at block pins, routing stage'
        if instance.startswith('ANTENNA_'):
            return 'antenna cells', 'diodes of antenna repair'
        return 'antenna cells', 'diodes of no named step'
    if name in ('sg13g2_tiehi', 'sg13g2_tielo'):
        if instance.startswith('tie_split_'):
            return 'ties', 'split from buffered tie nets'
        if instance.startswith('scan_lockup_tie_'):
            return 'ties', 'reset ties of lockup latches'
        if instance.startswith('scan_edge_tie_'):
            return 'ties', 'scan enables of falling-edge flops whose data and scan inputs are one net'
        if instance.startswith('eco_tie_'):
            return 'ties', 'ties of the 1.1 ECO'
        if SYNTHESIS.search(instance):
            return 'ties', 'synthesis'
        load = re.match(r'^(.*)_\d+$', instance)
        if load and load.group(1) in layout.components:
            return 'ties', 'added by repair beside their loads'
        return 'unclassified', 'tie cell of no named step'
    if name.startswith('sg13g2_sdf'):
        return 'scan flops', name
    if is_latch(name):
        if re.match(r'^scan_lockup_\d+_\d+$', instance):
            return 'scan lockup latches', name
        return 'unclassified', 'latch that is no lockup latch'
    if re.match(r'sg13g2_s?df', name):
        return 'unclassified', 'register without scan'
    if is_clock_gate(name):
        return 'clock tree', 'clock gates'

    if layout.unloaded(instance):
        return 'no load', name

    if re.match(r'^hold\d+$', instance):
        return 'hold', 'hold repair, ' + kind_of_repeater(name)
    if re.match(r'^(input|output)\d+$', instance):
        side = 'input' if instance.startswith('input') else 'output'
        return 'port buffers', '%s buffers%s' % (side, ', sized to delay cells' if 'dlygate' in name else '')
    if re.match(r'^\w+_port_buffer\d*$', instance):
        return 'port buffers', 'buffers placed by hand at ports'
    if is_forwarded_tap(instance):
        return 'clock tree', 'forwarded clock taps'
    if instance.startswith('balance_'):
        return 'clock tree', 'balance delay cells'
    if instance.replace('\\', '').startswith('u_rstgen.u_eng_sync.u_clock.'):
        return 'clock tree', 'root buffer and inverter of the engine reset synchronizer'
    if CLOCK_PLAN.match(instance):
        return 'clock tree', 'trunk and H tree of placed buffers'
    if CLOCK_TAP.match(instance):
        return 'clock tree', 'clock taps of placed buffers'

    if instance.startswith('clkbuf_'):
        maker = 'tree builder'
    elif REPAIR.match(instance):
        maker = 'repair'
    elif re.match(r'^remap\d+$', instance):
        maker = 'remap'
    elif re.match(r'^eco_(leaf_)?\d+$', instance):
        maker = 'ECO'
    elif SYNTHESIS.search(instance):
        maker = 'synthesis'
    else:
        return 'unclassified', 'no rule for the name'

    if is_repeater(name) or is_mux(name):
        reach = layout.reach(layout.output_net(instance))
        if reach == {'clock'}:
            if is_mux(name):
                return 'clock tree', 'clock muxes'
            if instance.startswith('clkbuf_ram_'):
                return 'clock tree', 'RAM clock leaf buffers'
            return 'clock tree', '%s %s' % (maker, kind_of_repeater(name))
        if is_repeater(name) and reach == {'reset'}:
            return 'reset tree', '%s %s' % (maker, kind_of_repeater(name))
        if is_repeater(name) and reach == {'scan enable'}:
            return 'scan-enable tree', '%s %s' % (maker, kind_of_repeater(name))

    if maker == 'tree builder':
        return 'unclassified', 'tree builder cell on a net with %s loads' % ' and '.join(
            sorted(layout.reach(layout.output_net(instance))))
    if maker == 'repair':
        if not is_repeater(name):
            return 'unclassified', 'repair name on a gate'
        return 'repair buffers', '%s %s' % (instance.rstrip('0123456789'), kind_of_repeater(name))
    if maker == 'remap':
        return 'logic', 'gates remapped by timing repair'
    if maker == 'ECO':
        return 'logic', 'gates of the 1.1 ECO'
    if is_repeater(name):
        return 'logic', 'synthesis %s' % kind_of_repeater(name)
    return 'logic', 'synthesis gates'


SPARE = re.compile(r'^spare_(\d+)_(\d+)$')
SPARE_TIE = re.compile(r'^spare_(\d+)_tie_\d+$')


def read_used(argument):
    # RELEASE=FILE, where FILE is the release's ECO script or a list of spare names
    release, separator, path = argument.partition('=')
    if not separator or not release or not path:
        raise Failure('--spares-used takes RELEASE=FILE, not %s' % argument)
    with open(path) as handle:
        return release, set(re.findall(r'\bspare_\d+_\d+\b', handle.read().replace('\\', '')))


def spare_connected(layout, instance):
    # a spare is connected once a net on any of its pins reaches a cell other than the
    # spare itself and its island's tie cells
    island = SPARE.match(instance).group(1)
    own = re.compile(r'^spare_%s_tie_\d+$' % island)
    for pin in layout.master(instance)['pins']:
        for other, _ in layout.nets.get(layout.net_of.get((instance, pin)), []):
            if other != instance and not own.match(other):
                return True
    return False


def spare_table(layout, used):
    # placed, used by each release and free, by master; the tie cells are counted apart
    placed = collections.Counter()
    ties = collections.Counter()
    islands = set()
    names = {}
    for instance, (master, _) in layout.components.items():
        if SPARE.match(instance):
            placed[master] += 1
            islands.add(SPARE.match(instance).group(1))
            names[instance] = master
        elif SPARE_TIE.match(instance):
            ties[master] += 1
    problems = []
    for release, listed in used:
        for name in sorted(listed - set(names)):
            problems.append('%s is used by %s and is no spare of this layout' % (name, release))
    listed_any = set().union(*(listed for _, listed in used)) if used else set()
    for name in sorted(names):
        connected = spare_connected(layout, name)
        if connected and name not in listed_any:
            problems.append('%s is connected in the layout and used by no listed release' % name)
        if not connected and name in listed_any:
            problems.append('%s is listed as used and is still unconnected in the layout' % name)
    rows = []
    for master in sorted(placed):
        counts = [sum(1 for name in listed if names.get(name) == master) for _, listed in used]
        free = placed[master] - sum(1 for name in listed_any if names.get(name) == master)
        rows.append([master, number(placed[master])] + [number(count) for count in counts] + [number(free)])
    total_used = [number(sum(1 for name in listed if name in names)) for _, listed in used]
    total_free = len(names) - len(listed_any & set(names))
    rows += [['spare cells', number(len(names))] + total_used + [number(total_free)]]
    header = ['Cell', 'Placed'] + ['Used by %s' % release for release, _ in used] + ['Free']
    return header, rows, len(islands), problems, placed, ties, names


def number(value, digits=0):
    return '{:,.{}f}'.format(value, digits)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows if row) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule)
            continue
        cells = []
        for column, (text, width) in enumerate(zip(row, widths)):
            cells.append(str(text).ljust(width) if column == 0 or not re.match(r'^[\d,.]+$', str(text))
                         else str(text).rjust(width))
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[], required=True)
    parser.add_argument('--tsv')
    parser.add_argument('--rst')
    parser.add_argument('--allow-unclassified', action='store_true')
    parser.add_argument('--spares-used', action='append', default=[], metavar='RELEASE=FILE')
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design, components, nets = read_def(arguments.def_file)
        used = [read_used(argument) for argument in arguments.spares_used]
    except (OSError, Failure) as error:
        print('placed cells: %s' % error)
        return 2
    unknown = sorted({master for master, placed in components.values() if master not in masters})
    if unknown:
        print('placed cells: masters in no LEF: %s' % ', '.join(unknown))
        return 2

    layout = Layout(masters, components, nets)
    counts = collections.Counter()
    areas = collections.Counter()
    sources = collections.Counter()
    source_areas = collections.Counter()
    unclassified = []
    unloaded = []
    for instance in sorted(components):
        function, source = classify(layout, instance)
        width, height = masters[components[instance][0]]['size']
        counts[function] += 1
        areas[function] += width * height
        sources[function, source] += 1
        source_areas[function, source] += width * height
        if function == 'unclassified':
            unclassified.append('%s %s: %s' % (instance, components[instance][0], source))
        if function == 'no load':
            unloaded.append('%s %s' % (instance, components[instance][0]))

    # every component lands in one row of the table or in one kind counted apart
    stray = sorted(set(counts) - set(FUNCTIONS) - set(APART))
    if stray or sum(counts.values()) != len(components):
        print('placed cells %s: FAIL, classes outside the table: %s (%d of %d components counted)' % (
            design, ', '.join(stray) or 'none', sum(counts[f] for f in FUNCTIONS + APART), len(components)))
        return 1
    placed = sum(counts[function] for function in FUNCTIONS)
    placed_area = sum(areas[function] for function in FUNCTIONS)
    rows = [(function, number(counts[function]), number(areas[function], 2)) for function in FUNCTIONS]
    rows += [None, ('placed cells', number(placed), number(placed_area, 2))]
    apart = [(function, number(counts[function]), number(areas[function], 2)) for function in APART]
    detail = [(function, source, number(sources[function, source]), number(source_areas[function, source], 2))
              for function in FUNCTIONS for (row, source) in sorted(sources) if row == function]

    title = 'Placed cells of %s' % design
    text = [title, '=' * len(title), '',
            'Layout ``%s``.' % arguments.def_file, '',
            'The total counts every component except fill, decap, taps and macros, as',
            'sign-off\'s placed_cells and cell_area_um2 do.', '',
            rst_table(('Function', 'Cells', 'Area (um2)'), rows), '',
            'Counted apart:', '',
            rst_table(('Kind', 'Cells', 'Area (um2)'), apart), '',
            'By source:', '',
            rst_table(('Function', 'Source', 'Cells', 'Area (um2)'), detail)]
    spare_header, spare_rows, islands, spare_problems, spares_placed, spare_ties, spare_names = spare_table(layout, used)
    if spare_names:
        text += ['', 'Spare cells, in %d island%s, and those that each release used:' % (
                     islands, '' if islands == 1 else 's'), '',
                 rst_table(spare_header, spare_rows)]
        if spare_ties:
            text += ['', 'The islands\' tie cells (%s) are counted with the spares above and not here.' % ', '.join(
                '%s %s' % (number(count), master) for master, count in sorted(spare_ties.items()))]
    elif used:
        text += ['', 'No spare cells are placed.']
    if spare_problems:
        text += ['', 'Spare cells that the lists of used spares do not match:', '']
        text += ['- ' + line for line in spare_problems]
    if unloaded:
        text += ['', 'Cells whose outputs reach no pin:', '']
        text += ['- ' + line for line in unloaded]
    if unclassified:
        text += ['', 'Unclassified cells:', '']
        text += ['- ' + line for line in unclassified]
    report = '\n'.join(text) + '\n'
    print(report, end='')
    if arguments.rst:
        with open(arguments.rst, 'w') as handle:
            handle.write(report)
    if arguments.tsv:
        with open(arguments.tsv, 'w') as handle:
            handle.write('level\tfunction\tsource\tcells\tarea_um2\n')
            for function in FUNCTIONS + APART:
                for (row, source), count in sorted(sources.items()):
                    if row == function:
                        handle.write('%s\t%s\t%s\t%d\t%.4f\n' % (design, function, source, count,
                                                                   source_areas[row, source]))
            handle.write('%s\tplaced cells\tall\t%d\t%.4f\n' % (design, placed, placed_area))
            for master, count in sorted(spares_placed.items()):
                handle.write('%s\tspares placed\t%s\t%d\t\n' % (design, master, count))
            for release, listed in used:
                handle.write('%s\tspares used by %s\tall\t%d\t\n' % (design, release, len(listed & set(spare_names))))

    if unclassified and not arguments.allow_unclassified:
        print('placed cells %s: FAIL, %d unclassified cells' % (design, len(unclassified)))
        return 1
    if spare_problems:
        print('placed cells %s: FAIL, %d spare cells against the lists of used spares' % (design, len(spare_problems)))
        return 1
    print('placed cells %s: %d placed, %d unclassified' % (design, placed, len(unclassified)))
    return 0


if __name__ == '__main__':
    # a crash must not pass for the exit code of unclassified cells
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
