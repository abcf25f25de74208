#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import queue
import re
import subprocess
import sys

VERDICT = re.compile(r'^lockstep: (PASS|FAIL) \((\d+) comparisons, (\d+) differences\)$', re.M)
PORT = re.compile(r'^lockstep port (\w+): (\d+) comparisons, (\d+) differences$', re.M)
DIFFERENCE = re.compile(r'lockstep: \w+ differs at .*')


def cores(text):
    found = []
    for part in text.split(','):
        low, _, high = part.partition('-')
        found.extend(range(int(low), int(high or low) + 1))
    return found


def run_name(plusargs):
    return plusargs.replace('+', '').replace('=', '-').replace(' ', '_')


def judge(log, status, outputs):
    try:
        with open(log, errors='replace') as handle:
            text = handle.read()
    except OSError as error:
        return 2, 'no log (%s)' % error
    verdicts = VERDICT.findall(text)
    ports = {name: (int(compared), int(differed)) for name, compared, differed in PORT.findall(text)}
    if len(verdicts) != 1 or status not in (0, 1):
        return 2, 'no lockstep verdict (simulator wrapper exit %d), see %s' % (status, log)
    missing = [name for name in outputs if not ports.get(name, (0, 0))[0]]
    extra = sorted(set(ports) - set(outputs))
    if missing or extra:
        return 2, 'ports %s, see %s' % (', '.join(['%s not compared' % name for name in missing]
                                                  + ['%s not a port' % name for name in extra]), log)
    verdict, compared, differed = verdicts[0][0], int(verdicts[0][1]), int(verdicts[0][2])
    bench = 'BENCH PASS' if re.search(r'^BENCH PASS$', text, re.M) else 'no BENCH PASS'
    summary = '%d comparisons, %d differences, %s' % (compared, differed, bench)
    if compared != sum(value[0] for value in ports.values()) or differed != sum(value[1] for value in ports.values()):
        return 2, 'port lines do not add up to %s, see %s' % (summary, log)
    first = DIFFERENCE.search(text)
    if verdict == 'PASS' and differed == 0 and compared > 0 and bench == 'BENCH PASS' and status == 0:
        return 0, summary
    return 1, summary + ('; first: %s' % first.group(0) if first else '') + ', see %s' % log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*', metavar='PLUSARGS', help='runs, each one argument; all of design.json by default')
    parser.add_argument('--sim', required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--release', required=True, metavar='FILES_TXT')
    parser.add_argument('--outputs', required=True, metavar='OUTPUTS_TXT')
    parser.add_argument('--module', required=True)
    parser.add_argument('--root', default='.', help='folder that holds the RTL of design.json')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800, metavar='SECONDS')
    args = parser.parse_args()

    with open('design.json') as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.root, path) for path in design['files']]
    bench = design['bench']['files']
    runs = args.runs or design['bench']['plusargs']
    with open(args.release) as handle:
        release = handle.read().split()
    with open(args.outputs) as handle:
        outputs = handle.read().split()
    if not release or not outputs:
        print('lockstep: FAIL (no release files or no output ports listed)')
        return 2

    # one run a slot of VERIF_THREADS cores of VERIF_CPUS
    threads = int(os.environ.get('VERIF_THREADS', '1'))
    free = cores(os.environ.get('VERIF_CPUS', '0-3'))
    slots = queue.Queue()
    for start in range(0, len(free) - threads + 1, threads):
        slots.put(free[start:start + threads])
    if slots.empty():
        print('lockstep: FAIL (VERIF_CPUS has fewer cores than VERIF_THREADS)')
        return 2
    os.makedirs(args.out, exist_ok=True)

    def simulate(plusargs):
        log = os.path.join(args.out, run_name(plusargs) + '.log')
        if os.path.exists(log):
            os.remove(log)
        slot = slots.get()
        env = dict(os.environ, VERIF_CPUS=','.join(str(core) for core in slot), VERIF_THREADS=str(threads))
        command = [args.sim, log, design['bench']['top'], *args.models, *rtl, *release, *bench, args.module,
                   *plusargs.split()]
        try:
            status = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return 2, 'no verdict within %d s, see %s' % (args.timeout, log)
        finally:
            slots.put(slot)
        return judge(log, status, outputs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=slots.qsize()) as pool:
        results = list(pool.map(simulate, runs))

    worst = 0
    for plusargs, (status, text) in zip(runs, results):
        print('lockstep %s: %s (%s)' % (plusargs, 'PASS' if status == 0 else 'FAIL', text))
        worst = max(worst, status)
    if worst == 0:
        print('lockstep: PASS (%d runs)' % len(runs))
    else:
        print('lockstep: FAIL (%d of %d runs)' % (sum(1 for status, _ in results if status), len(runs)))
    return worst


if __name__ == '__main__':
    sys.exit(main())
