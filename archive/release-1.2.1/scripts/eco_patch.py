#!/usr/bin/env python3
"""Functional ECO patch of a released routed netlist, from its synthesis and a new one."""

import argparse
import ast
import collections
import hashlib
import itertools
import operator
import random
import re
import sys
import textwrap

sys.setrecursionlimit(20000)


class EcoError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.isspace() and not token.startswith(("/*", "//", "\\"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise EcoError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            # one value; the RAM views leave out some semicolons
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise EcoError(f"{path}: cannot read the Liberty file near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise EcoError(f"{path}: unbalanced braces")
    return root


class BoolParser:
    # ! and ' invert; ^ binds tighter than * & and juxtaposition, which bind tighter than + |

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise EcoError(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise EcoError(f"trailing '{self.peek()}' in a function")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_unary()])
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise EcoError("unbalanced parentheses in a function")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)


def evaluate(tree, values, algebra):
    kind, body = tree
    if kind == "pin":
        return values[body]
    if kind == "const":
        return algebra.one if body else algebra.zero
    if kind == "not":
        return algebra.negate(evaluate(body[0], values, algebra))
    results = [evaluate(term, values, algebra) for term in body]
    combine = {"and": algebra.conjoin, "or": algebra.disjoin, "xor": algebra.differ}[kind]
    value = results[0]
    for result in results[1:]:
        value = combine(value, result)
    return value


class Words:

    def __init__(self, width):
        self.zero = 0
        self.one = (1 << width) - 1

    def negate(self, value):
        return ~value & self.one

    def conjoin(self, left, right):
        return left & right

    def disjoin(self, left, right):
        return left | right

    def differ(self, left, right):
        return left ^ right


class Support:

    zero = frozenset()
    one = frozenset()

    def negate(self, value):
        return value

    def conjoin(self, left, right):
        return left | right

    disjoin = differ = conjoin


class BddLimit(Exception):
    pass


class Bdd:

    def __init__(self, limit):
        self.limit = limit
        self.zero = 0
        self.one = 1
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.variables = {}

    def variable(self, name):
        index = self.variables.setdefault(name, len(self.variables))
        return self.node(index, 0, 1)

    def node(self, index, low, high):
        if low == high:
            return low
        key = (index, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise BddLimit()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def ite(self, test, then, other):
        if test == 1:
            return then
        if test == 0:
            return other
        if then == other:
            return then
        if then == 1 and other == 0:
            return test
        key = (test, then, other)
        found = self.cache.get(key)
        if found is not None:
            return found
        index = min(self.nodes[test][0], self.nodes[then][0], self.nodes[other][0])
        cofactors = []
        for branch in (1, 2):
            parts = [self.nodes[node][branch] if self.nodes[node][0] == index else node for node in (test, then, other)]
            cofactors.append(self.ite(*parts))
        found = self.node(index, cofactors[0], cofactors[1])
        self.cache[key] = found
        return found

    def negate(self, value):
        return self.ite(value, 0, 1)

    def conjoin(self, left, right):
        return self.ite(left, right, 0)

    def disjoin(self, left, right):
        return self.ite(left, 1, right)

    def differ(self, left, right):
        return self.ite(left, self.negate(right), right)


def tree_pins(tree, found):
    kind, body = tree
    if kind == "pin":
        found.add(body)
    elif kind != "const":
        for term in body:
            tree_pins(term, found)
    return found


def exhaustive_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        if index < 3:
            byte = (0xAA, 0xCC, 0xF0)[index]
            data = bytes([byte]) * max(1, size // 8)
        else:
            half = (1 << index) // 8
            data = (b"\x00" * half + b"\xff" * half) * (size // (2 * half * 8))
        patterns.append(int.from_bytes(data, "little") & ((1 << size) - 1))
    return patterns, (1 << size) - 1


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.base = re.sub(r"_\d+$", "", name)
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.data_pins = set()
        self.clock_pins = set()
        self.reset_pins = set()
        self.enable_pins = set()
        self.inputs = []
        self.outputs = []
        self.buffer_input = None
        self.inverter_input = None
        self.constant = None
        self.permutations = [()]

    def finish(self):
        self.inputs = sorted(bit for bit, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(bit for bit, direction in self.directions.items() if direction == "output")
        if self.kind != "gate":
            self.permutations = [tuple(range(len(self.inputs)))]
            return
        if len(self.outputs) == 1:
            tree = self.functions[self.outputs[0]]
            if tree[0] == "const":
                self.kind = "tie"
                self.constant = tree[1]
                return
            if tree[0] == "pin" and len(self.inputs) == 1:
                self.kind = "buffer"
                self.buffer_input = tree[1]
                return
            if tree[0] == "not" and tree[1][0][0] == "pin" and len(self.inputs) == 1:
                self.inverter_input = tree[1][0][1]
        patterns, mask = exhaustive_patterns(len(self.inputs))
        reference = self.table(patterns, mask)
        self.permutations = []
        for permutation in itertools.permutations(range(len(self.inputs))):
            permuted = [patterns[permutation.index(index)] for index in range(len(self.inputs))]
            if self.table(permuted, mask) == reference:
                self.permutations.append(permutation)

    def table(self, patterns, mask):
        values = dict(zip(self.inputs, patterns))
        algebra = Words(mask.bit_length())
        return tuple(evaluate(self.functions[output], values, algebra) for output in self.outputs)

    def bits(self, pin):
        if pin in self.buses:
            msb, lsb = self.buses[pin]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        return [pin]


def liberty_cells(path):
    root = read_liberty_groups(path)
    cells = {}
    for library in root.find("library"):
        types = {}
        for group in library.find("type"):
            types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
        for group in library.find("cell"):
            name = group.args[0]
            if group.find("ff"):
                kind = "register"
            elif group.find("latch"):
                kind = "latch"
            elif "clock_gating_integrated_cell" in group.attrs:
                kind = "clock_gate"
            elif group.find("memory"):
                kind = "macro"
            else:
                kind = "gate"
            cell = Cell(name, kind)
            for pin in group.find("pin"):
                direction = pin.attrs.get("direction")
                if direction not in ("input", "output", "inout"):
                    continue
                cell.directions[pin.args[0]] = direction
                if "function" in pin.attrs and kind == "gate":
                    cell.functions[pin.args[0]] = BoolParser(pin.attrs["function"]).parse()
                if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true":
                    cell.enable_pins.add(pin.args[0])
                if pin.attrs.get("clock_gate_clock_pin") == "true":
                    cell.clock_pins.add(pin.args[0])
            for bus in group.find("bus"):
                busname = bus.args[0]
                if bus.attrs.get("bus_type") not in types:
                    raise EcoError(f"{path}: bus {busname} of {name} has no known type")
                msb, lsb = types[bus.attrs["bus_type"]]
                cell.buses[busname] = (msb, lsb)
                for bit in cell.bits(busname):
                    cell.directions[bit] = bus.attrs.get("direction")
            for state in group.find("ff") + group.find("latch"):
                cell.data_pins |= tree_pins(BoolParser(state.attrs.get("next_state", state.attrs.get("data_in", "0"))).parse(), set())
                for attribute in ("clocked_on", "enable"):
                    if attribute in state.attrs:
                        cell.clock_pins |= tree_pins(BoolParser(state.attrs[attribute]).parse(), set())
                for attribute in ("clear", "preset"):
                    if attribute in state.attrs:
                        cell.reset_pins |= tree_pins(BoolParser(state.attrs[attribute]).parse(), set())
            if kind == "gate":
                outputs = [bit for bit, direction in cell.directions.items() if direction == "output"]
                if not outputs:
                    cell.kind = "physical"
                elif any(output not in cell.functions for output in outputs):
                    cell.kind = "macro"
            cell.finish()
            cells[name] = cell
    return cells


# verilog

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>.)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            body = value[1:]
            value = body if PLAIN_NAME.match(body) else value
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), f"0{width}b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit is not None and bit.startswith("1'b")


def evaluate_range(tokens, parameters):
    text = " ".join(value for _, value, _, _ in tokens)
    tree = ast.parse(text.replace("/", "//"), mode="eval")
    operations = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
                  ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod}

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in parameters:
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operations:
            return operations[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise EcoError(f"cannot evaluate the range expression '{text}'")

    return walk(tree)


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.connections = []
        self.pins = {}
        self.order = []


class Module:

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.first_instance = None
        self.parse(tokenize(self.text))

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count and tokens[position][1] != "module":
            position += 1
        if position == count:
            raise EcoError(f"{self.path}: no module")
        self.name = tokens[position + 1][1]
        position += 2
        if tokens[position][1] == "(":
            position += 1
            while tokens[position][1] != ")":
                if tokens[position][1] in ("input", "output", "inout"):
                    raise EcoError(f"{self.path}: ANSI port declarations are not read in a netlist")
                if tokens[position][0] == "name":
                    self.ports.append(tokens[position][1])
                position += 1
            position += 1
        if tokens[position][1] != ";":
            raise EcoError(f"{self.path}: module header not closed")
        position += 1
        while position < count:
            kind, value, start, _ = tokens[position]
            end = position
            while end < count and tokens[end][1] != ";" and tokens[end][1] != "endmodule":
                end += 1
            if value == "endmodule":
                self.end_offset = start
                return
            if end == count:
                raise EcoError(f"{self.path}: statement at offset {start} is not closed")
            statement = tokens[position:end]
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(statement)
            elif value == "assign":
                equals = next(index for index, token in enumerate(statement) if token[1] == "=")
                self.assigns.append((statement[1:equals], statement[equals + 1:]))
            elif kind == "name":
                self.add_instance(statement, start, tokens[end][3])
            else:
                raise EcoError(f"{self.path}: cannot read the statement at offset {start}")
            position = end + 1
        raise EcoError(f"{self.path}: no endmodule")

    def declare(self, statement):
        keyword = statement[0][1]
        position = 1
        if position < len(statement) and statement[position][1] in ("wire", "reg", "signed"):
            position += 1
        bounds = None
        if position < len(statement) and statement[position][1] == "[":
            colon = next(index for index in range(position, len(statement)) if statement[index][1] == ":")
            close = next(index for index in range(colon, len(statement)) if statement[index][1] == "]")
            bounds = (evaluate_range(statement[position + 1:colon], {}), evaluate_range(statement[colon + 1:close], {}))
            position = close + 1
        for _, value, _, _ in statement[position:]:
            if value == ",":
                continue
            if keyword in ("input", "output", "inout"):
                self.directions[value] = keyword
            if bounds is not None or value not in self.ranges:
                self.ranges[value] = bounds

    def add_instance(self, statement, start, end):
        master = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if statement[position][1] == "(":
                    depth += 1
                elif statement[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = statement[position][1]
        instance = Instance(master, name, start, end)
        position += 1
        if statement[position][1] != "(":
            raise EcoError(f"{self.path}: instance {name} has no connection list")
        position += 1
        while statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise EcoError(f"{self.path}: instance {name} connects by position")
            pin = statement[position + 1][1]
            depth = 0
            close = position + 2
            while True:
                token = statement[close][1]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            instance.connections.append((pin, statement[position + 3:close]))
            position = close + 1
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = instance
        if self.first_instance is None:
            self.first_instance = start

    def expression_bits(self, tokens):
        if not tokens:
            return []
        bits, position = self.term_bits(tokens, 0)
        if position != len(tokens):
            raise EcoError(f"{self.path}: cannot read '{' '.join(value for _, value, _, _ in tokens)}'")
        return bits

    def term_bits(self, tokens, position):
        kind, value, _, _ = tokens[position]
        if value == "{":
            if position + 2 < len(tokens) and tokens[position + 1][0] == "number" and tokens[position + 2][1] == "{":
                times = int(tokens[position + 1][1])
                inner, position = self.term_bits(tokens, position + 2)
                if tokens[position][1] != "}":
                    raise EcoError(f"{self.path}: replication not closed")
                return inner * times, position + 1
            bits = []
            position += 1
            while True:
                part, position = self.term_bits(tokens, position)
                bits.extend(part)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] == "}":
                    return bits, position + 1
                raise EcoError(f"{self.path}: concatenation not closed")
        if kind == "number":
            return constant_bits(value), position + 1
        if kind != "name":
            raise EcoError(f"{self.path}: unexpected '{value}' in a connection")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                position += 5
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)], position
            return [f"{value}[{first}]"], position + 3
        bounds = self.ranges.get(value)
        if bounds is None:
            return [value], position
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{value}[{index}]" for index in range(msb, lsb + step, step)], position

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def declared_bits(self):
        bits = set()
        for name, bounds in self.ranges.items():
            if bounds is None:
                bits.add(name)
            else:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                bits.update(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return bits


def blackbox_cells(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    cells = {}
    position = 0
    while position < len(tokens):
        if tokens[position][1] != "module":
            position += 1
            continue
        name = tokens[position + 1][1]
        position += 2
        parameters = {}
        if tokens[position][1] == "#":
            position += 2
            depth = 1
            while depth:
                value = tokens[position][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                elif value == "parameter":
                    label = tokens[position + 1][1]
                    end = position + 3
                    while tokens[end][1] not in (",", ")"):
                        end += 1
                    parameters[label] = evaluate_range(tokens[position + 3:end], parameters)
                    position = end - 1
                position += 1
        cell = Cell(name, "box")
        if tokens[position][1] == "(":
            position += 1
            direction = None
            bounds = None
            while tokens[position][1] != ")":
                value = tokens[position][1]
                if value in ("input", "output", "inout"):
                    direction = value
                    bounds = None
                elif value == "[":
                    colon = next(index for index in range(position, len(tokens)) if tokens[index][1] == ":")
                    close = next(index for index in range(colon, len(tokens)) if tokens[index][1] == "]")
                    bounds = (evaluate_range(tokens[position + 1:colon], parameters),
                              evaluate_range(tokens[colon + 1:close], parameters))
                    position = close
                elif tokens[position][0] == "name" and value not in ("wire", "reg", "logic", "signed"):
                    if direction is None:
                        raise EcoError(f"{path}: {name} declares its ports in the body, which is not read")
                    if bounds is not None:
                        cell.buses[value] = bounds
                    for bit in cell.bits(value):
                        cell.directions[bit] = direction
                position += 1
        cell.finish()
        cells[name] = cell
        while tokens[position][1] != "endmodule":
            position += 1
    if not cells:
        raise EcoError(f"{path}: no module")
    return cells


class Netlist:

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.pins = {}
        self.masters = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise EcoError(f"{module.path}: port {port} has no direction")
            for bit in module.port_bits(port):
                if direction == "input":
                    self.inputs.add(bit)
                    self.drivers[bit] = ("port", bit)
                else:
                    self.outputs.add(bit)
                    self.loads[bit].append(("port", bit))
        for instance in module.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise EcoError(f"{module.path}: no library or black box holds {instance.master} ({instance.name})")
            pins = {}
            for pin, tokens in instance.connections:
                bits = module.expression_bits(tokens)
                names = cell.bits(pin)
                if any(name not in cell.directions for name in names):
                    raise EcoError(f"{module.path}: {instance.master} has no pin {pin} ({instance.name})")
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise EcoError(f"{module.path}: {instance.name}.{pin} takes {len(names)} bits, given {len(bits)}")
                pins.update(zip(names, bits))
                instance.order.append(pin)
            instance.pins = pins
            self.pins[instance.name] = pins
            self.masters[instance.name] = cell
        for index, (left, right) in enumerate(module.assigns):
            name = f"$assign{index}"
            left_bits = module.expression_bits(left)
            right_bits = module.expression_bits(right)
            if len(left_bits) != len(right_bits):
                raise EcoError(f"{module.path}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for offset, (target, source) in enumerate(zip(left_bits, right_bits)):
                label = f"{name}.{offset}"
                self.pins[label] = {"A": source, "X": target}
                self.masters[label] = ASSIGN
        for name, pins in self.pins.items():
            cell = self.masters[name]
            for pin, net in pins.items():
                if net is None or is_constant(net):
                    continue
                if cell.directions[pin] == "output":
                    if net in self.drivers:
                        raise EcoError(f"{module.path}: net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.masters[name].kind


ASSIGN = Cell("$assign", "gate")
ASSIGN.directions = {"A": "input", "X": "output"}
ASSIGN.functions = {"X": ("pin", "A")}
ASSIGN.finish()


# signatures

class Signatures:

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net is None:
            return "open"
        if is_constant(net):
            return "const:" + net[-1]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "in:" + net
        kind = self.netlist.kind(name)
        if kind in ("register", "latch"):
            return f"reg:{name}/{pin}"
        if kind in ("macro", "box"):
            return f"box:{name}/{pin}"
        if kind == "clock_gate":
            return f"gate:{name}/{pin}"
        if kind == "tie":
            return f"const:{self.netlist.masters[name].constant}"
        return None

    def source(self, net):
        seen = set()
        while net is not None and not is_constant(net):
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "buffer":
                return net
            if net in seen:
                raise EcoError(f"buffer loop at {net}")
            seen.add(net)
            cell = self.netlist.masters[driver[0]]
            net = self.netlist.pins[driver[0]].get(cell.buffer_input)
        return net

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell = self.netlist.masters[name]
            pins = self.netlist.pins[name]
            if cell.kind == "buffer":
                inputs = [pins.get(cell.buffer_input)]
            else:
                inputs = [pins.get(input_pin) for input_pin in cell.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.memo and self.leaf(input_net) is None]
            if missing:
                if current in active:
                    raise EcoError(f"combinational loop through {current}")
                active.add(current)
                stack.extend(missing)
                continue
            active.discard(current)
            values = [self.memo[input_net] if input_net in self.memo else self.leaf(input_net) for input_net in inputs]
            if cell.kind == "buffer":
                self.memo[current] = values[0]
            else:
                canonical = min(tuple(values[index] for index in permutation) for permutation in cell.permutations)
                text = f"{cell.base}/{pin}(" + ",".join(canonical) + ")"
                self.memo[current] = "g:" + hashlib.sha256(text.encode()).hexdigest()[:24]
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    found = {}
    for name, pins in netlist.pins.items():
        cell = netlist.masters[name]
        if cell.kind == "register":
            wanted = cell.data_pins | cell.clock_pins | cell.reset_pins
        elif cell.kind == "clock_gate":
            wanted = cell.enable_pins | cell.clock_pins
        elif cell.kind in ("macro", "box"):
            wanted = set(cell.inputs)
        else:
            continue
        for pin in sorted(wanted):
            found[f"{name}/{pin}"] = (name, pin, pins.get(pin))
    for bit in netlist.outputs:
        found[bit] = (None, bit, bit)
    return found


class Values:

    def __init__(self, netlist, signatures, algebra, leaf_value):
        self.netlist = netlist
        self.signatures = signatures
        self.algebra = algebra
        self.leaf_value = leaf_value
        self.memo = {}

    def terminal(self, net):
        leaf = self.signatures.leaf(net)
        if leaf is None:
            name, _ = self.netlist.drivers[net]
            if self.netlist.masters[name].kind in ("gate", "buffer"):
                return None
            leaf = self.signatures.of(net)
        if leaf.startswith("const:"):
            return self.algebra.one if leaf == "const:1" else self.algebra.zero
        return self.leaf_value(leaf)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.terminal(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell = self.netlist.masters[name]
            inputs = {input_pin: self.netlist.pins[name].get(input_pin) for input_pin in cell.inputs}
            missing = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if missing:
                stack.extend(reversed(missing))
                continue
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = evaluate(cell.functions[pin], values, self.algebra)
            stack.pop()
        return self.memo[net]


def same_function(old, old_net, new, new_net, limit, inverted=False):
    manager = Bdd(limit)
    old_values = Values(old[0], old[1], manager, manager.variable)
    new_values = Values(new[0], new[1], manager, manager.variable)
    try:
        value = old_values.of(old_net)
        if inverted:
            value = manager.negate(value)
        return new_values.of(new_net) == value
    except BddLimit:
        return None


def random_leaf(width):
    # ones at one half, seven eighths and one eighth of the patterns, so that wide and and or
    # terms differ somewhere
    def value(leaf):
        generator = random.Random(hashlib.sha256(leaf.encode()).digest())
        words = [generator.getrandbits(width) for _ in range(7)]
        dense = words[1] | words[2] | words[3]
        sparse = words[4] & words[5] & words[6]
        return words[0] | dense << width | sparse << 2 * width
    return value


# patch

def tcl_word(name):
    if any(character in name for character in "{}") or name.endswith("\\"):
        raise EcoError(f"name {name} cannot be written in braces")
    return "{" + name + "}"


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


class PatchBuilder:
    def __init__(self, final, old, new, args):
        self.final = final
        self.old, self.old_signatures = old
        self.new, self.new_signatures = new
        self.old_pair = old
        self.new_pair = new
        self.tree_fanout = args.tree_fanout
        self.bdd_limit = args.bdd_limit
        self.nets = []
        self.cells = []
        self.groups = []
        self.commands = None
        self.memo = {}
        self.counter = 0
        self.new_registers = {}
        self.used_names = set(final.pins) | set(final.drivers) | set(final.loads) | final.module.declared_bits()
        self.open_items = []
        self.matches = collections.Counter()
        self.read = set()
        self.repurposed = set()
        self.rewired = set()
        self.equal_memo = {}
        self.opened = {}
        self.mapped = {}
        self.by_value = collections.defaultdict(list)
        words = Words(3 * 256)
        self.words = words
        self.old_values = Values(self.old, self.old_signatures, words, random_leaf(256))
        self.new_values = Values(self.new, self.new_signatures, words, random_leaf(256))
        self.old_support = Values(self.old, self.old_signatures, Support(), lambda leaf: frozenset([leaf]))
        self.new_support = Values(self.new, self.new_signatures, Support(), lambda leaf: frozenset([leaf]))
        self.map_old_nets()
        inverters = collections.Counter(cell.name for cell in self.new.masters.values() if cell.inverter_input)
        self.inverter = self.new.cells[min(inverters, key=lambda name: (-inverters[name], name))]

    # what the routed netlist already carries

    def same_cell(self, name):
        # layout swapped the flip-flops for scan flip-flops
        routed = self.final.masters.get(name)
        cell = self.old.masters.get(name)
        if routed is None or cell is None:
            return False
        return routed.base == cell.base or routed.kind == cell.kind == "register"

    def map_old_nets(self):
        for net in sorted(self.old.drivers):
            name, pin = self.old.drivers[net]
            signature = self.old_signatures.of(net)
            if name != "port" and self.old.kind(name) == "buffer":
                continue
            if not signature.startswith("g:"):
                if not signature.startswith("const:"):
                    self.by_value[self.old_key(net)].append((net, signature))
                continue
            cell = self.old.masters[name]
            if not self.same_cell(name):
                continue
            routed_net = self.final.pins[name].get(pin)
            if routed_net is None or is_constant(routed_net):
                continue
            self.mapped.setdefault(signature, routed_net)
            if cell.kind == "gate":
                self.by_value[self.old_key(net)].append((net, routed_net))

    def old_key(self, net):
        return self.old_values.of(net), self.old_support.of(net)

    def input_port_net(self, port):
        loads = self.final.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port" and self.final.kind(loads[0][0]) == "buffer":
            name = loads[0][0]
            cell = self.final.masters[name]
            return self.final.pins[name][cell.outputs[0]]
        if port not in self.final.inputs:
            raise EcoError(f"input port {port} is not in the routed netlist")
        return port

    def box_net(self, name, pin):
        if name not in self.final.pins:
            raise EcoError(f"{name} is not in the routed netlist")
        net = self.final.pins[name].get(pin) or self.opened.get((name, pin))
        if net is None:
            net = self.add_net(self.fresh(f"eco_open_{len(self.opened) + 1}"))
            self.emit("eco_connect", name, pin, net)
            self.opened[(name, pin)] = net
        return net

    def leaf_net(self, leaf):
        kind, _, rest = leaf.partition(":")
        if kind == "in":
            return self.input_port_net(rest)
        if kind in ("reg", "box", "gate"):
            name, _, pin = rest.rpartition("/")
            if name in self.new_registers:
                return self.new_registers[name]
            return self.box_net(name, pin)
        raise EcoError(f"no routed net for {leaf}")

    def existing(self, net):
        signature = self.new_signatures.of(net)
        if not signature.startswith("g:"):
            if signature.startswith("const:"):
                return "1'b" + signature[-1]
            self.matches["leaf"] += 1
            return self.leaf_net(signature)
        routed = self.mapped.get(signature)
        if routed is not None and routed not in self.repurposed:
            self.matches["structure"] += 1
            return routed
        name, _ = self.new.drivers[net]
        if self.new.kind(name) != "gate":
            return None
        value = self.new_values.of(net)
        if value in (self.words.zero, self.words.one):
            if self.constant(net, value == self.words.one):
                self.matches["constant"] += 1
                return "1'b1" if value == self.words.one else "1'b0"
        for old_net, routed in self.by_value.get((value, self.new_support.of(net)), []):
            if routed in self.repurposed:
                continue
            if self.equal(old_net, net):
                self.matches["function"] += 1
                if routed.startswith(("in:", "reg:", "box:", "gate:")):
                    return self.leaf_net(routed)
                return routed
        return None

    def complement(self, net):
        name, _ = self.new.drivers[net]
        if self.new.kind(name) != "gate":
            return None
        value = self.words.negate(self.new_values.of(net))
        for old_net, routed in self.by_value.get((value, self.new_support.of(net)), []):
            if routed in self.repurposed:
                continue
            if same_function(self.old_pair, old_net, self.new_pair, net, self.bdd_limit, inverted=True):
                self.matches["complement"] += 1
                routed = self.leaf_net(routed) if routed.startswith(("in:", "reg:", "box:", "gate:")) else routed
                self.read.add(routed)
                return routed
        return None

    def constant(self, net, value):
        manager = Bdd(self.bdd_limit)
        values = Values(self.new, self.new_signatures, manager, manager.variable)
        try:
            return values.of(net) == (manager.one if value else manager.zero)
        except BddLimit:
            return False

    def equal(self, old_net, new_net):
        if old_net is None or new_net is None:
            return False
        if is_constant(old_net) or is_constant(new_net):
            return old_net == new_net
        key = (old_net, new_net)
        if key not in self.equal_memo:
            if self.old_signatures.of(old_net) == self.new_signatures.of(new_net):
                self.equal_memo[key] = True
            else:
                self.equal_memo[key] = bool(same_function(self.old_pair, old_net, self.new_pair, new_net, self.bdd_limit))
        return self.equal_memo[key]

    # routed connectivity

    def routed_source(self, net):
        # repair put inverter pairs on some nets
        while net is not None and not is_constant(net):
            driver = self.final.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell = self.final.masters[driver[0]]
            if cell.kind == "buffer":
                net = self.final.pins[driver[0]][cell.buffer_input]
                continue
            if cell.inverter_input is None:
                return net
            inner = self.final.pins[driver[0]].get(cell.inverter_input)
            while inner is not None:
                inner_driver = self.final.drivers.get(inner)
                if inner_driver is None or inner_driver[0] == "port" or self.final.kind(inner_driver[0]) != "buffer":
                    break
                inner = self.final.pins[inner_driver[0]][self.final.masters[inner_driver[0]].buffer_input]
            inner_driver = self.final.drivers.get(inner) if inner is not None else None
            if inner_driver is None or inner_driver[0] == "port":
                return net
            inner_cell = self.final.masters[inner_driver[0]]
            if inner_cell.inverter_input is None:
                return net
            net = self.final.pins[inner_driver[0]].get(inner_cell.inverter_input)
        return net

    def old_net_of(self, net):
        source = self.routed_source(net)
        if source is None or is_constant(source):
            return source
        driver = self.final.drivers.get(source)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return source if source in self.old.inputs else None
        if self.final.kind(name) == "tie":
            return f"1'b{self.final.masters[name].constant}"
        if self.same_cell(name):
            return self.old.pins[name].get(pin)
        return None

    def readers(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.final.loads.get(current, []):
                if name == "port":
                    found.append((name, pin))
                    continue
                cell = self.final.masters[name]
                if cell.kind == "buffer":
                    stack.append(self.final.pins[name][cell.outputs[0]])
                elif cell.kind != "physical":
                    found.append((name, pin))
        return found

    def tree_size(self, net):
        return len(self.readers(net))

    # patch commands

    def fresh(self, stem):
        name = stem
        suffix = 0
        while name in self.used_names:
            suffix += 1
            name = f"{stem}_{suffix}"
        self.used_names.add(name)
        return name

    def add_net(self, name):
        self.nets.append(name)
        return name

    def emit(self, command, *names):
        words = [tcl_word(name) for name in names]
        if command == "eco_tie":
            words[-1] = names[-1]
        self.commands.append(" ".join([command] + words))

    def start_group(self, label):
        self.commands = []
        self.groups.append((label, self.commands))

    def lookup(self, net):
        signature = self.new_signatures.of(net)
        if signature in self.memo:
            return self.memo[signature]
        found = self.existing(net)
        if found is not None:
            self.memo[signature] = found
            if not is_constant(found):
                self.read.add(found)
        return found

    def build(self, net):
        net = self.new_signatures.source(net)
        if net is None:
            raise EcoError("an endpoint of the new synthesis is unconnected")
        found = self.lookup(net)
        if found is not None:
            return found
        name, pin = self.new.drivers[net]
        cell = self.new.masters[name]
        if cell.kind not in ("gate", "clock_gate"):
            raise EcoError(f"cannot copy {name} ({cell.name})")
        inverted = self.complement(net) if cell.inverter_input is None else None
        if inverted is not None:
            self.counter += 1
            copy = self.fresh(f"eco_{self.counter}")
            self.cells.append((copy, self.inverter.name))
            output = self.add_net(self.fresh(f"{copy}_{self.inverter.outputs[0].lower()}"))
            self.memo[self.new_signatures.of(net)] = output
            self.emit("eco_connect", copy, self.inverter.inverter_input, inverted)
            self.emit("eco_connect", copy, self.inverter.outputs[0], output)
            return output
        self.counter += 1
        copy = self.fresh(f"eco_{self.counter}")
        self.cells.append((copy, cell.name))
        outputs = {}
        for output in cell.outputs:
            if self.new.pins[name].get(output) is not None:
                outputs[output] = self.add_net(self.fresh(f"{copy}_{output.lower()}"))
        self.memo[self.new_signatures.of(net)] = outputs[pin]
        for input_pin in cell.inputs:
            self.connect(copy, input_pin, self.new.pins[name].get(input_pin))
        for output, output_net in outputs.items():
            self.emit("eco_connect", copy, output, output_net)
            if output != pin:
                self.memo[self.new_signatures.of(self.new.pins[name][output])] = output_net
        return outputs[pin]

    def connect(self, instance, pin, net):
        result = self.build(net)
        if is_constant(result):
            self.emit("eco_tie", instance, pin, result[-1])
        else:
            self.emit("eco_connect", instance, pin, result)

    def rewire(self, instance, pin, net):
        if self.final.pins[instance].get(pin) is not None:
            self.emit("eco_disconnect", instance, pin)
        self.rewired.add((instance, pin))
        self.connect(instance, pin, net)

    def rectify(self, instance, pin, net):
        # a routed gate that feeds this pin alone and is the same cell in the new synthesis is kept
        # and rewired at its differing inputs; its output then carries the new function, so it is
        # never used again for the old one
        net = self.new_signatures.source(net)
        routed = self.final.pins[instance].get(pin)
        if net is None or routed is None or is_constant(routed) or (instance, pin) in self.rewired:
            self.rewire(instance, pin, net)
            return
        self.rewired.add((instance, pin))
        available = self.lookup(net)
        if available is not None:
            if available != self.routed_source(routed):
                self.rewired.discard((instance, pin))
                self.rewire(instance, pin, net)
            return
        source = self.routed_source(routed)
        driver = self.final.drivers.get(source)
        new_driver = self.new.drivers.get(net)
        aligned = (driver is not None and driver[0] != "port" and new_driver is not None and new_driver[0] != "port"
                   and self.final.kind(driver[0]) == "gate" and self.same_cell(driver[0])
                   and self.new.masters[new_driver[0]].base == self.final.masters[driver[0]].base
                   and driver[1] == new_driver[1] and source not in self.read and source not in self.repurposed
                   and self.readers(source) == [(instance, pin)])
        if not aligned:
            self.rewired.discard((instance, pin))
            self.rewire(instance, pin, net)
            return
        gate, new_gate = driver[0], new_driver[0]
        cell = self.final.masters[gate]
        routed_inputs = [self.old_net_of(self.final.pins[gate].get(input_pin)) for input_pin in cell.inputs]
        new_inputs = [self.new.pins[new_gate].get(input_pin) for input_pin in cell.inputs]
        best = None
        for permutation in cell.permutations:
            same = [self.equal(routed_inputs[index], new_inputs[permutation[index]]) for index in range(len(cell.inputs))]
            if best is None or sum(same) > sum(best[1]):
                best = (permutation, same)
        self.repurposed.add(source)
        self.memo[self.new_signatures.of(net)] = source
        self.matches["reused"] += 1
        permutation, same = best
        for index, input_pin in enumerate(cell.inputs):
            if not same[index]:
                self.rectify(gate, input_pin, new_inputs[permutation[index]])

    # endpoints

    def root(self, net):
        return self.lookup(self.new_signatures.source(net))

    def target(self, name, pin):
        if name is not None:
            return name, pin
        driver = self.final.drivers.get(pin)
        if driver is None or driver[0] == "port":
            raise EcoError(f"output port {pin} has no driver in the routed netlist")
        if self.final.kind(driver[0]) != "buffer":
            raise EcoError(f"output port {pin} is driven by {driver[0]}, not by a buffer")
        return driver[0], self.final.masters[driver[0]].buffer_input

    def add_register(self, name, cell, pins):
        self.cells.append((name, cell.name))
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            routed_net = net if net not in self.used_names else self.fresh(f"eco_{name}")
            self.used_names.add(routed_net)
            self.add_net(routed_net)
            self.new_registers[name] = routed_net

    def endpoint(self, endpoint, name, pin, net, existing_instance):
        target_name, target_pin = self.target(name, pin)
        cell = self.new.masters[name] if name is not None else None
        clock = cell is not None and cell.kind == "register" and pin in cell.clock_pins
        tree = cell is not None and cell.kind == "register" and pin in cell.reset_pins
        if net is None:
            if existing_instance and self.final.pins[target_name].get(target_pin) is not None:
                self.emit("eco_disconnect", target_name, target_pin)
            return
        source = self.root(net)
        command = None
        if source is not None and not is_constant(source):
            if clock:
                command = "eco_clock"
            elif tree or self.tree_size(source) > self.tree_fanout:
                command = "eco_tree"
        elif clock or tree:
            self.open_items.append(f"{endpoint}: no routed driver for the {'clock' if clock else 'reset'}, connected as logic")
        if command:
            if existing_instance and self.final.pins[target_name].get(target_pin) is not None:
                self.emit("eco_disconnect", target_name, target_pin)
            self.emit(command, target_name, target_pin, source)
        elif existing_instance:
            self.rectify(target_name, target_pin, net)
        else:
            self.connect(target_name, target_pin, net)


def derive(args):
    cells = load_cells(args)
    final = Netlist(Module(args.old_final), cells)
    old = Netlist(Module(args.old_synth), cells)
    new = Netlist(Module(args.new_synth), cells)
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)

    changed = []
    restructured = []
    undecided = []
    added = sorted(set(new_endpoints) - set(old_endpoints))
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    for endpoint in sorted(set(old_endpoints) & set(new_endpoints)):
        old_net = old_endpoints[endpoint][2]
        new_net = new_endpoints[endpoint][2]
        if old_net is None or new_net is None:
            if (old_net is None) != (new_net is None):
                changed.append(endpoint)
            continue
        if old_signatures.of(old_net) == new_signatures.of(new_net):
            continue
        name, pin, _ = new_endpoints[endpoint]
        cell = new.masters[name] if name is not None else None
        if cell is not None and cell.kind == "register" and pin in cell.clock_pins:
            changed.append(endpoint)
            continue
        same = same_function((old, old_signatures), old_signatures.source(old_net),
                             (new, new_signatures), new_signatures.source(new_net), args.bdd_limit)
        if same:
            restructured.append(endpoint)
        else:
            changed.append(endpoint)
            if same is None:
                undecided.append(endpoint)

    builder = PatchBuilder(final, (old, old_signatures), (new, new_signatures), args)
    new_register_names = sorted({new_endpoints[endpoint][0] for endpoint in added
                                 if new_endpoints[endpoint][0] is not None
                                 and new_endpoints[endpoint][0] not in final.pins
                                 and new.masters[new_endpoints[endpoint][0]].kind == "register"})
    for name in new_register_names:
        builder.add_register(name, new.masters[name], new.pins[name])
    for endpoint in added:
        name = new_endpoints[endpoint][0]
        if name is not None and name not in final.pins and name not in new_register_names:
            raise EcoError(f"new endpoint {endpoint} belongs to {name}, which is neither routed nor a new register")

    for name in new_register_names:
        builder.start_group(f"new register {display(name)}")
        cell = new.masters[name]
        for pin in cell.outputs:
            if name in builder.new_registers:
                builder.emit("eco_connect", name, pin, builder.new_registers[name])
        for endpoint in sorted(endpoint for endpoint in added if new_endpoints[endpoint][0] == name):
            _, pin, net = new_endpoints[endpoint]
            builder.endpoint(endpoint, name, pin, net, existing_instance=False)
    for endpoint in sorted(changed) + [endpoint for endpoint in added if new_endpoints[endpoint][0] not in new_register_names]:
        name, pin, net = new_endpoints[endpoint]
        label = display(endpoint) if name is not None else f"output {endpoint}"
        builder.start_group(label)
        builder.endpoint(endpoint, name, pin, net, existing_instance=True)

    return {
        "final": final, "old": old, "new": new, "builder": builder, "changed": sorted(changed),
        "added": added, "removed": removed, "restructured": restructured, "undecided": undecided,
        "new_registers": new_register_names, "cells": cells,
    }


def patch_text(result, args):
    builder = result["builder"]
    lines = [
        f"# generated by scripts/eco_patch.py from the routed netlist (sha256 {sha256(args.old_final)}), "
        f"its synthesis (sha256 {sha256(args.old_synth)}) and the new synthesis (sha256 {sha256(args.new_synth)}); do not edit",
        f"# {len(builder.cells)} cells added, {len(builder.nets)} nets added, endpoints {len(result['changed'])} changed "
        f"({len(result['restructured'])} more only restructured), {len(result['added'])} new, {len(result['removed'])} removed",
        "",
        "# nets",
    ]
    lines += [f"eco_add_net {tcl_word(net)}" for net in builder.nets]
    lines += ["", "# cells"]
    lines += [f"eco_add_cell {tcl_word(name)} {master}" for name, master in builder.cells]
    for label, commands in builder.groups:
        if commands:
            lines += ["", f"# {label}"] + commands
    return "\n".join(lines) + "\n"


# apply

COMMANDS = {"eco_add_net": 1, "eco_add_cell": 2, "eco_connect": 3, "eco_disconnect": 2,
            "eco_tie": 3, "eco_clock": 3, "eco_tree": 3}


def tcl_words(line, number):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            close = line.find("}", position)
            if close < 0:
                raise EcoError(f"patch line {number}: brace not closed")
            words.append(line[position + 1:close])
            position = close + 1
        else:
            match = re.match(r"[^\s{}\[\]$\"\\;]+", line[position:])
            if not match:
                raise EcoError(f"patch line {number}: cannot read '{line[position:]}'")
            words.append(match.group())
            position += match.end()
    return words


def read_patch(lines):
    commands = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = tcl_words(stripped, number)
        if words[0] not in COMMANDS:
            raise EcoError(f"patch line {number}: unknown command {words[0]}")
        if len(words) - 1 != COMMANDS[words[0]]:
            raise EcoError(f"patch line {number}: {words[0]} takes {COMMANDS[words[0]]} words")
        if words[0] == "eco_tie" and words[3] not in ("0", "1"):
            raise EcoError(f"patch line {number}: a tie is 0 or 1")
        commands.append((number, words))
    return commands


class Editor:

    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = {name: dict(pins) for name, pins in netlist.pins.items()}
        self.masters = dict(netlist.masters)
        self.nets = netlist.module.declared_bits() | set(netlist.drivers) | set(netlist.loads)
        self.new_nets = []
        self.new_cells = []
        self.touched = set()

    def apply(self, commands):
        for number, words in commands:
            command = words[0]
            if command == "eco_add_net":
                if words[1] in self.nets:
                    raise EcoError(f"patch line {number}: net {words[1]} exists")
                self.nets.add(words[1])
                self.new_nets.append(words[1])
                continue
            if command == "eco_add_cell":
                name, master = words[1], words[2]
                if name in self.pins:
                    raise EcoError(f"patch line {number}: instance {name} exists")
                if master not in self.netlist.cells:
                    raise EcoError(f"patch line {number}: no library holds {master}")
                self.pins[name] = {}
                self.masters[name] = self.netlist.cells[master]
                self.new_cells.append(name)
                continue
            name, pin = words[1], words[2]
            if name not in self.pins or name.startswith("$assign"):
                raise EcoError(f"patch line {number}: no instance {name}")
            if pin not in self.masters[name].directions:
                raise EcoError(f"patch line {number}: {self.masters[name].name} has no pin {pin}")
            if name not in self.new_cells:
                self.touched.add(name)
            current = self.pins[name].get(pin)
            if command == "eco_disconnect":
                if current is None:
                    raise EcoError(f"patch line {number}: {name}/{pin} is not connected")
                self.pins[name][pin] = None
                continue
            if current is not None:
                raise EcoError(f"patch line {number}: {name}/{pin} is connected to {current}")
            if command == "eco_tie":
                self.pins[name][pin] = "1'b" + words[3]
                continue
            if words[3] not in self.nets:
                raise EcoError(f"patch line {number}: no net {words[3]}")
            # a clock or tree pin goes to the root here; the layout stage picks a leaf below it
            self.pins[name][pin] = words[3]
        self.check()

    def check(self):
        drivers = {}
        for name, pins in self.pins.items():
            cell = self.masters[name]
            for pin, net in pins.items():
                if net is None or is_constant(net) or cell.directions[pin] != "output":
                    continue
                if net in drivers or net in self.netlist.inputs:
                    raise EcoError(f"net {net} has two drivers after the patch, {drivers.get(net, 'a port')} and {name}/{pin}")
                drivers[net] = f"{name}/{pin}"
        for name in self.new_cells:
            cell = self.masters[name]
            for pin in cell.inputs:
                if self.pins[name].get(pin) is None:
                    raise EcoError(f"added {name} leaves its input {pin} unconnected")
            if not any(self.pins[name].get(pin) for pin in cell.outputs):
                raise EcoError(f"added {name} drives nothing")
        for name in sorted(self.touched):
            cell = self.masters[name]
            for pin in cell.inputs:
                if self.netlist.pins[name].get(pin) is not None and self.pins[name].get(pin) is None:
                    raise EcoError(f"{name}/{pin} is left unconnected")
        for net in self.new_nets:
            if net not in drivers:
                raise EcoError(f"added net {net} has no driver")
        self.drivers = drivers

    def unread(self):
        loads = collections.Counter()
        for name, pins in self.pins.items():
            cell = self.masters[name]
            for pin, net in pins.items():
                if net is not None and not is_constant(net) and cell.directions[pin] != "output":
                    loads[net] += 1
        for bit in self.netlist.outputs:
            loads[bit] += 1
        before = {}
        for name, pins in self.netlist.pins.items():
            cell = self.netlist.masters[name]
            if cell.kind not in ("gate", "buffer", "tie") or name.startswith("$assign"):
                continue
            outputs = [pins.get(pin) for pin in cell.outputs if pins.get(pin)]
            if outputs and any(self.netlist.loads.get(net) for net in outputs):
                before[name] = outputs
        direct = sorted(name for name, outputs in before.items() if not any(loads[net] for net in outputs))
        dead = set(direct)
        frontier = list(direct)
        while frontier:
            name = frontier.pop()
            for pin, net in self.pins[name].items():
                if net is None or is_constant(net) or self.masters[name].directions[pin] == "output":
                    continue
                loads[net] -= 1
                driver = self.netlist.drivers.get(net)
                if driver and driver[0] in before and driver[0] not in dead:
                    if not any(loads[output] for output in before[driver[0]]):
                        dead.add(driver[0])
                        frontier.append(driver[0])
        return direct, sorted(dead - set(direct))

    def verilog_net(self, net):
        if net is None:
            return ""
        if net.startswith("\\"):
            return net + " "
        return net

    def instance_text(self, name):
        cell = self.masters[name]
        instance = self.netlist.module.instances.get(name)
        order = list(instance.order) if instance else []
        pins_of_cell = []
        for bit in cell.directions:
            pin = bit.split("[")[0] if "[" in bit and bit.split("[")[0] in cell.buses else bit
            if pin not in pins_of_cell:
                pins_of_cell.append(pin)
        for pin in sorted(pins_of_cell):
            if pin not in order:
                order.append(pin)
        parts = []
        for pin in order:
            bits = [self.pins[name].get(bit) for bit in cell.bits(pin)]
            if all(bit is None for bit in bits):
                continue
            if any(bit is None for bit in bits):
                raise EcoError(f"{name}/{pin} would be partly connected")
            if pin in cell.buses:
                value = "{" + ",\n    ".join(self.verilog_net(bit) for bit in bits) + "}"
            else:
                value = self.verilog_net(bits[0])
            parts.append(f".{pin}({value})")
        return f" {cell.name} {self.verilog_net(name).rstrip()} (" + ",\n    ".join(parts) + ");"

    def write(self, path):
        module = self.netlist.module
        text = module.text
        edits = []
        for name in self.touched:
            instance = module.instances[name]
            line_start = text.rfind("\n", 0, instance.start) + 1
            edits.append((line_start, instance.end, self.instance_text(name)))
        if self.new_nets:
            line_start = text.rfind("\n", 0, module.first_instance) + 1
            declarations = "".join(f" wire {self.verilog_net(net)};\n" for net in self.new_nets)
            edits.append((line_start, line_start, declarations))
        if self.new_cells:
            cells = "".join(self.instance_text(name) + "\n" for name in self.new_cells)
            edits.append((module.end_offset, module.end_offset, cells))
        for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def logic_cells(netlist):
    return sum(1 for name, cell in netlist.masters.items() if cell.kind == "gate" and not name.startswith("$assign"))


def display(name):
    return name[1:] if name.startswith("\\") else name


def summary_text(result, args, editor):
    builder = result["builder"]
    direct, behind = editor.unread()
    masters = collections.Counter(master for _, master in builder.cells)
    registers = len(result["new_registers"])
    gates = len(builder.cells) - registers
    restructured = result["restructured"]
    changed = result["changed"]
    growth = logic_cells(result["new"]) - logic_cells(result["old"])
    plain = [name for name in result["new_registers"]
             if not (result["new"].masters[name].data_pins - {"D"})]
    undecided = len(result["undecided"])
    unread_gates = sum(1 for name in direct + behind if name in result["old"].pins)
    paragraphs = [
        f"The patch adds {len(builder.cells)} cells ({registers} registers and {gates} gates) and {len(builder.nets)} nets, "
        f"and it rewires {len(editor.touched)} routed instances.",
        f"{len(changed) + len(restructured)} endpoints read a different structure in the two syntheses. "
        f"{len(restructured)} of them compute the same function of the same registers, inputs and macro outputs in "
        "both, shown with decision diagrams, and stay as routed: synthesis only restructured their logic. "
        f"The other {len(changed)} are patched as changed"
        + (f" ({', '.join(display(name) for name in result['undecided'])} among them, for which the diagrams grew "
           "past their limit)" if undecided else "")
        + f". The {registers} new registers bring {len(result['added'])} new endpoints.",
        f"In the cones of these endpoints {builder.matches['structure']} nets were found in the routed netlist by "
        f"structure, {builder.matches['function']} by function, {builder.matches['complement']} as complements behind a "
        f"new inverter and {builder.matches['leaf']} at registers, ports and macros. {builder.matches['reused']} routed gates that feed a changed endpoint alone were kept and rewired "
        "at the inputs that changed. The rest is copied from the new synthesis.",
        f"The patch leaves {len(direct) + len(behind)} routed cells unread ({unread_gates} of them gates of the released "
        "synthesis, the rest buffers and inverters of the layout), which the layout stage leaves in place, as it moves and removes no released cell. "
        f"Net of those gates the logic grows by {gates - unread_gates} cells, against {growth} in the new synthesis.",
    ]
    lines = [
        "wce_top ECO patch, summary",
        "",
        "Netlists (sha256)",
        "",
        f"  routed, released        {sha256(args.old_final)}",
        f"  synthesized, released   {sha256(args.old_synth)}",
        f"  synthesized, new        {sha256(args.new_synth)}",
        "",
        "Names in the patch are spelled as in the Verilog netlists: an escaped name keeps its backslash, and a",
        "bus bit of a port, net or pin is written name[index].",
        "",
        "Size",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100) + [""]
    lines += [
        "Endpoints",
        "",
        f"  changed                 {len(changed):5d}",
        f"  new                     {len(result['added']):5d}",
        f"  removed                 {len(result['removed']):5d}",
        f"  restructured only       {len(restructured):5d}",
        "",
        "Changed endpoints",
        "",
    ]
    lines += [f"  {display(endpoint)}" for endpoint in changed] or ["  none"]
    lines += ["", "New endpoints", ""]
    lines += [f"  {display(endpoint)}" for endpoint in result["added"]] or ["  none"]
    lines += ["", "Removed endpoints (the routed cells stay)", ""]
    lines += [f"  {display(endpoint)}" for endpoint in result["removed"]] or ["  none"]
    lines += ["", "Cells added", ""]
    lines += [f"  {count:5d}  {master}" for master, count in sorted(masters.items())]
    lines += ["", "Routed cells whose outputs the patch leaves unread", ""]
    lines += [f"  {display(name)} ({editor.masters[name].name})" for name in direct] or ["  none"]
    if behind:
        lines += ["", "Routed cells that read only those", ""]
        lines += [f"  {display(name)} ({editor.masters[name].name})" for name in behind]
    lines += ["", "Open items", ""]
    items = list(builder.open_items)
    if plain:
        items.append(f"{len(plain)} new registers keep the plain flip-flop of the synthesis and are on no scan chain.")
    lines += [f"  {item}" for item in items] or ["  none"]
    return "\n".join(lines) + "\n"


def load_cells(args):
    cells = {}
    for path in args.lib:
        cells.update(liberty_cells(path))
    for path in args.blackbox:
        cells.update(blackbox_cells(path))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("patch", help="derive the patch and its summary")
    derive_parser.add_argument("--old-final", required=True, help="released routed netlist")
    derive_parser.add_argument("--old-synth", required=True, help="released synthesized netlist")
    derive_parser.add_argument("--new-synth", required=True, help="new synthesized netlist")
    derive_parser.add_argument("--patch", required=True)
    derive_parser.add_argument("--summary", required=True)
    derive_parser.add_argument("--bdd-limit", type=int, default=200000, help="decision diagram nodes for one comparison")
    derive_parser.add_argument("--tree-fanout", type=int, default=16,
                               help="a source reaching more loads through routed buffers is a tree root")
    apply_parser = commands.add_parser("apply", help="edit the routed netlist by a patch")
    apply_parser.add_argument("--netlist", required=True)
    apply_parser.add_argument("--patch", required=True)
    apply_parser.add_argument("--output", required=True)
    for sub in (derive_parser, apply_parser):
        sub.add_argument("--lib", action="append", required=True, help="Liberty file, standard cells and macros")
        sub.add_argument("--blackbox", action="append", default=[], help="Verilog source of a black box")
    args = parser.parse_args()

    try:
        if args.command == "patch":
            result = derive(args)
            text = patch_text(result, args)
            editor = Editor(result["final"])
            editor.apply(read_patch(text.split("\n")))
            with open(args.patch, "w") as handle:
                handle.write(text)
            summary = summary_text(result, args, editor)
            with open(args.summary, "w") as handle:
                handle.write(summary)
            builder = result["builder"]
            print(f"eco patch: {len(builder.cells)} cells and {len(builder.nets)} nets added, endpoints "
                  f"{len(result['changed'])} changed, {len(result['added'])} new, {len(result['removed'])} removed, "
                  f"{args.patch}")
        else:
            cells = load_cells(args)
            netlist = Netlist(Module(args.netlist), cells)
            editor = Editor(netlist)
            with open(args.patch) as handle:
                text = handle.read()
            recorded = re.search(r"from the routed netlist \(sha256 ([0-9a-f]{64})\)", text.split("\n", 1)[0])
            if recorded is None:
                raise EcoError(f"{args.patch} does not name the routed netlist that it was derived from")
            if recorded.group(1) != sha256(args.netlist):
                raise EcoError(f"{args.patch} was derived from another routed netlist than {args.netlist}")
            commands = read_patch(text.split("\n"))
            editor.apply(commands)
            editor.write(args.output)
            print(f"eco apply: {len(editor.new_cells)} cells and {len(editor.new_nets)} nets added, "
                  f"{len(editor.touched)} routed instances edited, {args.output}")
    except EcoError as error:
        sys.exit(f"eco {args.command}: {error}")


if __name__ == "__main__":
    main()
