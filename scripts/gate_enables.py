#!/usr/bin/env python3
"""Check that the enable of every clock gate cell in a gate netlist comes from a
register output, through buffers and inverters only."""

import argparse
import re
import sys

# liberty

LIBERTY_TOKEN = re.compile(r"/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;", re.S)


class Unreadable(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = None
        self.clock_gate = False
        self.enable_pins = []


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell is not None and len(stack) == 3 and kind in ("pin", "bus"):
                pin = name
                cell.pins.setdefault(pin, None)
            elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = kind
        elif token == "}":
            if not stack:
                raise Unreadable(f"unbalanced braces in {path}")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        else:
            attribute, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None:
                continue
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and len(stack) == 3:
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value.replace(" ", "")
                elif attribute == "clock_gate_enable_pin" and value == "true":
                    cell.enable_pins.append(pin)
    if stack:
        raise Unreadable(f"unbalanced braces in {path}")


def kind_of(cell):
    """register, buffer, inverter, constant or logic, with the input that a buffer or inverter follows."""
    if cell.sequential in ("ff", "ff_bank"):
        return "register", None
    if cell.sequential or cell.clock_gate:
        return "logic", None
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(outputs) != 1:
        return "logic", None
    function = cell.functions.get(outputs[0], "")
    if function in ("0", "1"):
        return "constant", None
    if len(inputs) != 1:
        return "logic", None
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer", inputs[0]
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"!({inputs[0]})"):
        return "inverter", inputs[0]
    return "logic", None


# netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(.)",
                           re.S)


class Unparsed(Exception):
    pass


def tokens(text):
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        token = match.group(0)
        start_line = line
        line += token.count("\n")
        if match.lastindex is None:
            continue
        kind = ("escaped", "constant", "name", "number", "symbol")[match.lastindex - 1]
        yield kind, token, start_line


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise Unparsed("the netlist ends inside a statement")
        if expected is not None and item[1] != expected:
            raise Unparsed(f"line {item[2]}: '{expected}' expected, '{item[1]}' found")
        self.index += 1
        return item

    def name(self):
        kind, text, line = self.take()
        if kind == "escaped":
            return text[1:]
        if kind == "name":
            return text
        raise Unparsed(f"line {line}: a name expected, '{text}' found")

    def number(self):
        kind, text, line = self.take()
        if kind != "number":
            raise Unparsed(f"line {line}: a number expected, '{text}' found")
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text, line = self.take()
            if text != "module":
                raise Unparsed(f"line {line}: 'module' expected, '{text}' found")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, line = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif text == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise Unparsed(f"line {line}: statement starts with '{text}'")

    def declaration(self, module):
        kind = self.take()[1]
        span = self.range()
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([(name, None)], [("constant", kind[-1])]))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        """A list of bit references: (net, index) or ('constant', text)."""
        kind, text, line = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width = int(text.split("'")[0] or "1")
            value = text.split("'")[1][1:]
            return [("constant", value)] * width
        if kind == "number":
            self.take()
            return [("constant", text)]
        name = self.name()
        span = self.range()
        return [(name, span)]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            raise Unparsed(f"line {self.peek()[2]}: parameters on an instance of {master}")
        line = self.peek()[2]
        name = self.name()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections, line))


def bits(module, reference):
    """Expand a reference to single-bit net names."""
    name, span = reference
    if name == "constant":
        return [f"constant {span}"]
    declared = module.ranges.get(name)
    if span is None and declared is None:
        return [name]
    msb, lsb = span if span is not None else declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, expression):
    result = []
    for reference in expression:
        result.extend(bits(module, reference))
    return result


