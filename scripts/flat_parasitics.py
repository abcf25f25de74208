#!/usr/bin/env python3

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

# RC corner, the sign-off run's file and the capacitance factor of our own
# extraction, the spread that sign-off takes for the platform's nominal rules
CORNERS = {"max": ("slow_1p08V_125C.spef", 1.12), "min": ("fast_1p32V_m40C.spef", 0.88)}


def fail(message):
    print(f"flat_parasitics: FAIL {message}")
    sys.exit(1)


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def valid(path, design):
    with open(path, errors="replace") as spef:
        head = spef.read(4096)
        if f'*DESIGN "{design}"' not in head:
            return False
        if "\n*D_NET" in head:
            return True
        for line in spef:
            if line.startswith("*D_NET"):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's parasitics folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -threads 1")
    args = parser.parse_args()

    for path in (args.def_file, args.netlist):
        if not os.path.isfile(path):
            fail(f"{args.level}: no routed database {path}")
    os.makedirs(args.out, exist_ok=True)
    note = os.path.join(args.out, "source.txt")

    # a copy of the DEF and netlist, so that a layout rewritten meanwhile can't
    # mix two runs
    layout = os.path.join(args.out, "final.def")
    netlist = os.path.join(args.out, "final.v")
    sources = [(args.def_file, layout), (args.netlist, netlist)]
    before = [os.stat(source) for source, _ in sources]
    if abs(before[0].st_mtime - before[1].st_mtime) > 600:
        fail(f"{args.level}: {args.def_file} and {args.netlist} are from different runs")
    for (source, copy), status in zip(sources, before):
        if not os.path.isfile(copy) or os.path.getmtime(copy) != status.st_mtime:
            shutil.copy2(source, copy)
    if [os.stat(source).st_mtime for source, _ in sources] != [status.st_mtime for status in before]:
        fail(f"{args.level}: the routed database was rewritten while it was read")
    origin = f"{args.def_file} and {os.path.basename(args.netlist)} of {stamp(args.def_file)}"
    routed = os.path.getmtime(layout)

    def fresh(paths):
        return all(os.path.isfile(path) and os.path.getmtime(path) > routed for path in paths)

    # the sign-off run's SPEF when it is newer than the DEF, else our own extraction
    signed = [os.path.join(args.signoff, name) for name, _ in CORNERS.values()]
    own = [os.path.join(args.out, f"{corner}.spef") for corner in CORNERS]
    if fresh(signed):
        for source, target in zip(signed, own):
            shutil.copyfile(source, target)
        with open(note, "w") as handle:
            handle.write(f"{args.level}: sign-off run {args.signoff} ({stamp(signed[0])}), "
                         f"from {origin}\n")
    elif fresh(own + [note]) and "extract_rc.tcl with" in open(note).read():
        pass
    else:
        for path in own + [note]:
            if os.path.exists(path):
                os.remove(path)
        for path in args.lef + [args.rules]:
            if not os.path.isfile(path):
                fail(f"{args.level}: missing {path}")
        environment = dict(os.environ, RC_LEFS=" ".join(args.lef), RC_DEF=layout, RC_RULES=args.rules,
                           RC_OUT=args.out, RC_CORNERS=" ".join(f"{c} {f}" for c, (_, f) in CORNERS.items()))
        log = os.path.join(args.out, "extract.log")
        command = shlex.split(args.openroad) + ["-no_splash", "-exit",
                                                 os.path.join(os.path.dirname(__file__), "extract_rc.tcl")]
        with open(log, "w") as handle:
            status = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"{args.level}: extraction exited {status}, see {log}")
        with open(note, "w") as handle:
            handle.write(f"{args.level}: extracted by scripts/extract_rc.tcl with {os.path.basename(args.rules)}, "
                         f"capacitance x{CORNERS['max'][1]} (max) and x{CORNERS['min'][1]} (min), "
                         f"from {origin}\n")

    for path in own:
        if not os.path.isfile(path) or not valid(path, args.level):
            fail(f"{args.level}: {path} holds no parasitics of {args.level}")
    print(f"flat_parasitics: {open(note).read().strip()}")


if __name__ == "__main__":
    main()
