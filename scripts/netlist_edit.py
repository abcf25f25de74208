#!/usr/bin/env python3
"""Edited copies of a flat gate netlist as the layout tools write it."""

import argparse
import re
import sys

STATEMENT_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def instances(lines):
    """Yield (first line, last line, master, name) for each cell instance."""
    index = 0
    while index < len(lines):
        match = STATEMENT_START.match(lines[index])
        if match and match.group(1) not in KEYWORDS:
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            yield index, end, match.group(1), match.group(2).strip()
            index = end + 1
        else:
            index += 1


def pins(lines, first, last):
    text = " ".join(lines[first:last + 1])
    return {pin: net.strip() for pin, net in PIN.findall(text)}


def verilog_name(name):
    """The netlist spelling of a database name such as g\\[0\\].u.q$_DFF_."""
    plain = name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain


def drop_output(lines, port):
    header_end = next(i for i, line in enumerate(lines) if line.rstrip().endswith(");"))
    dropped = False
    for i in range(header_end + 1):
        stripped = lines[i].strip()
        if stripped in (port + ",", port + ");"):
            if stripped.endswith(");"):
                previous = i - 1
                lines[previous] = lines[previous].rstrip().rstrip(",") + ");"
            del lines[i]
            dropped = True
            break
    if not dropped:
        sys.exit(f"netlist edit: port {port} not in the module header")
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
    for i, line in enumerate(lines):
        if declaration.match(line):
            lines[i] = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", line)
            return lines
    sys.exit(f"netlist edit: no output declaration of {port}")


def swap_cell(lines, master, replacement, feeding):
    """Swap the first instance, by name, of master whose output net reaches a pin named feeding."""
    loads = {}
    found = []
    for first, last, cell, name in instances(lines):
        connections = pins(lines, first, last)
        for pin, net in connections.items():
            loads.setdefault(net, set()).add(pin)
        if cell == master:
            found.append((name, first, last, connections))
    for name, first, last, connections in sorted(found):
        output = connections.get("Y") or connections.get("X")
        if output and feeding in loads.get(output, set()):
            for i in range(first, last + 1):
                lines[i] = re.sub(r"^(\s*)" + re.escape(master) + r"(\s)", r"\g<1>" + replacement + r"\2", lines[i])
            print(f"netlist edit: {name} is now {replacement} (was {master}), output {output}")
            return lines
    sys.exit(f"netlist edit: no {master} drives a {feeding} pin")


def cut_scan(lines, order, chain, position):
    target = None
    with open(order) as handle:
        next(handle)
        for row in handle:
            fields = row.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[1]) == position:
                target = verilog_name(fields[2])
    if target is None:
        sys.exit(f"netlist edit: chain {chain} has no position {position} in {order}")
    for first, last, cell, name in instances(lines):
        if name == target:
            for i in range(first, last + 1):
                if ".SCD(" in lines[i]:
                    lines[i] = re.sub(r"\.SCD\((\\\S+\s|[^()]*)\)", ".SCD(1'b0)", lines[i])
                    print(f"netlist edit: scan input of {name} ({cell}) tied low")
                    return lines
            sys.exit(f"netlist edit: {name} has no SCD pin")
    sys.exit(f"netlist edit: instance {target} not found")


def tie_pin(lines, instance, pin, value):
    """Tie one input pin of one instance to a constant."""
    target = verilog_name(instance)
    for first, last, cell, name in instances(lines):
        if name != target:
            continue
        connections = pins(lines, first, last)
        if pin not in connections:
            sys.exit(f"netlist edit: {name} ({cell}) has no pin {pin}")
        pattern = re.compile(r"\." + re.escape(pin) + r"\((\\\S+\s|[^()]*)\)")
        for i in range(first, last + 1):
            if pattern.search(lines[i]):
                lines[i] = pattern.sub(f".{pin}(1'b{value})", lines[i], count=1)
                print(f"netlist edit: pin {pin} of {name} ({cell}) tied to {value}, was {connections[pin]}")
                return lines
        sys.exit(f"netlist edit: pin {pin} of {name} spans lines")
    sys.exit(f"netlist edit: instance {target} not found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop-output", help="turn an output port into a wire of the module")
    drop.add_argument("--port", required=True, action="append")
    swap = commands.add_parser("swap-cell", help="give one instance another cell with the same pins")
    swap.add_argument("--master", required=True)
    swap.add_argument("--to", required=True)
    swap.add_argument("--feeding", default="D", help="a pin that the swapped cell's output reaches")
    cut = commands.add_parser("cut-scan", help="tie the scan input of one flop of a chain low")
    cut.add_argument("--order", required=True, help="the chain order, scan_chains.tsv")
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True)
    tie = commands.add_parser("tie-pin", help="tie one input pin of one instance to 0 or 1")
    tie.add_argument("--instance", required=True, help="the instance, as the database names it")
    tie.add_argument("--pin", required=True)
    tie.add_argument("--value", choices=("0", "1"), default="0")
    args = parser.parse_args()

    lines = read(args.netlist)
    if args.command == "drop-output":
        for port in args.port:
            lines = drop_output(lines, port)
    elif args.command == "swap-cell":
        lines = swap_cell(lines, args.master, args.to, args.feeding)
    elif args.command == "tie-pin":
        lines = tie_pin(lines, args.instance, args.pin, args.value)
    else:
        lines = cut_scan(lines, args.order, args.chain, args.position)
    write(args.output, lines)


if __name__ == "__main__":
    main()
