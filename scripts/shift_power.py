#!/usr/bin/env python3
"""Scan shift power: the timing views that the sessions read, and the block's
report from the sessions of the partition and the top."""

import argparse
import re
import sys

GROUPS = [("Clock", "clock tree"), ("Sequential", "sequential"),
          ("Combinational", "combinational"), ("Macro", "macro")]
ROWS = [name for name, _ in GROUPS] + ["Pad", "Total"]
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?\s*$")


def view(args):
    # one sequential function on every output, so that the engine reaches the
    # outputs of a memory or a partition and applies their activities
    with open(args.source) as stream:
        text = stream.read()
    flop = '\n    ff ("IQ", "IQN") { clocked_on : "%s"; next_state : "%s"; }' % (args.clock, args.clock)
    text, cells = re.subn(r'(\n\s*cell\s*\(\s*"?\w+"?\s*\)\s*\{)', lambda m: m.group(1) + flop, text)
    text, outputs = re.subn(r'(\n(\s*)direction\s*:\s*output\s*;)', r'\1\n\2function : "IQ";', text)
    if cells != 1 or outputs == 0:
        print(f"shift-power: FAIL ({args.source} has {cells} cells and {outputs} outputs, one cell with outputs expected)")
        return 1
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


class Level:
    def __init__(self, name, prefix, rates, errors):
        self.name = name
        self.prefix = prefix
        self.groups = {}
        self.summary = {}
        self.pins = {}
        self.clock_pins = {}
        self.unclocked = {}
        self.memories = {}
        self.outputs = {}
        self.errors = errors
        self.read_summary()
        for rate in rates:
            self.groups[rate] = self.read_report(rate)

    def fail(self, message):
        self.errors.append(f"{self.name}: {message}")

    def read_summary(self):
        path = f"{self.prefix}.summary"
        try:
            lines = open(path).read().splitlines()
        except OSError:
            self.fail(f"missing {path}")
            return
        for line in lines:
            key, _, value = line.partition("\t")
            words = key.split()
            if len(words) == 2 and words[0] in ("pins", "clock_pins"):
                fields = value.split()
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    self.fail(f"unparsed line in {path}: {line}")
                    continue
                getattr(self, words[0])[words[1]] = (int(fields[0]), int(fields[1]), fields[2:])
            elif len(words) == 2 and words[0] == "unclocked" and value.isdigit():
                self.unclocked[words[1]] = int(value)
            elif len(words) == 2 and words[0] == "memory":
                fields = value.split("\t")
                power = fields[-1].split() if len(fields) == 4 else []
                if len(power) != 4:
                    self.fail(f"unparsed line in {path}: {line}")
                    continue
                self.memories.setdefault(words[1], []).append(
                    (fields[0], fields[1], fields[2], [float(number) for number in power]))
            elif len(words) == 2 and words[0] == "outputs":
                fields = value.split()
                if len(fields) != 3:
                    self.fail(f"unparsed line in {path}: {line}")
                    continue
                self.outputs[words[1]] = (int(fields[0]), float(fields[1]), float(fields[2]))
            elif len(words) == 1 and value != line:
                self.summary[key] = value
            else:
                self.fail(f"unparsed line in {path}: {line}")
        for key in ("level", "clock", "held", "flops", "clock_gates", "held_drivers", "blocks", "shared_enables"):
            if key not in self.summary:
                self.fail(f"no {key} in {path}")
        if self.summary.get("level", self.name) != self.name:
            self.fail(f"{path} is of {self.summary['level']}")

    def read_report(self, rate):
        path = f"{self.prefix}.{rate}.rpt"
        try:
            lines = open(path).read().splitlines()
        except OSError:
            self.fail(f"missing {path}")
            return {}
        rows = {}
        for line in lines:
            match = ROW.match(line)
            if match and match.group(1) in ROWS:
                try:
                    rows.setdefault(match.group(1), []).append([float(match.group(i)) for i in range(2, 6)])
                except ValueError:
                    self.fail(f"unparsed line in {path}: {line}")
        for name in ROWS:
            if len(rows.get(name, [])) != 1:
                self.fail(f"{len(rows.get(name, []))} rows of {name} in {path}, one expected")
        if any(len(rows.get(name, [])) != 1 for name in ROWS):
            return {}
        groups = {name: rows[name][0] for name in ROWS}
        total = groups["Total"]
        if any(abs(value - sum(groups[name][i] for name, _ in GROUPS) - groups["Pad"][i]) > 1e-6 * max(1.0, total[3])
               for i, value in enumerate(total)):
            self.fail(f"the groups of {path} do not add up to its total")
        if groups["Pad"][3] != 0.0:
            self.fail(f"pad power in {path}, which has no pads")
        for name, values in groups.items():
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(1.0, total[3]):
                self.fail(f"the {name} row of {path} does not add up")
        return groups


