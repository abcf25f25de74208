#!/usr/bin/env python3
import argparse
import os
import re
import sys
import traceback

from placed_cells import Failure

WINDOWS = ['sustained', 'load', 'whole']
UNIT_HEADER = ['Unit', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)', 'Total (mW)', 'Share (%)']
MACRO_HEADER = ['Cell', 'Instances', 'Total (mW)']
RULE_HEADER = ['Rule', 'Unit', 'Instances', 'Total (mW)']
LEVEL = 'level'
NUMBER = re.compile(r'^-?[\d,]*\.?\d+$')


def value(text):
    if not NUMBER.match(text):
        return None
    return float(text.replace(',', ''))


class Breakdown:
    def __init__(self, path, level):
        self.path = path
        self.level = level
        self.units = {}
        self.macros = {}
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        if not self.lines:
            raise Failure('%s is empty' % path)
        window = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            title = re.match(r'^Power of (\S+) by unit$', line)
            if title:
                window = self.window(title.group(1), index)
                index += 2
                continue
            if re.match(r'^=+( +=+)*$', line):
                if window is None:
                    raise Failure('%s line %d: a table before the first title' % (path, index + 1))
                index = self.table(index, window)
                continue
            index += 1
        missing = [window for window in WINDOWS if self.units.get(window) is None]
        if missing:
            raise Failure('%s has no table of the %s window' % (path, ', '.join(missing)))

    def where(self, index):
        return '%s line %d' % (self.path, index + 1)

    def window(self, name, index):
        level, _, window = name.partition('.')
        window = window or 'sustained'
        if level != self.level:
            raise Failure('%s: a table of %s where %s is compared' % (self.where(index), level, self.level))
        if window not in WINDOWS:
            raise Failure('%s: unknown window %s' % (self.where(index), window))
        if window in self.units:
            raise Failure('%s: a second title of the %s window' % (self.where(index), window))
        if index + 1 >= len(self.lines) or self.lines[index + 1] != '=' * len(self.lines[index]):
            raise Failure('%s: the title is not underlined' % self.where(index))
        self.units[window] = None
        self.macros[window] = None
        return window

    def table(self, start, window):
        rule = self.lines[start]
        spans = [match.span() for match in re.finditer(r'=+', rule)]
        rows = []
        index = start + 1
        rules = 1
        while rules < 3:
            if index >= len(self.lines):
                raise Failure('%s: the table has no closing rule' % self.where(start))
            line = self.lines[index]
            if line == rule:
                rules += 1
            elif not line.strip():
                raise Failure('%s: a blank line inside the table' % self.where(index))
            else:
                rows.append((index, self.cells(line, spans, index)))
            index += 1
        if not rows or rows[0][0] != start + 1 or self.lines[start + 2] != rule:
            raise Failure('%s: the table has no header of one line' % self.where(start))
        header = rows[0][1]
        body = rows[1:]
        if header == UNIT_HEADER:
            self.unit_table(body, window, start)
        elif header == MACRO_HEADER:
            self.macro_table(body, window, start)
        elif header == RULE_HEADER:
            for number, cells in body:
                if value(cells[2]) is None or value(cells[3]) is None:
                    raise Failure('%s: the row of %s has no number of instances or power' % (
                        self.where(number), cells[0]))
        else:
            raise Failure('%s: a table with the columns %s' % (self.where(start + 1), ', '.join(header)))
        return index

    def cells(self, line, spans, index):
        # only the last column may run past its rule
        for (_, end), (following, _) in zip(spans, spans[1:]):
            if line[end:following].strip():
                raise Failure('%s: text between columns (%s)' % (self.where(index), line[end:following].strip()))
        cells = [line[begin:end].strip() for begin, end in spans[:-1]]
        cells.append(line[spans[-1][0]:].strip())
        if not cells[0]:
            raise Failure('%s: a row without its first column' % self.where(index))
        return cells

    def unit_table(self, body, window, start):
        if self.units[window] is not None:
            raise Failure('%s: a second table of units in the %s window' % (self.where(start), window))
        units = {}
        for number, cells in body:
            unit = cells[0]
            if unit in units:
                raise Failure('%s: %s twice' % (self.where(number), unit))
            if value(cells[1]) is None:
                raise Failure('%s: the row of %s has no number in Cells' % (self.where(number), unit))
            total = value(cells[5])
            if total is None:
                raise Failure('%s: the row of %s has no number in Total (mW)' % (self.where(number), unit))
            for column in (2, 3, 4, 6):
                if cells[column] and value(cells[column]) is None:
                    raise Failure('%s: the row of %s has no number in %s' % (
                        self.where(number), unit, UNIT_HEADER[column]))
            units[unit] = (total, number)
        if LEVEL not in units or list(units)[-1] != LEVEL:
            raise Failure('%s: the %s window\'s table does not end with the level' % (self.where(start), window))

        # each figure is rounded to 0.0001 mW, so the units may miss the level by half of that each
        level, number = units.pop(LEVEL)
        total = sum(power for power, _ in units.values())
        if abs(total - level) > 0.00005 * (len(units) + 1) + 1e-9:
            raise Failure('%s: the units sum to %.4f mW and the level is %.4f mW' % (
                self.where(number), total, level))
        self.units[window] = {unit: power for unit, (power, _) in units.items()}
        self.units[window][LEVEL] = level

    def macro_table(self, body, window, start):
        if self.macros[window] is not None:
            raise Failure('%s: a second table of memories in the %s window' % (self.where(start), window))
        self.macros[window] = {}
        for number, cells in body:
            count, power = value(cells[1]), value(cells[2])
            if count is None or power is None:
                raise Failure('%s: the row of %s has no number of instances or power' % (self.where(number), cells[0]))
            self.macros[window][cells[0]] = (int(count), power)


