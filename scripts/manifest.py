#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"manifest: FAIL ({message})")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--entry", action="append", required=True, help="FILE:SOURCE:TARGET")
    parser.add_argument("--name", default="MANIFEST.txt")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changes:
        state = f"dirty, {len(changes)} paths differ from the commit: " + ", ".join(line[3:] for line in changes)
    else:
        state = "clean"

    rows = []
    for entry in args.entry:
        parts = entry.split(":")
        if len(parts) != 3:
            fail(f"unparsed entry {entry}")
        name, source, target = parts
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        if os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        rows.append((name, target, source, os.path.getsize(path), sha256(path)))
    listed = {row[0] for row in rows} | {args.name}
    extra = sorted(set(os.listdir(args.folder)) - listed)
    if extra:
        fail(f"files in {args.folder} that no entry names: {', '.join(extra)}")

    with open(os.path.join(args.folder, args.name), "w") as handle:
        handle.write(f"# commit {commit}\n# tree {state}\n")
        handle.write("file\ttarget\tsource\tbytes\tsha256\n")
        for row in sorted(rows):
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"manifest: {len(rows)} files in {args.folder}/{args.name}, commit {commit[:12]}, tree {state.split(',')[0]}")


if __name__ == "__main__":
    main()