def table(rows):
    lines = [f"{'':28}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"]
    for label, values in rows:
        lines.append(f"{label:28}{values[0] * 1e3:10.3f}{values[1] * 1e3:11.3f}{values[2] * 1e3:9.4f}{values[3] * 1e3:9.3f}")
    return lines


def report(args):
    errors = []
    partition = Level(args.partition, args.partition_prefix, args.rates, errors)
    top = Level(args.top, args.top_prefix, args.rates, errors)
    for level in (partition, top):
        for rate in args.rates:
            if rate not in level.pins:
                level.fail(f"no pin count at rate {rate}")
                continue
            counted, unknown, names = level.pins[rate]
            share = 100.0 * unknown / counted if counted else 100.0
            if share > args.unannotated:
                level.fail(f"{unknown} of {counted} pins ({share:.2f}%) have no activity at rate {rate},"
                           f" over the limit of {args.unannotated}% (first {' '.join(names)})")
            if rate not in level.clock_pins:
                level.fail(f"no clock pin count at rate {rate}")
                continue
            counted, slow, names = level.clock_pins[rate]
            if slow:
                level.fail(f"{slow} of {counted} register clock pins toggle below the scan clock's rate at rate {rate}"
                           f" (first {' '.join(names)})")
    if errors:
        for error in errors:
            print(f"shift-power: FAIL ({error})")
        return 1

    count = args.instances
    held = {level.name: level.summary["held"] for level in (partition, top)}
    lines = [
        "Santiam-WCE scan shift power at 25 MHz (estimate)",
        "",
        f"Generated by make shift-power (scripts/shift_power.tcl in sta, scripts/shift_power.py) from {args.source}.",
        "Every figure is an estimate from typical-corner Liberty and an assumed activity, not a simulation.",
        "",
        "Assumptions",
        "",
        f"- Corner: typical, {args.corner}, with the sign-off run's typical parasitics of each level.",
        f"- Clock: {top.summary['clock'].split()[0]} at {top.summary['clock'].split()[1]} ns with both edges in every"
        " cycle. It reaches every register, memory and partition clock pin at that rate, because scan_mode selects"
        " it at the clk_fast and pclk root muxes and at both divider bypass muxes, and scan_en opens every clock gate"
        f" ({partition.summary['clock_gates']} in the partition, {top.summary['clock_gates']} in the top).",
        f"- Held: {held[top.name]} in the top and {held[partition.name]} in the partition. The functional"
        f" clocks ({top.summary['stopped']}) and every other block input are held low, scan_in included.",
        "- Flip-flops: every flip-flop output toggles with the stated probability in each shift cycle at a duty of"
        " 0.5 (random fill), and the engine propagates that through the logic. Registers with no clock (the top's"
        f" spare cells, {top.unclocked.get(args.rates[0], 0)} there) stay quiet.",
        "- Memories: each memory clock edge costs the Liberty's energy for the state of the port's enables (the"
        " when conditions on A_CLK and B_CLK), weighted by the probability of that state. The enables come from"
        " flip-flops, so each is on for half the edges at either rate, and they are taken as independent, except"
        " where MEN shares its net with WEN or REN, where that net's own probability is used"
        f" ({partition.summary['shared_enables']} such ports in the partition, {top.summary['shared_enables']} in"
        " the top). Memory read data and the partitions' outputs toggle at the flip-flops' rate.",
        f"- Partitions: the top reads wce_pgroup's shift timing view, which has no power model, so the top's"
        f" macro group holds its memories only. The block is the top's own figure plus {count} times the"
        " partition's. The partition's inputs take the largest activity that the top drives into any instance.",
        "",
    ]
    for rate in args.rates:
        part = partition.groups[rate]
        own = top.groups[rate]
        rows = []
        for level, groups in ((partition, part), (top, own)):
            for name, label in GROUPS:
                rows.append((f"{level.name} {label}", groups[name]))
            rows.append((f"{level.name} total", groups["Total"]))
        for name, label in GROUPS:
            rows.append((f"block {label}", [own[name][i] + count * part[name][i] for i in range(4)]))
        block = [own["Total"][i] + count * part["Total"][i] for i in range(4)]
        rows.append(("block total", block))
        title = f"Toggle rate {rate} a shift cycle" if rate == args.rates[0] else f"Sensitivity: toggle rate {rate} a shift cycle"
        lines += [title, "", "power (mW)"] + table(rows) + [""]
        lines.append(f"Block: {block[3] * 1e3:.2f} mW = {top.name} {own['Total'][3] * 1e3:.2f} mW"
                     f" + {count} x {partition.name} {part['Total'][3] * 1e3:.2f} mW (estimate).")
        lines.append("")

    lines += ["Memories", "", f"{'rate':6}{'instance':58}{'enables, duty of each net':52}{'total (mW)':>10}"]
    for level in (partition, top):
        for rate in args.rates:
            for instance, cell, duties, power in level.memories.get(rate, []):
                lines.append(f"{rate:6}{level.name + '/' + instance:58}{duties:52}{power[3] * 1e3:10.3f}")
    lines += ["", "Checks", ""]
    for level in (partition, top):
        for rate in args.rates:
            counted, unknown, _ = level.pins[rate]
            clocks, slow, _ = level.clock_pins[rate]
            lines.append(f"{level.name} at {rate}: {unknown} of {counted} pins without activity"
                         f" (limit {args.unannotated}%), {slow} of {clocks} clocked register clock pins below the scan"
                         f" clock's rate, {level.unclocked.get(rate, 0)} registers with no clock,"
                         f" {level.summary['flops']} flip-flops, {level.summary['held_drivers']} held drivers")
        for rate in args.rates:
            if rate in level.outputs and level.name == partition.name:
                outputs, mean, largest = level.outputs[rate]
                lines.append(f"{level.name} at {rate}: its {outputs} data outputs toggle {mean:.4f} a cycle on average"
                             f" and {largest:.4f} at most, against {rate} taken at the top")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    first = args.rates[0]
    block = top.groups[first]["Total"][3] + count * partition.groups[first]["Total"][3]
    print(f"shift-power: block {block * 1e3:.2f} mW at toggle rate {first} (estimate), report {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    view_parser = commands.add_parser("view")
    view_parser.add_argument("source")
    view_parser.add_argument("output")
    view_parser.add_argument("--clock", required=True)
    report_parser = commands.add_parser("report")
    report_parser.add_argument("--partition", default="wce_pgroup")
    report_parser.add_argument("--partition-prefix", required=True)
    report_parser.add_argument("--top", default="wce_top")
    report_parser.add_argument("--top-prefix", required=True)
    report_parser.add_argument("--instances", type=int, required=True)
    report_parser.add_argument("--rates", nargs="+", required=True)
    report_parser.add_argument("--unannotated", type=float, required=True)
    report_parser.add_argument("--corner", required=True)
    report_parser.add_argument("--source", required=True)
    report_parser.add_argument("--output", required=True)
    args = parser.parse_args()
    return view(args) if args.command == "view" else report(args)


if __name__ == "__main__":
    sys.exit(main())
