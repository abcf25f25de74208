#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import traceback

SPARE = re.compile(r'^spare_\d+_\d+$')
TIES = {'sg13g2_tiehi', 'sg13g2_tielo'}
APART = {'CORE SPACER': 'fill and decap', 'CORE WELLTAP': 'taps', 'CORE ANTENNACELL': 'antenna cells'}


class Failure(Exception):
    pass


def words_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            for word in line.split('#', 1)[0].split():
                yield number, word


def read_lef(paths):
    masters = {}
    for path in paths:
        stream = words_of(path)
        macro = None
        pin = None
        block = False
        for number, word in stream:
            where = '%s:%d' % (path, number)
            if block:
                block = word != 'END'
            elif word in ('PORT', 'OBS') and macro is not None:
                block = True
            elif word == 'MACRO':
                macro = next(stream)[1]
                masters[macro] = {'class': None, 'pins': {}}
            elif macro is None:
                continue
            elif word == 'CLASS' and pin is None:
                parts = []
                for _, part in stream:
                    parts.append(part.rstrip(';'))
                    if part.endswith(';'):
                        break
                masters[macro]['class'] = ' '.join(part for part in parts if part)
            elif word == 'PIN':
                pin = next(stream)[1]
                masters[macro]['pins'][pin] = {'direction': None, 'use': 'SIGNAL'}
            elif word == 'DIRECTION' and pin is not None:
                masters[macro]['pins'][pin]['direction'] = next(stream)[1].rstrip(';')
            elif word == 'USE' and pin is not None:
                masters[macro]['pins'][pin]['use'] = next(stream)[1].rstrip(';')
            elif word == 'END':
                name = next(stream)[1]
                if pin is not None and name == pin:
                    pin = None
                elif pin is None and name == macro:
                    macro = None
                elif pin is not None:
                    raise Failure('%s: END %s inside pin %s of %s' % (where, name, pin, macro))
    for name, master in masters.items():
        if master['class'] is None:
            raise Failure('LEF macro %s has no CLASS' % name)
        for pin, view in master['pins'].items():
            if view['direction'] is None:
                raise Failure('LEF macro %s pin %s has no DIRECTION' % (name, pin))
    if not masters:
        raise Failure('no LEF macro was read')
    return masters


def sections_of(path):
    # the DEF's sections of interest, each as its statements and declared count
    sections = {}
    current = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == 'DESIGN':
                    if len(words) != 3 or words[2] != ';':
                        raise Failure('%s:%d: cannot read the DESIGN line' % (path, number))
                    sections['DESIGN'] = words[1]
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    if len(words) != 3 or words[2] != ';' or not words[1].isdigit():
                        raise Failure('%s:%d: cannot read the %s header' % (path, number, words[0]))
                    current = words[0]
                    sections[current] = (int(words[1]), [])
                    statement = []
                continue
            if words[:2] == ['END', current]:
                if statement:
                    raise Failure('%s:%d: the last statement of %s has no closing ;' % (path, number, current))
                current = None
                continue
            for word in words:
                if word == ';':
                    sections[current][1].append((number, statement))
                    statement = []
                elif word.endswith(';') and not word.endswith('\\;'):
                    statement.append(word[:-1])
                    sections[current][1].append((number, statement))
                    statement = []
                else:
                    statement.append(word)
    if current is not None:
        raise Failure('%s: section %s has no END' % (path, current))
    for name in ('DESIGN', 'COMPONENTS', 'NETS'):
        if name not in sections:
            raise Failure('%s has no %s section' % (path, name))
    return sections


def read_def(path, masters):
    sections = sections_of(path)
    components = {}
    declared, statements = sections['COMPONENTS']
    for number, words in statements:
        if len(words) < 3 or words[0] != '-' or (len(words) > 3 and words[3] != '+'):
            raise Failure('%s:%d: cannot read the component %s' % (path, number, ' '.join(words[:4])))
        if words[2] not in masters:
            raise Failure('%s:%d: %s is a %s, which no LEF holds' % (path, number, words[1], words[2]))
        components[words[1]] = words[2]
    if len(components) != declared:
        raise Failure('%s declares %d components and holds %d' % (path, declared, len(components)))

    ports = {}
    declared, statements = sections.get('PINS', (0, []))
    for number, words in statements:
        if len(words) < 2 or words[0] != '-':
            raise Failure('%s:%d: cannot read the pin %s' % (path, number, ' '.join(words[:4])))
        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else None
        use = words[words.index('USE') + 1] if 'USE' in words else 'SIGNAL'
        if direction not in ('INPUT', 'OUTPUT', 'INOUT', 'FEEDTHRU'):
            raise Failure('%s:%d: pin %s has no direction that is read' % (path, number, words[1]))
        ports[words[1]] = (direction, use)
    if len(ports) != declared:
        raise Failure('%s declares %d pins and holds %d' % (path, declared, len(ports)))

    nets = {}
    declared, statements = sections['NETS']
    for number, words in statements:
        if len(words) < 2 or words[0] != '-':
            raise Failure('%s:%d: cannot read the net %s' % (path, number, ' '.join(words[:4])))
        links = []
        index = 2
        while index < len(words) and words[index] != '+':
            if words[index] != '(' or index + 3 >= len(words) or words[index + 3] != ')':
                raise Failure('%s:%d: net %s: cannot read the connection at %r' % (
                    path, number, words[1], ' '.join(words[index:index + 4])))
            instance, pin = words[index + 1], words[index + 2]
            if instance == 'PIN':
                if pin not in ports:
                    raise Failure('%s:%d: net %s reaches pin %s, which PINS does not hold' % (path, number, words[1], pin))
            elif instance not in components:
                raise Failure('%s:%d: net %s reaches %s, which is no component' % (path, number, words[1], instance))
            elif pin not in masters[components[instance]]['pins']:
                raise Failure('%s:%d: net %s reaches %s/%s, which %s does not have' % (
                    path, number, words[1], instance, pin, components[instance]))
            links.append((instance, pin))
            index += 4
        nets[words[1]] = links
    if len(nets) != declared:
        raise Failure('%s declares %d nets and holds %d' % (path, declared, len(nets)))
    return sections['DESIGN'], components, ports, nets


