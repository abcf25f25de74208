#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
import traceback

from placed_cells import Failure, read_lef

TABLE = 'table RAMs and read data'
PINS = 'schedulers, compare units and distribution'
SEQUENCER = 'partition sequencer'
GATHER = 'fail gather'
FRONT = 'receiver, collector, fail log and APB'
VECTOR = 'vector register and run control'
PHASE = 'vector phase counter'
RESETS = 'reset synchronizers'
CLOCK = 'clock-tree buffers and gates'
REPAIR = 'repair and hold buffers'
LOCKUP = 'scan lockup latches'
SPARES = 'spares and ties'
SHARED = 'logic shared by units'
PARTITIONS = 'partitions'
UNITS = [TABLE, PINS, SEQUENCER, GATHER, FRONT, VECTOR, PHASE, RESETS, CLOCK, REPAIR, LOCKUP, SPARES, SHARED,
         PARTITIONS]

# a gate of no hierarchy takes the unit of the nearest registers that it feeds
CONE = 'cone'

ANY = r''
NO_CLOCK_CELL = r'^(?!sg13g2_(slgcp|lgcp|mux2)_)'
GATE_CELL = r'^sg13g2_(?!tie|antenna|fill|decap)'
TIE_CELL = r'^sg13g2_tie(hi|lo)$'

# label, unit, instance, cell, spare state (used by a release's ECO or free)
RULES = [
    # table RAMs, their input and read-data registers
    ('table RAMs and registers', TABLE, r'^g_table\[\d+\]\.u_table\.', NO_CLOCK_CELL, None),

    # pins: entry register, scheduler and compare unit
    ('pin registers and gates', PINS, r'^g_pin\[\d+\]\.u_pin\.', NO_CLOCK_CELL, None),
    ('distribution banks', PINS, r'^u_bank\d+\.', NO_CLOCK_CELL, None),

    # partition control
    ('partition sequencer', SEQUENCER, r'^u_seq\.', NO_CLOCK_CELL, None),
    ('fail gather', GATHER, r'^u_gather\.', NO_CLOCK_CELL, None),

    # front end of the top
    ('receiver', FRONT, r'^u_rx\.', NO_CLOCK_CELL, None),
    ('collector', FRONT, r'^u_collect\.', NO_CLOCK_CELL, None),
    ('fail log and its RAMs', FRONT, r'^u_faillog\.', NO_CLOCK_CELL, None),
    ('APB', FRONT, r'^u_apb\.', NO_CLOCK_CELL, None),
    ('vector register', VECTOR, r'^u_vecreg\.', NO_CLOCK_CELL, None),
    ('vector phase counter', PHASE, r'^u_clkgen\.vec_phase\[\d+\]\$', ANY, None),
    ('reset synchronizers', RESETS, r'^u_rstgen\.', ANY, None),

    # clock path
    ('clock gates of the RTL', CLOCK, r'(^|\.)u_\w+\.u_cell$', r'^sg13g2_s?lgcp_'),
    ('clock muxes of the RTL', CLOCK, r'^u_clkgen\.u_\w+_mux\.u_cell$', r'^sg13g2_mux2_'),
    ('clock dividers', CLOCK, r'^u_clkgen\.(half_q|vec_q)\$', ANY),
    ('tree builder buffers', CLOCK, r'^clkbuf_(?!.*_rst_n$)\w+$', ANY),
    ('trunk and H tree', CLOCK, r'^clk_fast_(trunk_\d+|h_(left|right)_\d+|h_leg\d+_\d+|h_pin\d+)$', ANY),
    ('clock taps', CLOCK, r'^(clk_fast_tap|\w+_(free|gate|scan)_tap)$', ANY),
    ('forwarded clock taps', CLOCK, r'^\w+_tap_buffer$', ANY),
    ('balance delay cells', CLOCK, r'^balance_\w+$', ANY),

    # buffers of timing repair, hold repair and ports
    ('repair buffers', REPAIR, r'^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|repeater)\d+$', ANY),
    ('hold buffers', REPAIR, r'^hold\d+$', ANY),
    ('port buffers', REPAIR, r'^(input|output)\d+$', ANY),
    ('port buffers placed by hand', REPAIR, r'^\w+_port_buffer\d*$', ANY),
    ('reset tree buffers', REPAIR, r'^clkbuf_\w+_rst_n$', ANY),

    # scan insertion
    ('scan lockup latches', LOCKUP, r'^scan_lockup_\d+_\d+$', r'^sg13g2_dl'),

    # spares, ties, diodes and fill
    ('free spare cells', SPARES, r'^spare_\d+_\d+$', ANY, 'free'),
    ('tie cells of spare islands', SPARES, r'^spare_\d+_tie_\d+$', TIE_CELL),
    ('ties split from buffered tie nets', SPARES, r'^tie_split_\d+$', TIE_CELL),
    ('lockup latch ties', SPARES, r'^scan_lockup_tie_\d+_\d+$', TIE_CELL),
    ('scan-enable ties of falling-edge flops', SPARES, r'^scan_edge_tie_\d+_\d+$', TIE_CELL),
    ('synthesis ties', SPARES, r'^_\d+_$', TIE_CELL),
    ('antenna diodes', SPARES, r'^(ANTENNA|block_diode)_\d+$', r'^sg13g2_antenna'),
    ('fill and decap', SPARES, r'^(FILLER|DECAP|TAP)_\w+$', r'^sg13g2_(fill|decap)'),

    # logic without hierarchy
    ('synthesis gates', CONE, r'^_\d+_$', GATE_CELL),
    ('gates of the 1.1 ECO', CONE, r'^eco_\d+$', GATE_CELL),
    ('gates remapped by timing repair', CONE, r'^remap\d+$', GATE_CELL),
    ('spares that an ECO used', CONE, r'^spare_\d+_\d+$', ANY, 'used'),

    # partitions of the top, as macros
    ('partitions', PARTITIONS, r'^u_pg\d+$', r'^wce_pgroup$'),
]
RULES = [rule + (None,) * (5 - len(rule)) for rule in RULES]

