#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys
import traceback

from placed_cells import Failure
from power_split import number, read_instances

FIGURES = ['power_mw', 'macro_power_mw', 'workload_ns']
TOLERANCE_MW = 1e-6


class Run:
    def __init__(self, folder):
        self.report = os.path.join(folder, 'report.json')
        self.table = os.path.join(folder, 'power', 'instances.tsv')
        with open(self.report) as handle:
            try:
                report = json.load(handle)
            except json.JSONDecodeError as error:
                raise Failure('%s: %s' % (self.report, error))
        figures = report.get('figures') if isinstance(report, dict) else None
        if not isinstance(figures, dict):
            raise Failure('%s has no figures' % self.report)
        missing = [name for name in FIGURES if isinstance(figures.get(name), bool)
                   or not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
        if missing:
            raise Failure('%s has no number for %s' % (self.report, ', '.join(missing)))
        self.figures = figures
        self.rows = read_instances(self.table)

    def cells(self, cell):
        return [(name, values[3] * 1e3) for name, master, values in self.rows if master == cell]


def ram_count(text):
    cell, _, count = text.partition('=')
    if not cell or not count.isdigit() or int(count) < 1:
        raise argparse.ArgumentTypeError('%s is not CELL=COUNT' % text)
    return cell, int(count)


def rams(run, cell, count, level):
    found = run.cells(cell)
    if len(found) != count:
        raise Failure('%s lists %d %s where %s has %d' % (run.table, len(found), cell, level, count))
    return sum(power for _, power in found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True, metavar='RUN')
    parser.add_argument('--partition', required=True, metavar='RUN')
    parser.add_argument('--partition-cell', default='wce_pgroup')
    parser.add_argument('--partitions', type=int, required=True)
    parser.add_argument('--top-rams', type=ram_count, required=True, metavar='CELL=COUNT')
    parser.add_argument('--partition-rams', type=ram_count, required=True, metavar='CELL=COUNT')
    parser.add_argument('--limit', type=float, required=True, metavar='MW')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # a stale result must not stand in for this run's
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        top = Run(arguments.top)
        partition = Run(arguments.partition)
        instances = top.cells(arguments.partition_cell)
        if len(instances) != arguments.partitions:
            raise Failure('%s lists %d %s where the top has %d' % (
                top.table, len(instances), arguments.partition_cell, arguments.partitions))
        top_cell, top_count = arguments.top_rams
        partition_cell, partition_count = arguments.partition_rams
        top_rams = rams(top, top_cell, top_count, 'the top')
        partition_rams = rams(partition, partition_cell, partition_count, 'the partition')
    except (OSError, Failure) as error:
        print('power load: FAIL (%s)' % error)
        return 2

    # the top's macro figure is its RAMs and each partition at the partition run's
    # power_mw, so a partition run other than the one the top counted shows here
    partitions = arguments.partitions * partition.figures['power_mw']
    problems = []
    if abs(top.figures['macro_power_mw'] - partitions - top_rams) > TOLERANCE_MW:
        problems.append('%s: macro_power_mw %.6f mW is not %d x %.6f mW of %s and %.6f mW of the RAMs' % (
            top.report, top.figures['macro_power_mw'], arguments.partitions, partition.figures['power_mw'],
            partition.report, top_rams))
    if abs(partition.figures['macro_power_mw'] - partition_rams) > TOLERANCE_MW:
        problems.append('%s: macro_power_mw %.6f mW is not the RAMs\' %.6f mW' % (
            partition.report, partition.figures['macro_power_mw'], partition_rams))
    if abs(top.figures['workload_ns'] - partition.figures['workload_ns']) > 1e-6:
        problems.append('the top ran %s ns and the partition %s ns' % (
            number(top.figures['workload_ns'], 2), number(partition.figures['workload_ns'], 2)))
    if problems:
        for line in problems:
            print('power load: %s' % line)
        print('power load: FAIL (the runs do not agree)')
        return 2

    block = top.figures['power_mw']
    own = block - partitions
    result = block - top_rams - arguments.partitions * partition_rams
    lines = [
        'block %s mW over %s ns (%s)' % (number(block, 4), number(top.figures['workload_ns'], 2), top.report),
        'top\'s own cells %s mW, %d partitions at %s mW (%s)' % (
            number(own, 4), arguments.partitions, number(partition.figures['power_mw'], 4), partition.report),
        'less the top\'s %d %s, %s mW' % (top_count, top_cell, number(top_rams, 4)),
        'less %d x the partition\'s %d %s, %d x %s = %s mW' % (
            arguments.partitions, partition_count, partition_cell, arguments.partitions,
            number(partition_rams, 4), number(arguments.partitions * partition_rams, 4)),
    ]
    if result > arguments.limit:
        verdict = 'FAIL, %s mW without the RAMs, over the limit of %g mW' % (number(result, 4), arguments.limit)
    else:
        verdict = 'PASS, %s mW without the RAMs, within the limit of %g mW' % (number(result, 4), arguments.limit)
    lines.append(verdict)
    for line in lines:
        print('power load: %s' % line)

    with open(arguments.output, 'w') as handle:
        handle.write('Block power in the table-load window without the table and fail-log RAMs, an estimate '
                     '(generated by scripts/power_load.py in make power-windows)\n\n')
        handle.write('The analysis understates the RAMs in this window, because it takes the product of their '
                     'enables\' probabilities, so they are left out. The figures are sign-off\'s at the typical '
                     'corner.\n\n')
        handle.write(''.join(line + '\n' for line in lines))
    return 1 if result > arguments.limit else 0


if __name__ == '__main__':
    # a crash must not pass for the exit code of a rejected figure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
