#!/usr/bin/env python3
"""Shift cycles of two stitchings of the top's chains, and the cheapest rewiring
that moves segments of one chain into others of the same clock.

A move takes a run of consecutive flops out of the source chain, joins the flops
on either side of it, and puts the run between two neighbours of the target
chain. It cuts three links and lays three new ones, on scan-only pins, so a
metal-only change can make it. A link that leaves a synchronizer's first stage is
never cut, and every flop of the run and both ends of the target link share one
clock, so no lockup latch is needed. A report, not a check.
"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"scan rebalance: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            fail(f"{path} does not begin with the chain, position, instance and clock columns")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                chains[int(fields[0])].append((int(fields[1]), fields[2].replace("\\", ""), fields[3]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for chain, rows in chains.items():
        rows.sort()
        if [position for position, _, _ in rows] != list(range(len(rows))):
            fail(f"{path}: chain {chain} has gaps in its positions")
    if not chains:
        fail(f"{path} lists no chain")
    return {chain: [(name, clock) for _, name, clock in rows] for chain, rows in chains.items()}


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        fail(f"{path}: no placed components")
    return places


def first_stage(name):
    return ".stage1" in name


def distance(places, a, b):
    if a not in places or b not in places:
        fail(f"no place for {a if a not in places else b}")
    (xa, ya), (xb, yb) = places[a], places[b]
    return abs(xa - xb) + abs(ya - yb)


def best_move(chains, source, target, count, places, taken):
    # the run source[i:i+count] between neighbours source[i-1] and source[i+count],
    # put between target[j] and target[j+1]
    best = None
    run_chain = chains[source]
    into = chains[target]
    for i in range(1, len(run_chain) - count):
        span = range(i - 1, i + count + 1)
        if any(position in taken for position in span):
            continue
        clocks = {clock for _, clock in run_chain[i - 1:i + count + 1]}
        if len(clocks) != 1 or first_stage(run_chain[i - 1][0]) or first_stage(run_chain[i + count - 1][0]):
            continue
        clock = clocks.pop()
        before, first, last, after = (run_chain[i - 1][0], run_chain[i][0], run_chain[i + count - 1][0],
                                      run_chain[i + count][0])
        bypass = distance(places, before, after)
        for j in range(len(into) - 1):
            (a, clock_a), (b, clock_b) = into[j], into[j + 1]
            if clock_a != clock or clock_b != clock or first_stage(a):
                continue
            links = [(before, after, bypass), (a, first, distance(places, a, first)), (last, b, distance(places, last, b))]
            cut = distance(places, before, first) + distance(places, last, after) + distance(places, a, b)
            added = sum(length for _, _, length in links)
            if best is None or added < best["added"]:
                best = {"positions": (i, i + count - 1), "target_link": (j, j + 1), "links": links,
                        "cut": cut, "added": added, "clock": clock,
                        "cuts": [(before, first), (last, after), (a, b)]}
    if best is None:
        fail(f"no run of {count} flops in chain {source} fits a link of chain {target}")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the top's scan_chains.tsv before the change")
    parser.add_argument("--after", required=True, help="the top's scan_chains.tsv after the change")
    parser.add_argument("--partition", required=True, help="the partition's scan_chains.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's layout after the change")
    parser.add_argument("--source", type=int, required=True)
    parser.add_argument("--move", action="append", default=[], metavar="CHAIN:FLOPS")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = read_chains(args.before)
    after = read_chains(args.after)
    partition = read_chains(args.partition)
    places = read_places(args.def_file)
    inner = max(len(rows) for rows in partition.values())

    lines = ["Scan shift cycles of the top's chains",
             f"before: {args.before}", f"after:  {args.after}", f"partition: {args.partition}", "",
             "chain  before  after"]
    for chain in sorted(after):
        lines.append(f"{chain:5d}  {len(before.get(chain, [])):6d}  {len(after[chain]):5d}")
    lines.append(f"partition chains, longest {inner}")
    lines.append("")
    top_before = max(len(rows) for rows in before.values())
    top_after = max(len(rows) for rows in after.values())
    lines += ["shift cycles a pattern (longest chain, and one capture cycle)",
              f"all chains in parallel:  before {max(top_before, inner) + 1}, after {max(top_after, inner) + 1}",
              f"top's chains alone:      before {top_before + 1}, after {top_after + 1}", ""]

    lengths = {chain: len(rows) for chain, rows in after.items()}
    taken = set()
    for move in args.move:
        try:
            target, count = (int(part) for part in move.split(":"))
        except ValueError:
            fail(f"--move takes CHAIN:FLOPS, not {move}")
        if target not in after or args.source not in after:
            fail(f"no chain {target} or {args.source}")
        choice = best_move(after, args.source, target, count, places, taken)
        first, last = choice["positions"]
        taken.update(range(first - 1, last + 2))
        lengths[args.source] -= count
        lengths[target] += count
        lines.append(f"move {count} {choice['clock']} flops, chain {args.source} positions {first} to {last}, "
                     f"into chain {target} between positions {choice['target_link'][0]} and {choice['target_link'][1]}")
        for start, end in choice["cuts"]:
            lines.append(f"  cut  {start} -> {end}")
        for start, end, length in choice["links"]:
            lines.append(f"  join {start} -> {end} ({length:.0f} um)")
        lines.append(f"  new links {choice['added']:.0f} um, links cut {choice['cut']:.0f} um, "
                     f"longest new link {max(length for _, _, length in choice['links']):.0f} um")
    if args.move:
        longest = max(lengths.values())
        lines += ["", "lengths after the moves: " + ", ".join(f"{chain} {lengths[chain]}" for chain in sorted(lengths)),
                  f"top's chains alone: {longest + 1} cycles a pattern, all in parallel: {max(longest, inner) + 1}"]
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