def check(module, cells, report):
    drivers = {}
    loads_unknown = {}

    def drive(net, source):
        drivers.setdefault(net, []).append(source)

    for port, direction in module.ports.items():
        if direction in ("input", "inout"):
            for net in bits(module, (port, None)):
                drive(net, ("port", port))
    for left, right in module.assigns:
        left_bits, right_bits = expand(module, left), expand(module, right)
        if len(left_bits) != len(right_bits):
            raise Unparsed(f"an assignment of {len(right_bits)} bits to {len(left_bits)}")
        for net, source in zip(left_bits, right_bits):
            drive(net, ("assign", source))

    gates = []
    connected = {}
    for master, name, connections, line in module.instances:
        cell = cells.get(master)
        for pin, expression in connections.items():
            nets = expand(module, expression)
            if len(nets) == 1:
                connected[(name, pin)] = nets[0]
            if cell is None or pin not in cell.pins:
                for net in nets:
                    loads_unknown.setdefault(net, []).append(f"{name}.{pin} ({master})")
                continue
            if cell.pins[pin] in ("output", "inout"):
                for net in nets:
                    drive(net, ("cell", name, master, pin))
        if cell is not None and cell.clock_gate:
            gates.append((name, master, connections, cell))

    failed = 0
    for name, master, connections, cell in sorted(gates, key=lambda gate: gate[0]):
        if len(cell.enable_pins) != 1:
            verdict = f"no single enable pin in the Liberty of {master}"
        elif cell.enable_pins[0] not in connections or not connections[cell.enable_pins[0]]:
            verdict = f"{cell.enable_pins[0]} unconnected"
        else:
            nets = expand(module, connections[cell.enable_pins[0]])
            verdict = trace(nets[0], drivers, loads_unknown, connected, cells) if len(nets) == 1 else "a bus on the enable"
        good = verdict.startswith("from ")
        failed += not good
        report(f"{'' if good else 'FAIL '}{name} ({master}): {cell.enable_pins[0] if cell.enable_pins else '?'} {verdict}")
    return len(gates), failed


def trace(net, drivers, loads_unknown, connected, cells):
    path = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("constant "):
            return f"tied to {net.split()[1]}"
        if net in seen:
            return f"in a loop through {', '.join(path)}"
        seen.add(net)
        sources = drivers.get(net, [])
        if not sources:
            if net in loads_unknown:
                return f"net {net} has no known driver (pins of unknown cells: {', '.join(loads_unknown[net][:3])})"
            return f"net {net} undriven"
        if len(sources) > 1:
            return f"net {net} has {len(sources)} drivers"
        source = sources[0]
        if source[0] == "port":
            return f"driven by the input port {source[1]}"
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, master, pin = source
        kind, follow = kind_of(cells[master])
        if kind == "register":
            through = f" through {', '.join(path)}" if path else ""
            inverted = ", inverted" if inversions % 2 else ""
            return f"from {instance} {pin} ({master}){through}{inverted}"
        if kind == "constant":
            return f"tied by {instance} ({master})"
        if kind == "logic":
            return f"driven by logic, {instance} {pin} ({master}), net {net}"
        path.append(f"{instance} ({master})")
        inversions += kind == "inverter"
        if (instance, follow) not in connected:
            return f"{instance} ({master}) has no single net on {follow}"
        net = connected[(instance, follow)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--top", help="the module to check, where the netlist has several")
    parser.add_argument("--report", help="a copy of the gate list")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        count = len(cells)
        try:
            read_liberty(path, cells)
            if len(cells) == count:
                raise Unreadable(f"no cell in {path}")
        except OSError as error:
            print(f"gate enables: FAIL (no Liberty {path}: {error.strerror})")
            sys.exit(2)
        except Unreadable as error:
            print(f"gate enables: FAIL ({error})")
            sys.exit(2)
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"gate enables: FAIL (no netlist {args.netlist}: {error.strerror})")
        sys.exit(2)

    lines = []

    def report(line):
        lines.append(line)
        print(line)

    try:
        modules = Parser(text).modules()
        if not modules:
            raise Unparsed("no module")
        if args.top:
            if args.top not in modules:
                raise Unparsed(f"no module {args.top}")
            module = modules[args.top]
        elif len(modules) == 1:
            module = next(iter(modules.values()))
        else:
            raise Unparsed(f"{len(modules)} modules and no --top")
        gates, failed = check(module, cells, report)
    except Unparsed as error:
        print(f"gate enables: FAIL (unparsed netlist {args.netlist}: {error})")
        sys.exit(2)

    if gates == 0:
        verdict = f"gate enables: FAIL (no clock gate cell in {args.netlist})"
    elif failed:
        verdict = f"gate enables: FAIL ({failed} of {gates} gates in {module.name} not behind a register)"
    else:
        verdict = f"gate enables: PASS ({gates} gates in {module.name}, each behind a register)"
    report(verdict)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if gates and not failed else 1)


if __name__ == "__main__":
    main()
