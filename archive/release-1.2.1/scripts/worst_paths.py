#!/usr/bin/env python3
"""The worst paths of a sign-off run, by level, mode, corner and check, from its timing tables."""
import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    found = 0
    for entry in args.runs:
        level, folder = entry.split("=", 1)
        tables = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
        if not tables:
            print(f"worst paths: FAIL (no timing tables under {folder})")
            return 1
        for table in tables:
            mode, corner = table.split(os.sep)[-3:-1]
            paths = {"max": [], "min": []}
            with open(table) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "slack" and fields[1] in paths and len(fields) >= 7:
                        paths[fields[1]].append((float(fields[4]), fields[2], fields[6], fields[5]))
            for kind, check in (("max", "setup"), ("min", "hold")):
                for slack, group, start, end in sorted(paths[kind])[:args.count]:
                    print(f"{level:10s} {mode:5s} {corner.split('_')[0]:4s} {check:5s} {slack:+8.3f} "
                          f"{start} -> {end} ({group})")
                    found += 1
    if found == 0:
        print("worst paths: FAIL (no slack rows)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