# ports of the top, for gates that reach no register either way
PORTS = [
    ('APB ports', FRONT, r'^apb_'),
    ('receiver ports', FRONT, r'^seq_'),
]

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'macro_power_mw',
           'workload_ns']
REGISTER_CELL = re.compile(r'^sg13g2_(s?df|dl)')
MACRO_CELL = re.compile(r'^(RM_IHPSG13_|wce_pgroup$)')
TOLERANCE_MW = 1e-6


def read_instances(path):
    with open(path, newline='') as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure('%s: columns %s where %s are needed' % (
                path, ', '.join(header or ['none']), ', '.join(COLUMNS)))
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise Failure('%s line %d: %d fields, expected %d' % (path, number, len(fields), len(COLUMNS)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure('%s line %d: a power field is no number' % (path, number))
            if not all(math.isfinite(value) for value in values):
                raise Failure('%s line %d: a power field is not finite' % (path, number))
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise Failure('%s holds no instances' % path)
    names = collections.Counter(row[0] for row in rows)
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        raise Failure('%s lists %s more than once' % (path, ', '.join(twice[:5])))
    return rows


def read_figures(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure('%s: %s' % (path, error))
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure('%s has no figures' % path)
    missing = [name for name in FIGURES
               if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
    if missing:
        raise Failure('%s has no number for %s' % (path, ', '.join(missing)))
    return report.get('name', path), figures


def read_used_spares(paths):
    used = set()
    for path in paths:
        with open(path) as handle:
            names = re.findall(r'^eco_spare\s+(spare_\d+_\d+)\s', handle.read(), re.M)
        if not names:
            raise Failure('%s names no spare with eco_spare' % path)
        used |= set(names)
    return used


def read_netlist(path, masters):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r'\bmodule\s+\S+\s*\(.*?\);', text, re.S)
    end = text.rfind('endmodule')
    if not module or end < 0:
        raise Failure('%s holds no module' % path)
    instances = {}
    ports = set()
    for statement in text[module.end():end].split(';'):
        statement = statement.strip()
        if statement.split()[:1] in (['input'], ['output'], ['inout']):
            ports.add(statement.split()[-1].lstrip('\\'))
            continue
        if not statement or statement.split()[0] in ('wire', 'reg', 'supply0', 'supply1'):
            continue
        if statement.startswith('assign'):
            raise Failure('%s: assignments are not followed (%s)' % (path, statement[:60]))
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise Failure('%s: unparsed statement %s' % (path, statement[:60]))
        cell, name = match.group(1), match.group(2).lstrip('\\')
        if cell not in masters:
            raise Failure('%s: %s is in no LEF' % (path, cell))
        inputs, outputs = [], []
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', match.group(3)):
            bits = [bit.strip().lstrip('\\').strip() for bit in value.strip('{}').split(',')]
            side = outputs if masters[cell]['pins'].get(pin) == 'OUTPUT' else inputs
            side.extend(bit for bit in bits if bit and not re.match(r"^\d+'[bh]", bit))
        instances[name] = (cell, inputs, outputs)
    return instances, ports


def matching_rules(name, cell, used):
    found = []
    for label, unit, name_pattern, cell_pattern, spare in RULES:
        if not re.search(name_pattern, name) or not re.search(cell_pattern, cell):
            continue
        if spare is not None and (spare == 'used') != (name in used):
            continue
        found.append((label, unit))
    return found


class Cones:
    def __init__(self, instances, units, ports):
        self.instances = instances
        self.units = units
        self.ports = {}
        for port in ports:
            found = {unit for _, unit, pattern in PORTS if re.search(pattern, port)}
            if len(found) == 1:
                self.ports[port] = found.pop()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (_, inputs, outputs) in instances.items():
            for net in outputs:
                self.driver[net] = name
            for net in inputs:
                self.loads[net].append(name)

    def anchor(self, name):
        unit = self.units[name]
        cell = self.instances[name][0]
        if unit == CLOCK and REGISTER_CELL.match(cell):
            return unit
        if unit in (CONE, REPAIR, CLOCK, SPARES, LOCKUP, PARTITIONS):
            return None
        return unit

    def passes(self, name):
        return self.units[name] in (CONE, REPAIR, CLOCK)

    def port(self, net):
        return self.ports.get(re.sub(r'\[\d+\]$', '', net))

    def nearest(self, start, forward, ports=False):
        seen = {start}
        frontier = [start]
        while frontier:
            found = set()
            following = []
            for name in frontier:
                _, inputs, outputs = self.instances[name]
                if ports:
                    found |= {self.port(net) for net in (outputs if forward else inputs)} - {None}
                if forward:
                    others = [other for net in outputs for other in self.loads.get(net, [])]
                else:
                    others = [self.driver[net] for net in inputs if net in self.driver]
                for other in others:
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = self.anchor(other)
                    if unit:
                        found.add(unit)
                    elif self.passes(other):
                        following.append(other)
            if found:
                return found
            frontier = following
        return set()

    def unit(self, name):
        # a gate read from the clock tree stays on the clock path
        cell, inputs, _ = self.instances[name]
        clocked = [self.driver[net] for net in inputs if self.units.get(self.driver.get(net)) == CLOCK]
        if not REGISTER_CELL.match(cell) and any(
                not REGISTER_CELL.match(self.instances[other][0]) for other in clocked):
            return CLOCK, 'clock'
        found = self.nearest(name, True)
        side = 'loads'
        if not found:
            found = self.nearest(name, False)
            side = 'inputs'
        if not found:
            found = self.nearest(name, True, True) or self.nearest(name, False, True)
            side = 'ports'
        if not found:
            return None, side
        if len(found) > 1:
            return SHARED, side
        return found.pop(), side


def number(value, digits):
    return '{:,.{}f}'.format(round(value, digits) + 0.0, digits)


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + [row for row in rows if row]) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            continue
        lines.append('  '.join(text.rjust(width) if column and re.match(r'^-?[\d,.]*$', text) else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--partition-report')
    parser.add_argument('--spares-used', action='append', default=[], metavar='ECO_SCRIPT')
    parser.add_argument('--rst')
    arguments = parser.parse_args()

    try:
        rows = read_instances(arguments.instances)
        level, figures = read_figures(arguments.report)
        used = read_used_spares(arguments.spares_used)
    except (OSError, Failure) as error:
        print('power split: %s' % error)
        return 2

    # rules by name and cell
    units = {}
    problems = []
    labels = {}
    for name, cell, _ in rows:
        found = matching_rules(name, cell, used)
        if not found:
            problems.append('%s (%s) matches no rule' % (name, cell))
        elif len({unit for _, unit in found}) > 1:
            problems.append('%s (%s) matches rules of more than one unit: %s' % (
                name, cell, '; '.join('%s (%s)' % pair for pair in found)))
        else:
            units[name] = found[0][1]
            labels[name] = found[0][0]
    if problems:
        for line in problems:
            print('power split %s: %s' % (level, line))
        print('power split %s: FAIL, %d unclassified instance%s' % (level, len(problems), 's' * (len(problems) > 1)))
        return 1

    # gates without hierarchy, by the netlist
    try:
        masters = read_lef(arguments.lef)
        instances, ports = read_netlist(arguments.netlist, masters)
    except (OSError, Failure) as error:
        print('power split: %s' % error)
        return 2
    listed = set(units)
    if listed != set(instances):
        extra = sorted(listed - set(instances))[:5] + sorted(set(instances) - listed)[:5]
        print('power split %s: the netlist and the power table list different instances (%s)' % (
            level, ', '.join(extra)))
        return 1
    cones = Cones(instances, units, ports)
    resolved = {}
    sides = collections.Counter()
    for name in sorted(name for name, unit in units.items() if unit == CONE):
        unit, side = cones.unit(name)
        if unit is None:
            problems.append('%s (%s) reaches no register of a unit' % (name, instances[name][0]))
            continue
        resolved[name] = unit
        sides[side, unit == SHARED] += 1
    if problems:
        for line in problems:
            print('power split %s: %s' % (level, line))
        print('power split %s: FAIL, %d unclassified instance%s' % (level, len(problems), 's' * (len(problems) > 1)))
        return 1
    units.update(resolved)
    rules_used = collections.Counter((labels[name], units[name]) for name in units)
    rule_power = collections.defaultdict(float)
    macro_cells = collections.defaultdict(lambda: [0, 0.0])

    # sums by unit
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    cells = collections.Counter()
    macros = 0.0
    partitions = 0
    for name, cell, values in rows:
        unit = units[name]
        cells[unit] += 1
        for column, value in enumerate(values):
            sums[unit][column] += value * 1e3
        rule_power[(labels[name], unit)] += values[3] * 1e3
        if MACRO_CELL.match(cell):
            macros += values[3] * 1e3
            macro_cells[cell][0] += 1
            macro_cells[cell][1] += values[3] * 1e3
        if unit == PARTITIONS:
            partitions += 1
            if any(values):
                print('power split %s: partition %s has its own power in the table' % (level, name))
                return 1

    partition_power = 0.0
    if partitions:
        if not arguments.partition_report:
            print('power split %s: %d partitions and no --partition-report' % (level, partitions))
            return 2
        try:
            _, partition_figures = read_figures(arguments.partition_report)
        except (OSError, Failure) as error:
            print('power split: %s' % error)
            return 2
        partition_power = partitions * partition_figures['power_mw']
        macros += partition_power

    totals = [sum(sums[unit][column] for unit in sums) for column in range(4)]
    totals[3] += partition_power
    checks = [('internal', totals[0], figures['internal_power_mw']),
              ('switching', totals[1], figures['switching_power_mw']),
              ('leakage', totals[2], figures['leakage_power_mw']),
              ('total', totals[3], figures['power_mw']),
              ('macros', macros, figures['macro_power_mw'])]
    mismatches = ['%s %.6f mW against the report\'s %.6f mW' % (column, ours, theirs)
                  for column, ours, theirs in checks if abs(ours - theirs) > TOLERANCE_MW]
    if mismatches:
        for line in mismatches:
            print('power split %s: %s' % (level, line))
        print('power split %s: FAIL, the units do not sum to the report' % level)
        return 1

    table = []
    for unit in UNITS:
        if not cells[unit]:
            continue
        internal, switching, leakage, total = sums[unit]
        if unit == PARTITIONS:
            table.append([unit, number(cells[unit], 0), '', '', '', number(partition_power, 4),
                          number(100 * partition_power / figures['power_mw'], 2)])
            continue
        table.append([unit, number(cells[unit], 0), number(internal, 4), number(switching, 4), number(leakage, 4),
                      number(total, 4), number(100 * total / figures['power_mw'], 2)])
    table.append(None)
    table.append(['level', number(len(rows), 0), number(totals[0], 4), number(totals[1], 4), number(totals[2], 4),
                  number(totals[3], 4), number(100 * totals[3] / figures['power_mw'], 2)])
    header = ['Unit', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)', 'Total (mW)', 'Share (%)']

    title = 'Power of %s by unit' % level
    text = [title, '=' * len(title), '',
            'Power run ``%s`` over a workload of %s ns. The figures are estimates of that run\'s power '
            'analysis, which reads one corner\'s models.' % (arguments.report, number(figures['workload_ns'], 2)), '',
            rst_table(header, table)]
    if partitions:
        text += ['', 'The partitions\' row is %d times the power_mw of the partition\'s own run (%s mW, %s), '
                     'which the top\'s internal, switching and leakage figures leave out.' % (
                         partitions, number(partition_power / partitions, 4), arguments.partition_report)]
    text += ['', 'Gates without hierarchy take the unit of the nearest registers that they feed (%d gates), '
                 'of the nearest registers that feed them where they feed none (%d), of the nearest ports where '
                 'no register feeds them either (%d), or the clock tree where the clock tree drives them (%d). '
                 'Gates whose nearest registers belong to more than one unit '
                 'are counted as shared (%d).' % (
                     sum(count for (side, _), count in sides.items() if side == 'loads'),
                     sum(count for (side, _), count in sides.items() if side == 'inputs'),
                     sum(count for (side, _), count in sides.items() if side == 'ports'),
                     sum(count for (side, _), count in sides.items() if side == 'clock'),
                     sum(count for (_, shared), count in sides.items() if shared))]
    order = [rule[0] for rule in RULES]
    if macro_cells:
        text += ['', 'Memories and other macros with a power model:', '',
                 rst_table(['Cell', 'Instances', 'Total (mW)'],
                           [[cell, number(count, 0), number(power, 4)]
                            for cell, (count, power) in sorted(macro_cells.items())])]
    text += ['', 'Instances by rule:', '',
             rst_table(['Rule', 'Unit', 'Instances', 'Total (mW)'],
                       [[label, unit, number(count, 0), number(rule_power[(label, unit)], 4)]
                        for (label, unit), count in sorted(
                           rules_used.items(), key=lambda item: (order.index(item[0][0]), UNITS.index(item[0][1])))])]
    report = '\n'.join(text) + '\n'
    print(report, end='')
    if arguments.rst:
        with open(arguments.rst, 'w') as handle:
            handle.write(report)
    print('power split %s: %d instances in %d units, sums match the report' % (
        level, len(rows), sum(1 for unit in UNITS if cells[unit])))
    return 0


if __name__ == '__main__':
    # a crash must not pass for the exit code of a rejected table
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
