#!/usr/bin/env python3
"""Scan chain lengths of a level in shift cycles, one "chain length" pair a line, from the stitched
chain order."""

import argparse
import collections
import sys


def read_order(path):
    """Shift cycles of each chain: one for each flop, but none for a falling-edge flop
    right after a rising-edge one, which takes the same bit half a cycle later."""
    rows = collections.defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"scan lengths: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"] or "edge" not in header:
            sys.exit(f"scan lengths: {path} does not begin with the chain, position and instance columns"
                     " or has no edge column")
        edge_column = header.index("edge")
        for number, row in enumerate(handle, start=2):
            fields = row.rstrip("\n").split("\t")
            try:
                chain, position = int(fields[0]), int(fields[1])
                edge = fields[edge_column]
            except (ValueError, IndexError):
                sys.exit(f"scan lengths: {path}:{number}: cannot read '{row.rstrip()}'")
            if edge not in ("rise", "fall"):
                sys.exit(f"scan lengths: {path}:{number}: edge '{edge}' is neither rise nor fall")
            if position in rows[chain]:
                sys.exit(f"scan lengths: {path}:{number}: chain {chain} position {position} twice")
            rows[chain][position] = edge
    lengths = {}
    for chain, edges in rows.items():
        if set(edges) != set(range(len(edges))):
            sys.exit(f"scan lengths: {path}: chain {chain} has gaps in its positions")
        cycles = 0
        previous = None
        for position in range(len(edges)):
            if not (edges[position] == "fall" and previous == "rise"):
                cycles += 1
            previous = edges[position]
        lengths[chain] = cycles
    if not lengths:
        sys.exit(f"scan lengths: {path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="scan_chains.tsv of the level")
    parser.add_argument("--partition", help="scan_chains.tsv of the partition, for a top")
    parser.add_argument("--instances", type=int, default=0,
                        help="partitions at the top; chain c of partition k is chain 4k+c there")
    parser.add_argument("--adjust", action="append", default=[], metavar="CHAIN:DELTA",
                        help="change one chain's length, for the self-test")
    args = parser.parse_args()

    lengths = read_order(args.order)
    if args.partition:
        inner = read_order(args.partition)
        per_partition = len(inner)
        for instance in range(args.instances):
            for chain, length in inner.items():
                index = instance * per_partition + chain
                if index in lengths:
                    sys.exit(f"scan lengths: chain {index} is both the top's and a partition's")
                lengths[index] = length
    for change in args.adjust:
        chain, delta = (int(part) for part in change.split(":"))
        if chain not in lengths:
            sys.exit(f"scan lengths: no chain {chain} to adjust")
        lengths[chain] += delta

    expected = set(range(len(lengths)))
    if set(lengths) != expected:
        sys.exit(f"scan lengths: chains {sorted(set(lengths) ^ expected)} missing or out of range")
    for chain in sorted(lengths):
        print(chain, lengths[chain])


if __name__ == "__main__":
    main()