def main():
    parser = argparse.ArgumentParser(description='cells with an output that drives no load')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design, components, ports, nets = read_def(arguments.def_path, masters)
    except (OSError, StopIteration, ValueError, Failure) as error:
        print('unloaded cells: FAIL, cannot read: %s' % (error or 'a LEF ends early'))
        return 1

    judged = set()
    apart = collections.Counter()
    for instance, name in components.items():
        master = masters[name]
        kind = APART.get(master['class'])
        if kind is None and master['class'].startswith('BLOCK'):
            kind = 'RAMs and blocks'
        if kind is None and SPARE.match(instance):
            kind = 'spares'
        if kind is None and name in TIES:
            kind = 'ties'
        if kind is None:
            judged.add(instance)
        else:
            apart[kind] += 1

    # loads: inputs of cells other than antenna diodes, and output ports. A net reaches
    # a sink where it has an output port or an input of a cell that is not judged, and
    # a judged cell is alive once one of its outputs drives a sink or a live cell
    outputs = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    sinks = set()
    for net, links in nets.items():
        for instance, pin in links:
            if instance == 'PIN':
                if ports[pin][0] in ('OUTPUT', 'INOUT', 'FEEDTHRU'):
                    sinks.add(net)
                continue
            master = masters[components[instance]]
            view = master['pins'][pin]
            if view['use'] in ('POWER', 'GROUND'):
                continue
            if view['direction'].startswith('OUTPUT') or view['direction'] == 'INOUT':
                drivers[net].append(instance)
                outputs[(instance, pin)] = net
            if view['direction'] in ('INPUT', 'INOUT') and master['class'] != 'CORE ANTENNACELL':
                loads[net].append(instance)
                if instance not in judged:
                    sinks.add(net)

    inputs_of = collections.defaultdict(list)
    for net, instances in loads.items():
        for instance in instances:
            inputs_of[instance].append(net)
    alive = set()
    pending = [instance for net in sinks for instance in drivers[net] if instance in judged]
    while pending:
        instance = pending.pop()
        if instance in alive:
            continue
        alive.add(instance)
        for net in inputs_of[instance]:
            pending.extend(driver for driver in drivers[net] if driver in judged and driver not in alive)

    unloaded = []
    for instance in sorted(judged):
        name = components[instance]
        open_pins = []
        for pin, view in sorted(masters[name]['pins'].items()):
            if view['direction'].startswith('OUTPUT') and view['use'] not in ('POWER', 'GROUND'):
                net = outputs.get((instance, pin))
                if net is None or (net not in sinks and not loads[net]):
                    open_pins.append('%s (%s)' % (pin, 'no net' if net is None else 'net %s' % net.replace('\\', '')))
        if open_pins:
            unloaded.append('%s %s drives no load at %s' % (instance.replace('\\', ''), name, ', '.join(open_pins)))
        elif instance not in alive:
            unloaded.append('%s %s drives only cells that reach no load' % (instance.replace('\\', ''), name))

    macro_pins = sorted('%s/%s' % (instance.replace('\\', ''), pin) for (instance, pin), net in outputs.items()
                        if instance not in judged and APART.get(masters[components[instance]]['class']) is None
                        and masters[components[instance]]['class'].startswith('BLOCK')
                        and net not in sinks and not loads[net])

    print('cells of %s with an output that drives no load (generated by scripts/unloaded_cells.py)' % arguments.def_path)
    print('not judged: %s' % (', '.join('%d %s' % (count, kind) for kind, count in sorted(apart.items())) or 'none'))
    if macro_pins:
        print('outputs of RAMs and blocks without a load, not judged: %d, first %s' % (len(macro_pins), macro_pins[0]))
    for line in unloaded:
        print(line)
    if unloaded:
        print('unloaded cells %s: FAIL, %d of %d judged cells, first %s' % (
            design, len(unloaded), len(judged), unloaded[0].split()[0]))
        return 1
    print('unloaded cells %s: PASS, %d cells judged' % (design, len(judged)))
    return 0


if __name__ == '__main__':
    # a crash must not pass for a verdict
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