def figure(power):
    return '' if power is None else '{:,.4f}'.format(power)


def change(before, after):
    if before is None or after is None:
        return ''
    difference = round(after - before, 4)
    return '0.0000' if difference == 0 else '{:+,.4f}'.format(difference)


def comparison(before, after):
    units = list(before.units['sustained'])
    for breakdown in (before, after):
        for window in WINDOWS:
            for unit in breakdown.units[window]:
                if unit not in units:
                    units.append(unit)
    units.remove(LEVEL)
    units.append(LEVEL)
    header = ['Unit'] + [text for window in WINDOWS for text in (window.capitalize(), '', '')]
    second = [''] + ['before', 'after', 'change'] * len(WINDOWS)
    rows = []
    for unit in units:
        row = [unit]
        for window in WINDOWS:
            old, new = before.units[window].get(unit), after.units[window].get(unit)
            row += [figure(old), figure(new), change(old, new)]
        rows.append(row)
    return rst_lines([header, second], rows)


def rst_lines(headers, rows):
    widths = [max(len(row[column]) for row in headers + rows) for column in range(len(headers[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule] + ['  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip() for header in headers]
    lines.append(rule)
    for row in rows:
        lines.append('  '.join(text.rjust(width) if column and re.match(r'^[-+]?[\d,.]*$', text) else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def ram_table(before, after, cell, energy, clock):
    rows = []
    sides = []
    for breakdown in (before, after):
        macros = breakdown.macros['sustained']
        if macros is None or cell not in macros:
            raise Failure('%s has no row of %s in the sustained window' % (breakdown.path, cell))
        count, power = macros[cell]
        read = count * energy * clock * 1e-3
        sides.append((count, power, read))
    rows.append(['instances'] + ['{:,d}'.format(count) for count, _, _ in sides])
    rows.append(['sign-off (mW)'] + [figure(power) for _, power, _ in sides])
    rows.append(['one read a cycle (mW)'] + [figure(read) for _, _, read in sides])
    rows.append(['ratio'] + ['{:.4f}'.format(power / read) for _, power, read in sides])
    return rst_lines([['Table RAMs', 'Before', 'After']], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'BEFORE', 'AFTER'))
    parser.add_argument('--before-label', required=True)
    parser.add_argument('--after-label', required=True)
    parser.add_argument('--read-energy', required=True, metavar='CELL=PJ')
    parser.add_argument('--clock-mhz', type=float, required=True)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    cell, _, energy = arguments.read_energy.partition('=')
    try:
        energy = float(energy)
    except ValueError:
        print('power compare: FAIL (no read energy in %s)' % arguments.read_energy)
        return 2

    levels = []
    for name, before_path, after_path in arguments.level:
        try:
            levels.append((name, Breakdown(before_path, name), Breakdown(after_path, name)))
        except OSError as error:
            print('power compare: FAIL (%s)' % error)
            return 2
        except Failure as error:
            print('power compare: FAIL (%s)' % error)
            return 1

    title = 'Power of %s against %s' % (arguments.after_label, arguments.before_label)
    text = ['.. generated by scripts/power_compare.py (make power-compare)', '', title, '=' * len(title), '',
            'Each level\'s breakdown by unit in the three windows, before (%s) and after (%s), in mW. '
            'The figures are estimates of sign-off\'s power analysis at the typical corner. A unit that only '
            'one side has is left empty on the other.' % (arguments.before_label, arguments.after_label)]
    rams = 0
    for name, before, after in levels:
        text += ['', name, '-' * len(name), '',
                 'Before: ``%s``. After: ``%s``.' % (before.path, after.path), '', comparison(before, after)]
        listed = [cell in (breakdown.macros['sustained'] or {}) for breakdown in (before, after)]
        if not any(listed):
            continue
        try:
            table = ram_table(before, after, cell, energy, arguments.clock_mhz)
        except Failure as error:
            print('power compare: FAIL (%s)' % error)
            return 1
        rams += 1
        text += ['', 'The table RAMs (``%s``) in the sustained window against one read of %s pJ in each cycle '
                     'at %s MHz:' % (cell, '{:g}'.format(energy), '{:g}'.format(arguments.clock_mhz)), '', table]
    if not rams:
        print('power compare: FAIL (no level lists %s)' % cell)
        return 1

    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    for name, before, after in levels:
        changes = ', '.join('%s %s mW' % (window, change(before.units[window][LEVEL], after.units[window][LEVEL]))
                            for window in WINDOWS)
        print('power compare %s: %s' % (name, changes))
    print('power compare: PASS (%s)' % arguments.output)
    return 0


if __name__ == '__main__':
    # a crash must not pass for the exit code of a rejected table
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
