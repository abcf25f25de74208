#!/usr/bin/env python3
"""Metal-only ECO of a routed netlist: the change between its synthesis and a new one, built from its
spare cells.

Each changed register input is written as a function of a few nets that the routed netlist already
carries (its old input among them), chosen with decision diagrams; the new registers take spare
flip-flops. The functions are mapped onto the spare cell types. Each mapped gate first takes a spare
of its type in the island nearest its output's cone; the placement is then refined, gate by gate and
with spare buffers as repeaters on the routed nets read, so that each net's estimated slew stays under
the aim with the least wiring. The result is a script of four commands (eco_spare, eco_net, eco_cut,
eco_join) that the layout stage runs on the routed database.
"""

import argparse
import collections
import itertools
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as ep  # noqa: E402

SPARE_GATES = ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_a21oi_2", "sg13g2_o21ai_1",
               "sg13g2_mux2_2", "sg13g2_buf_4")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
# the library's fanout limit, which a routed net that the patch reads must stay under
FANOUT_LIMIT = 8
# sets of spare types that the mapping may use; each needs an inverter, a buffer and a
# two-input NAND or NOR
MAP_VARIANTS = (
    SPARE_GATES,
    ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_mux2_2", "sg13g2_a21oi_2", "sg13g2_buf_4"),
    ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_mux2_2", "sg13g2_o21ai_1", "sg13g2_buf_4"),
    ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_mux2_2", "sg13g2_buf_4"),
)


def island_distance(islands, island, point):
    _, (_, x, y) = islands[island][0]
    return math.hypot(x - point[0], y - point[1])


def nearest_islands(islands, demand, point):
    """The islands nearest the point that together hold the demand, in order; None if all do not."""
    chosen = []
    supply = collections.Counter()
    for island in sorted(islands, key=lambda island: (island_distance(islands, island, point), island)):
        if all(supply[master] >= count for master, count in demand.items()):
            break
        chosen.append(island)
        supply.update(master for master, _ in islands[island])
    if any(supply[master] < count for master, count in demand.items()):
        return None
    return chosen
# inverting spares give 1 with their inputs tied low; the single-strength one goes first,
# since it is the weakest driver of logic
CONSTANT_SPARES = ("sg13g2_o21ai_1", "sg13g2_nor2_2", "sg13g2_nand2_2", "sg13g2_a21oi_2", "sg13g2_inv_2")

# slew model of the placement, fitted to the slow corner's extraction and slew report of
# the first 1.2 layouts: ns of output slew per pF of load, by the driver's output stage,
# load per um of Manhattan span, and the slew that a placement aims under
SLEW_PER_PF = {"gate_1": 17.5, "buffered_1": 11.0, "register": 7.5, "gate_2": 7.7, "inverter_2": 4.5,
               "buffer_2": 3.6, "strong": 2.0}
LOAD_PER_UM = 0.2e-3
LOAD_PER_PIN = 4e-3
SLEW_AIM = 0.85


def slew_per_pf(master):
    name = master.replace("sg13g2_", "")
    size = re.search(r"_(\d+)$", name)
    size = int(size.group(1)) if size else 1
    if name.startswith(("sdf", "df")):
        return SLEW_PER_PF["register"]
    if size >= 4:
        return SLEW_PER_PF["strong"]
    if name.startswith("buf"):
        return SLEW_PER_PF["buffer_2"] if size >= 2 else SLEW_PER_PF["buffered_1"]
    if name.startswith("inv"):
        return SLEW_PER_PF["inverter_2"] if size >= 2 else SLEW_PER_PF["buffered_1"]
    if name.startswith(("and", "or")):
        return SLEW_PER_PF["gate_2"] if size >= 2 else SLEW_PER_PF["buffered_1"]
    return SLEW_PER_PF["gate_2"] if size >= 2 else SLEW_PER_PF["gate_1"]


def spanning_length(points):
    """Length of the Manhattan minimum spanning tree over the points, um."""
    if len(points) < 2:
        return 0.0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        x, y = points[index]
        for other in best:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other]:
                best[other] = distance
    return total


def demand_of(demand, masters):
    return sum(demand[master] for master in masters)


class SpareError(Exception):
    pass


# placement

def read_def(path):
    """Instances with master and location (um), and the database unit."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if where is None:
            continue
        name = name.replace("\\", "")
        places[name] = (master, int(where.group(1)) / units, int(where.group(2)) / units)
    return places


def def_name(name):
    """A Verilog netlist name as the database spells it: no escape, and no space."""
    return name[1:] if name.startswith("\\") else name


# functions

class Functions:

    def __init__(self, final, new, limit):
        self.bdd = ep.Bdd(limit)
        self.final = final
        self.new = new
        self.final_signatures = ep.Signatures(final)
        self.new_signatures = ep.Signatures(new)
        self.routed = ep.Values(final, self.final_signatures, self.bdd, self.bdd.variable)
        self.fresh = ep.Values(new, self.new_signatures, self.bdd, self.bdd.variable)

    def of_routed(self, net):
        return self.routed.of(net)

    def of_new(self, net):
        return self.fresh.of(self.new_signatures.source(net))


class SubstitutedValues(ep.Values):
    """Routed functions with one net held at a constant."""

    def __init__(self, netlist, signatures, algebra, leaf_value, net, value):
        super().__init__(netlist, signatures, algebra, leaf_value)
        self.net = net
        self.value = value

    def terminal(self, net):
        if net == self.net:
            return self.value
        return super().terminal(net)


def bdd_support(bdd, node):
    names = {index: name for name, index in bdd.variables.items()}
    found = set()
    stack = [node]
    seen = set()
    while stack:
        current = stack.pop()
        if current in (0, 1) or current in seen:
            continue
        seen.add(current)
        index, low, high = bdd.nodes[current]
        found.add(names[index])
        stack += [low, high]
    return found


TRIAL_NODES = 100000


def attempt(bdd, work, memos=()):
    """Runs work with room for so many new nodes; past that its nodes are forgotten and None is
    returned."""
    limit = bdd.limit
    mark = len(bdd.nodes)
    bdd.limit = min(limit, mark + TRIAL_NODES)
    try:
        return work()
    except ep.BddLimit:
        roll_back(bdd, mark)
        for memo in memos:
            for node in [node for node in memo if node >= mark]:
                del memo[node]
        return None
    finally:
        bdd.limit = limit


def roll_back(bdd, mark):
    """Forget the nodes made since mark, after a comparison grew past the limit."""
    del bdd.nodes[mark:]
    bdd.unique = {key: index for key, index in bdd.unique.items() if index < mark}
    bdd.cache = {}


def bdd_size(bdd, node, memo):
    if node not in memo:
        seen = set()
        stack = [node]
        while stack:
            current = stack.pop()
            if current in (0, 1) or current in seen:
                continue
            seen.add(current)
            stack += list(bdd.nodes[current][1:])
        memo[node] = len(seen)
    return memo[node]


def forward_cone(netlist, net):
    """Nets driven through gates from net, and the endpoints (NAME/PIN or output port) that they reach."""
    nets = set()
    pins = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for owner, pin in netlist.loads.get(current, []):
            if owner == "port":
                pins.add(pin)
                continue
            cell = netlist.masters[owner]
            if cell.kind in ("gate", "buffer"):
                for output in cell.outputs:
                    following = netlist.pins[owner].get(output)
                    if following is not None and following not in nets:
                        nets.add(following)
                        frontier.append(following)
            else:
                pins.add(f"{owner}/{pin}")
    return nets, pins


def endpoint_net(netlist, endpoint):
    owner, _, pin = endpoint.rpartition("/")
    if not owner:
        return endpoint
    return netlist.pins[owner][pin]


def fan_in(netlist, net, depth):
    """Nets in the combinational fan-in of net, nearest first, through gates and buffers only."""
    found = []
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            cell = netlist.masters[driver[0]]
            if cell.kind not in ("gate", "buffer"):
                continue
            for pin in cell.inputs:
                source = netlist.pins[driver[0]].get(pin)
                if source is None or ep.is_constant(source) or source in seen:
                    continue
                seen.add(source)
                found.append(source)
                following.append(source)
        frontier = following
    return found


def split_classes(bdd, classes, on, off):
    """Cut classes (each a diagram of the inputs that give one cut value) that meet both on and off."""
    return [value for value in classes if bdd.conjoin(value, on) != 0 and bdd.conjoin(value, off) != 0]


def refine(bdd, classes, value):
    refined = []
    for part in classes:
        for half in (bdd.conjoin(part, value), bdd.conjoin(part, bdd.negate(value))):
            if half != 0:
                refined.append(half)
    return refined


def density(bdd, node, memo):
    """Share of all input values that satisfy node."""
    if node in (0, 1):
        return float(node)
    found = memo.get(node)
    if found is None:
        _, low, high = bdd.nodes[node]
        found = 0.5 * density(bdd, low, memo) + 0.5 * density(bdd, high, memo)
        memo[node] = found
    return found


def openness(bdd, classes, on, off, memo):
    """How much of on and off the classes still mix: for each class the smaller share."""
    return sum(min(density(bdd, bdd.conjoin(part, on), memo), density(bdd, bdd.conjoin(part, off), memo))
               for part in classes)


def choose_cut(bdd, on, off, start, candidates, widest, shortlist_size=20, shared=frozenset()):
    """Nets, from start then candidates, whose values separate on from off; few, by a greedy search,
    then each dropped that the rest do without."""
    memo = {}
    cut = []
    classes = [1]
    for net, value in start:
        classes = refine(bdd, classes, value)
        cut.append(net)
    pending = split_classes(bdd, classes, on, off)
    if not pending:
        return cut

    # the few candidates that separate most on their own, then their small sets
    def score(value):
        def work():
            left = split_classes(bdd, refine(bdd, pending, value), on, off)
            return sum(min(density(bdd, bdd.conjoin(part, on), memo), density(bdd, bdd.conjoin(part, off), memo))
                       / max(density(bdd, part, memo), 1e-300) for part in left)
        found = attempt(bdd, work, (memo,))
        return float("inf") if found is None else found
    ranked = sorted(range(len(candidates)),
                    key=lambda index: (candidates[index][0] not in shared, score(candidates[index][1]), index))
    # the nets nearest the old input come first in the candidates, then the best by score
    chosen_indices = list(range(min(len(candidates), shortlist_size // 2)))
    chosen_indices += [index for index in ranked if index not in chosen_indices][:shortlist_size - len(chosen_indices)]
    shortlist = [candidates[index] for index in chosen_indices]
    for size in range(1, min(4, widest - len(cut)) + 1):
        for chosen in itertools.combinations(shortlist, size):
            def work(chosen=chosen):
                left = pending
                for _, value in chosen:
                    left = split_classes(bdd, refine(bdd, left, value), on, off)
                    if not left:
                        break
                return left
            left = attempt(bdd, work, (memo,))
            if left is None:
                continue
            if not left:
                return drop_unneeded(bdd, on, off, cut + [net for net, _ in chosen], dict(start + candidates),
                                     keep=[start[0][0]])
    remaining = [candidates[index] for index in ranked[:8 * shortlist_size]]
    while pending:
        if os.environ.get("SPARES_DEBUG"):
            print(f"  greedy: cut {len(cut)}, open classes {len(pending)}, candidates {len(remaining)}",
                  file=sys.stderr, flush=True)
        if len(cut) >= widest or not remaining:
            return None
        best = None
        for index, (net, value) in enumerate(remaining):
            def work(value=value):
                left = split_classes(bdd, refine(bdd, pending, value), on, off)
                return left, (openness(bdd, left, on, off, memo), len(left))
            found = attempt(bdd, work, (memo,))
            if found is None:
                continue
            left, score = found
            if best is None or score < best[0]:
                best = (score, index, left)
            if not left:
                break
        _, index, left = best
        net, _ = remaining.pop(index)
        cut.append(net)
        pending = left
    return drop_unneeded(bdd, on, off, cut, dict(start + candidates), keep=[start[0][0]])


def drop_unneeded(bdd, on, off, cut, values, keep=()):
    """Drop the nets that the rest of the cut does without, the latest chosen first."""
    for net in reversed(list(cut)):
        if net in keep:
            continue
        trial = [item for item in cut if item != net]
        if not trial:
            continue
        classes = [1]
        for item in trial:
            classes = refine(bdd, classes, values[item])
        if not split_classes(bdd, classes, on, off):
            cut = trial
    return cut


def truth_table(bdd, on, off, values, prefer):
    """Rows over the cut values; a row that no input reaches, or that only don't-cares reach, takes prefer's."""
    rows = []
    for code in range(1 << len(values)):
        part = 1
        for index, value in enumerate(values):
            bit = (code >> (len(values) - 1 - index)) & 1
            part = bdd.conjoin(part, value if bit else bdd.negate(value))
            if part == 0:
                break
        high = part != 0 and bdd.conjoin(part, on) != 0
        low = part != 0 and bdd.conjoin(part, off) != 0
        if high and low:
            raise SpareError("a cut does not decide its target")
        rows.append(1 if high else 0 if low else prefer(code))
    return rows


# mapping

def patch_verilog(outputs, inputs):
    lines = ["module spare_patch ("]
    ports = [f"    input {port}" for port in inputs] + [f"    output {name}" for name, _, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for name, cut, rows in outputs:
        lines.append(f"    reg {name}_value;")
        lines.append(f"    assign {name} = {name}_value;")
        lines.append("    always @(*) begin")
        lines.append(f"        case ({{{', '.join(cut)}}})")
        for code, row in enumerate(rows):
            lines.append(f"            {len(cut)}'d{code}: {name}_value = 1'b{row};")
        lines.append(f"            default: {name}_value = 1'b0;")
        lines.append("        endcase")
        lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_mapped(path, cells):
    module = ep.Module(path)
    netlist = ep.Netlist(module, cells)
    gates = []
    for name, pins in netlist.pins.items():
        cell = netlist.masters[name]
        if cell.kind == "buffer" and cell.name.startswith("$assign"):
            continue
        gates.append((name, cell.name, dict(pins)))
    return netlist, gates


# the script

def tcl(name):
    return "{" + name + "}" if re.search(r"[\[\]$\\ ]", name) else name


def verilog_of(name):
    """A database name as the Verilog netlist writes it."""
    if "\\" in name or "$" in name or "." in name:
        return "\\" + name.replace("\\[", "[").replace("\\]", "]")
    return name


def apply(args):
    """The routed netlist with the spare script's connections made, for the equivalence proof."""
    cells = ep.load_cells(args)
    netlist = ep.Netlist(ep.Module(args.netlist), cells)
    text = open(args.script).read()
    recorded = re.search(r"from the routed netlist \(sha256 ([0-9a-f]{64})\)", text.split("\n", 1)[0])
    if recorded is None or recorded.group(1) != ep.sha256(args.netlist):
        raise SpareError(f"{args.script} was not derived from {args.netlist}")
    commands = []
    spares = set()
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip() or line.strip().startswith("#"):
            continue
        words = ep.tcl_words(line.strip(), number)
        if words[0] == "eco_spare":
            if len(words) != 4 or not words[1].startswith("spare_") or words[1] not in netlist.pins:
                raise SpareError(f"line {number}: {words[1]} is not a spare of the routed netlist")
            if netlist.masters[words[1]].name != words[2]:
                raise SpareError(f"line {number}: {words[1]} is a {netlist.masters[words[1]].name}, not {words[2]}")
            spares.add(words[1])
        elif words[0] == "eco_net" and len(words) == 2:
            commands.append((number, ["eco_add_net", verilog_of(words[1])]))
        elif words[0] == "eco_cut" and len(words) == 3:
            commands.append((number, ["eco_disconnect", verilog_of(words[1]), words[2]]))
        elif words[0] == "eco_join" and len(words) == 4:
            if words[1].startswith("spare_") and words[1] not in spares:
                raise SpareError(f"line {number}: {words[1]} is joined before it is declared")
            commands.append((number, ["eco_connect", verilog_of(words[1]), words[2], verilog_of(words[3])]))
        else:
            raise SpareError(f"line {number}: cannot read {' '.join(words)}")
    editor = ep.Editor(netlist)
    editor.apply(commands)
    if editor.new_cells:
        raise SpareError("the script adds cells")
    editor.write(args.output)
    print(f"eco spares apply: {len(spares)} spares used, {len(editor.new_nets)} nets added, "
          f"{len(editor.touched)} instances edited, {args.output}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "apply":
        parser = argparse.ArgumentParser(description="edit the routed netlist by the spare script")
        parser.add_argument("command")
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--script", required=True)
        parser.add_argument("--output", required=True)
        parser.add_argument("--lib", action="append", required=True)
        parser.add_argument("--blackbox", action="append", default=[])
        args = parser.parse_args()
        try:
            apply(args)
        except (SpareError, ep.EcoError) as error:
            sys.exit(f"eco spares apply: {error}")
        return
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old-final", required=True, help="released routed netlist")
    parser.add_argument("--old-synth", required=True, help="released synthesized netlist")
    parser.add_argument("--new-synth", required=True, help="new synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="released routed DEF, for the places")
    parser.add_argument("--chains", required=True, help="scan chains of the released top")
    parser.add_argument("--avoid", help="spares or spare types not to use, and routed nets not to read ('net NAME'), "
                        "one with its reason to a line")
    parser.add_argument("--leaves", required=True, help="clock leaves of the released top with their arrival")
    parser.add_argument("--map-command", required=True, help="maps MAP_INPUT onto the spare cells as MAP_OUTPUT")
    parser.add_argument("--work", required=True, help="folder for the mapping's files")
    parser.add_argument("--script", required=True)
    parser.add_argument("--chains-out", required=True, help="scan chains after the change")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--bdd-limit", type=int, default=6000000)
    parser.add_argument("--widest", type=int, default=9, help="most nets in one cut")
    parser.add_argument("--largest", type=int, default=2000, help="most diagram nodes of a cut net")
    parser.add_argument("--widest-cone", type=int, default=16, help="most inputs behind a net that is replaced")
    parser.add_argument("--depth", type=int, default=6, help="gate levels searched for cut nets")
    parser.add_argument("--pair-distance", type=float, default=300.0,
                        help="two islands this close (um) may share one output's cone")
    parser.add_argument("--leaf-distance", type=float, default=150.0,
                        help="farthest leaf driver or sink from a new flip-flop, um")
    args = parser.parse_args()
    try:
        run(args)
    except (SpareError, ep.EcoError) as error:
        sys.exit(f"eco spares: {error}")


def run(args):
    cells = ep.load_cells(args)
    final = ep.Netlist(ep.Module(args.old_final), cells)
    old = ep.Netlist(ep.Module(args.old_synth), cells)
    new = ep.Netlist(ep.Module(args.new_synth), cells)
    old_signatures = ep.Signatures(old)
    new_signatures = ep.Signatures(new)
    old_endpoints = ep.endpoints(old)
    new_endpoints = ep.endpoints(new)

    # endpoints whose function changed, by decision diagrams, else by random patterns
    words = ep.Words(4096)
    old_words = ep.Values(old, old_signatures, words, ep.random_leaf(4096))
    new_words = ep.Values(new, new_signatures, words, ep.random_leaf(4096))
    changed = []
    by_patterns = []
    for endpoint in sorted(set(old_endpoints) & set(new_endpoints)):
        old_net = old_endpoints[endpoint][2]
        new_net = new_endpoints[endpoint][2]
        if old_net is None or new_net is None:
            if (old_net is None) != (new_net is None):
                changed.append(endpoint)
            continue
        if old_signatures.of(old_net) == new_signatures.of(new_net):
            continue
        same = ep.same_function((old, old_signatures), old_signatures.source(old_net),
                                (new, new_signatures), new_signatures.source(new_net), args.bdd_limit // 10)
        if same is None:
            if old_words.of(old_signatures.source(old_net)) != new_words.of(new_signatures.source(new_net)):
                changed.append(endpoint)
            else:
                by_patterns.append(endpoint)
        elif not same:
            changed.append(endpoint)
    added = sorted(set(new_endpoints) - set(old_endpoints))
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        raise SpareError(f"endpoints removed, which a metal-only change cannot do: {', '.join(removed[:5])}")
    new_registers = sorted({new_endpoints[endpoint][0] for endpoint in added})
    for name in new_registers:
        if new.masters[name].kind != "register":
            raise SpareError(f"new endpoint owner {name} is not a register")
    for endpoint in changed:
        name, pin, _ = new_endpoints[endpoint]
        cell = new.masters[name]
        if pin in cell.clock_pins or pin in cell.reset_pins:
            raise SpareError(f"{endpoint}: a changed clock or reset is not mapped onto spares")

    functions = Functions(final, new, args.bdd_limit)
    bdd = functions.bdd

    # the new registers' outputs are the only new variables
    register_nets = {}
    for name in new_registers:
        q = new.pins[name].get("Q")
        register_nets[name] = q
    new_variables = {name: bdd.variable(f"reg:{name}/Q") for name in new_registers}

    # targets: changed routed inputs and the new registers' data inputs
    targets = []
    for endpoint in changed:
        name, pin, net = new_endpoints[endpoint]
        routed = final.pins[name].get(pin)
        if routed is None:
            raise SpareError(f"{endpoint} has no routed net")
        targets.append((endpoint, name, pin, net, routed))
    constants = []
    clock_peers = {}
    for name in new_registers:
        cell = new.masters[name]
        for pin in sorted(cell.data_pins | cell.reset_pins):
            net = new.pins[name].get(pin)
            value = None
            if net is None or ep.is_constant(net):
                value = net[-1] if net else "0"
            else:
                leaf = new_signatures.of(new_signatures.source(net))
                if leaf.startswith("const:"):
                    value = leaf[-1]
            if value is not None:
                constants.append((name, pin, value))
            else:
                targets.append((f"{name}/{pin}", name, pin, net, None))
        # the clock: that of the routed registers that share its net in the new synthesis
        for pin in sorted(cell.clock_pins):
            net = new.pins[name].get(pin)
            peers = [owner for owner, owner_pin in new.loads.get(net, [])
                     if owner != name and owner in final.pins and owner_pin in new.masters[owner].clock_pins]
            if not peers:
                raise SpareError(f"{name}/{pin}: no routed register shares its clock net {net}")
            clock_peers[name] = sorted(peers)

    # routed nets that the patch must not read, from the list of things to avoid: each
    # with the reason, such as a run in which a branch to the nearest island broke the
    # driver's slew limit. A net whose driver is at the fanout limit is not read either
    unread = {}
    if args.avoid:
        for line in open(args.avoid):
            words = line.split(None, 2)
            if words and words[0] == "net":
                if len(words) < 3 or words[1] not in final.drivers:
                    raise SpareError(f"{args.avoid}: net {words[1] if len(words) > 1 else ''} is not a routed net "
                                     "or has no reason")
                unread[words[1]] = words[2].strip()

    def readable(net):
        return net not in unread and len(final.loads.get(net, [])) < FANOUT_LIMIT

    # cut nets: the old input first, then the new registers, then the routed fan-in
    pool = []
    seen = set()
    for _, _, _, _, routed in targets:
        if routed is None:
            continue
        for net in [routed] + fan_in(final, routed, args.depth):
            if net not in seen:
                seen.add(net)
                pool.append(net)
    values = {}
    for net in pool:
        try:
            values[net] = functions.of_routed(net)
        except ep.BddLimit:
            continue
    # a register, port or macro output that a new function reads and that no net of the
    # pool carries yet (a synchronized reset read as data, say) joins the pool
    known = {value for net, value in values.items() if readable(net)}
    for endpoint, name, pin, net, routed in targets:
        if name in final.pins:
            for reset_pin in sorted(final.masters[name].reset_pins):
                reset_net = final.pins[name].get(reset_pin)
                if reset_net is not None and not ep.is_constant(reset_net) and reset_net not in values \
                        and readable(reset_net):
                    value = functions.of_routed(reset_net)
                    if value not in known:
                        known.add(value)
                        values[reset_net] = value
                        pool.append(reset_net)
    for endpoint, name, pin, net, routed in targets:
        for leaf in sorted(bdd_support(bdd, functions.of_new(net))):
            kind, _, rest = leaf.partition(":")
            owner, _, owner_pin = rest.rpartition("/")
            if kind == "in":
                routed_net = rest
            elif kind in ("reg", "box") and owner in final.pins and owner not in new_registers:
                routed_net = final.pins[owner].get(owner_pin)
            else:
                continue
            if routed_net is None or routed_net in values:
                continue
            value = functions.of_routed(routed_net)
            if value not in known:
                known.add(value)
                values[routed_net] = value
                pool.append(routed_net)
    starts = [(f"reg:{register}", new_variables[register]) for register in new_registers]
    size_memo = {}
    outputs = []
    shared_nets = set()
    realized = []
    debug = os.environ.get("SPARES_DEBUG")

    def solve(label, kind, routed, on, off, excluded, usable=None):
        if debug:
            print(f"solve {label} nodes {len(bdd.nodes)}", file=sys.stderr, flush=True)
        start = list(starts)
        if routed is not None:
            start = [(routed, values[routed])] + start
        near = fan_in(final, routed, args.depth) if routed is not None else []
        order = near + [net for net in pool if net not in set(near)]
        candidates = [(net, values[net]) for net in order
                      if net in values and net != routed and net not in excluded and readable(net)
                      and bdd_size(bdd, values[net], size_memo) <= args.largest]
        # the patch's own outputs for inputs solved before may serve too (a new issue
        # condition, say); they come first
        usable = range(len(outputs)) if usable is None else usable
        candidates = [(f"patch:out{index}", realized[index]) for index in usable
                      if bdd_size(bdd, realized[index], size_memo) <= args.largest] + candidates
        cut = choose_cut(bdd, on, off, start, candidates, args.widest, shared=frozenset(shared_nets))
        if debug and cut is None and os.environ.get("SPARES_PROBE"):
            probe = [routed] + os.environ["SPARES_PROBE"].split(",")
            lookup = dict(start + candidates)
            classes = [1]
            for item in probe:
                classes = refine(bdd, classes, lookup[item])
            bad = split_classes(bdd, classes, on, off)
            print("probe", probe, len(classes), "open", len(bad), file=sys.stderr)
            for part in bad[:2]:
                print("  support of an open class:", sorted(bdd_support(bdd, part))[:40], file=sys.stderr)
                print("  on part:", sorted(bdd_support(bdd, bdd.conjoin(part, on)))[:40], file=sys.stderr)
        if debug and cut is None:
            print("no cut", label, routed, len(candidates), [net for net, _ in start], file=sys.stderr)
            print("  in pool:", [net for net in pool if "request_toggle" in net or net in ("_00534_", "eco_157_y")],
                  "excluded:", [net for net in excluded if "request_toggle" in net or net in ("_00534_", "eco_157_y")],
                  file=sys.stderr)
        if cut is None:
            return False
        lookup = dict(start + candidates)
        old_index = cut.index(routed) if routed in cut else None

        def prefer(code):
            return 0 if old_index is None else (code >> (len(cut) - 1 - old_index)) & 1
        rows = truth_table(bdd, on, off, [lookup[item] for item in cut], prefer)
        value = 0
        for code, row in enumerate(rows):
            if not row:
                continue
            term = 1
            for position, item in enumerate(cut):
                bit = (code >> (len(cut) - 1 - position)) & 1
                term = bdd.conjoin(term, lookup[item] if bit else bdd.negate(lookup[item]))
            value = bdd.disjoin(value, term)
        realized.append(value)
        outputs.append((label, kind, routed, cut, rows))
        shared_nets.update(cut)
        if debug:
            print(label, kind, routed, cut, "".join(str(row) for row in rows), file=sys.stderr)
        return True

    # first, single routed nets whose every reader can take one new function instead
    # (a net that carries an old condition into several changed inputs), so that the
    # inputs behind it stay as routed
    remaining = {endpoint for endpoint, _, _, _, routed in targets if routed is not None}
    excluded = set()
    frozen_cones = set()
    ranked = []
    for net in pool:
        nets, pins = forward_cone(final, net)
        covered = sorted(pins & remaining)
        if len(covered) >= 2:
            ranked.append((-len(covered), pool.index(net), net, nets, pins))
    ranked.sort()
    for _, _, net, nets, pins in ranked:
        if not (pins & remaining) or pins & frozen_cones or net in excluded:
            continue
        if any(pin not in new_endpoints for pin in pins) or len(pins) > args.widest_cone:
            continue
        high = SubstitutedValues(final, functions.final_signatures, bdd, bdd.variable, net, bdd.one)
        low = SubstitutedValues(final, functions.final_signatures, bdd, bdd.variable, net, bdd.zero)
        take_high = 1
        take_low = 1
        for pin in pins:
            wanted = functions.of_new(new_endpoints[pin][2])
            routed_pin = endpoint_net(final, pin)
            take_high = bdd.conjoin(take_high, bdd.negate(bdd.differ(high.of(routed_pin), wanted)))
            take_low = bdd.conjoin(take_low, bdd.negate(bdd.differ(low.of(routed_pin), wanted)))
        if bdd.disjoin(take_high, take_low) != 1:
            continue
        on = bdd.conjoin(take_high, bdd.negate(take_low))
        off = bdd.conjoin(take_low, bdd.negate(take_high))
        if on == 0 and off == 0:
            continue
        if solve(f"net {net}", ("net", net), net, on, off, excluded | nets):
            remaining -= pins
            frozen_cones |= pins
            excluded |= nets
    # an input that no cut decides yet waits until other inputs' outputs can serve
    pending_targets = []
    for endpoint, name, pin, net, routed in targets:
        if routed is not None and endpoint not in remaining:
            continue
        target = functions.of_new(net)
        pending_targets.append((endpoint, name, pin, routed, target, bdd.negate(target)))
    problems = []
    while pending_targets:
        waiting = []
        for endpoint, name, pin, routed, on, off in pending_targets:
            if solve(endpoint, ("pin", name, pin), routed, on, off, excluded):
                problems.append((on, off))
            else:
                waiting.append((endpoint, name, pin, routed, on, off))
        if len(waiting) == len(pending_targets):
            raise SpareError(f"no cut of at most {args.widest} nets decides {waiting[0][0]}")
        pending_targets = waiting

    # second pass: the inputs again, fewest cut nets first, each free to read the outputs
    # already solved in this pass, so that conditions that several inputs share are
    # built once
    first = [index for index, item in enumerate(outputs) if item[1][0] == "net"]
    order = first + sorted((index for index in range(len(outputs)) if index not in first),
                           key=lambda index: (len(outputs[index][3]), index))
    old_outputs, old_realized = list(outputs), list(realized)
    outputs.clear()
    realized.clear()
    renumber = {}
    for index in order:
        label, kind, routed, cut, rows = old_outputs[index]
        if kind[0] == "net":
            renumber[index] = len(outputs)
            outputs.append((label, kind, routed, cut, rows))
            realized.append(old_realized[index])
            continue
        on, off = problems[index - len(first)]
        if not solve(label, kind, routed, on, off, excluded, usable=range(len(outputs))):
            raise SpareError(f"no cut of at most {args.widest} nets decides {label} in the second pass")
        renumber[index] = len(outputs) - 1

    # one module for every function, mapped onto the spare types
    port_of = {}
    for _, _, _, cut, _ in outputs:
        for net in cut:
            if net.startswith("patch:"):
                port_of[net] = net.split(":", 1)[1]
            else:
                port_of.setdefault(net, f"in{len([item for item in port_of if not item.startswith('patch:')])}")
    module_outputs = [(f"out{index}", [port_of[net] for net in cut], rows)
                      for index, (_, _, _, cut, rows) in enumerate(outputs)]
    os.makedirs(args.work, exist_ok=True)
    source = os.path.join(args.work, "spare_patch.v")
    mapped = os.path.join(args.work, "spare_patch_mapped.v")
    if os.path.exists(mapped):
        os.remove(mapped)
    # places of the routed cells and the spares, by island
    places = read_def(args.def_path)
    avoid = {}
    if args.avoid:
        for line in open(args.avoid):
            words = line.split(None, 1)
            if words and words[0] == "net":
                continue
            if words and not words[0].startswith("#"):
                masters = {entry[0] for entry in places.values()}
                if (words[0] not in places and words[0] not in masters) or len(words) < 2:
                    raise SpareError(f"{args.avoid}: {words[0]} is neither a placed spare nor a cell type, "
                                     "or has no reason")
                avoid[words[0]] = words[1].strip()
    avoided_types = {name for name in avoid if name not in places}
    for name, (master, _, _) in places.items():
        if master in avoided_types and re.match(r"spare_\d+_\d+$", name):
            avoid[name] = avoid[master]
    all_spares = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if re.match(r"spare_\d+_\d+$", name) and name not in avoid:
            all_spares[name.rsplit("_", 1)[0]].append((master, (name, x, y)))
    with open(source, "w") as handle:
        handle.write(patch_verilog(module_outputs, [port for net, port in port_of.items() if not net.startswith("patch:")]))
    anchors = []
    for net in port_of:
        if not net.startswith(("reg:", "patch:")):
            for owner, _ in [final.drivers.get(net, ("port", None))] + final.loads.get(net, []):
                entry = places.get(def_name(owner)) if owner != "port" else None
                if entry:
                    anchors.append(entry[1:])
    anchor = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))

    # the mapping is tried with several sets of spare types, since an island holds one
    # or two of each; the set whose islands lie nearest the patch is kept
    best = None
    variants = []
    for allowed in MAP_VARIANTS:
        allowed = tuple(master for master in allowed if master not in avoided_types)
        if allowed not in variants:
            variants.append(allowed)
    for variant, allowed in enumerate(variants):
        mapped_variant = os.path.join(args.work, f"spare_patch_mapped_{variant}.v")
        if os.path.exists(mapped_variant):
            os.remove(mapped_variant)
        environment = dict(os.environ, MAP_INPUT=source, MAP_OUTPUT=mapped_variant, MAP_CELLS=" ".join(allowed))
        result = subprocess.run(args.map_command, shell=True, env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped_variant):
            raise SpareError(f"the mapping failed ({args.map_command}, types {' '.join(allowed)})")
        netlist = ep.Netlist(ep.Module(mapped_variant), cells)
        demand = collections.Counter(netlist.masters[name].name for name in netlist.pins if not name.startswith("$assign"))
        demand[SPARE_FLOP] += len(new_registers)
        chosen_islands = nearest_islands(all_spares, demand, anchor)
        if chosen_islands is None:
            continue
        reach = max(island_distance(all_spares, island, anchor) for island in chosen_islands)
        score = (reach, sum(demand.values()))
        if debug:
            print(f"mapping {variant}: {dict(demand)}, islands {chosen_islands}, reach {reach:.0f} um", file=sys.stderr)
        if best is None or score < best[0]:
            best = (score, variant, mapped_variant)
    if best is None:
        raise SpareError("no mapping fits the spare islands")
    os.replace(best[2], mapped)
    patch = ep.Netlist(ep.Module(mapped), cells)
    gates = {}
    for name, pins in patch.pins.items():
        cell = patch.masters[name]
        if name.startswith("$assign"):
            continue
        if cell.name not in SPARE_GATES:
            raise SpareError(f"the mapping used {cell.name}, which no spare island holds")
        gates[name] = (cell, pins)

    # patch nets: a module port stands for its routed net, an output driven through
    # an assignment for the net behind it
    port_net = {port: net for net, port in port_of.items()}

    def resolve(net):
        seen = set()
        while net in patch.drivers and patch.drivers[net][0].startswith("$assign") and net not in seen:
            seen.add(net)
            net = patch.pins[patch.drivers[net][0]]["A"]
        return net

    free = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if re.match(r"spare_\d+_\d+$", name) and name not in avoid:
            free[master].append((name, x, y))

    def place_of(owner):
        entry = places.get(def_name(owner))
        return entry[1:] if entry else None

    def routed_points(net):
        points = []
        for owner, _ in [final.drivers.get(net, ("port", None))] + final.loads.get(net, []):
            if owner != "port" and place_of(owner):
                points.append(place_of(owner))
        return points

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # what each patch net meets outside the patch
    fixed = collections.defaultdict(list)
    for net, port in port_of.items():
        if not net.startswith(("reg:", "patch:")):
            fixed[port] += routed_points(net)
    for index, (_, kind, routed, _, _) in enumerate(outputs):
        if kind[0] == "pin" and place_of(kind[1]):
            fixed[f"out{index}"].append(place_of(kind[1]))
        elif kind[0] == "net":
            for owner, _ in final.loads.get(kind[1], []):
                if owner != "port" and place_of(owner):
                    fixed[f"out{index}"].append(place_of(owner))

    # gates and new registers settle at the mean of what they meet
    nodes = list(gates) + [f"reg:{name}" for name in new_registers]
    node_nets = {name: [resolve(net) for net in pins.values()] for name, (_, pins) in gates.items()}
    for name in new_registers:
        index = next(i for i, item in enumerate(outputs) if item[1] == ("pin", name, "D"))
        node_nets[f"reg:{name}"] = [port_of.get(f"reg:{name}"), f"out{index}"]
    centre = {}
    for _ in range(12):
        moved = {}
        for node in nodes:
            points = []
            for net in node_nets[node]:
                if net is None:
                    continue
                points += fixed.get(net, [])
                for other in nodes:
                    if other != node and other in centre and net in node_nets[other]:
                        points.append(centre[other])
            if points:
                moved[node] = mean(points)
        centre = moved
    missing = [node for node in nodes if node not in centre]
    if missing:
        raise SpareError(f"nothing places {', '.join(missing)}")

    # islands nearest the patch, as many as its cell types need; a new register's
    # constant pin is held by a spare of its own island whose inputs stay tied low
    demand = collections.Counter(cell.name for cell, _ in gates.values())
    demand[SPARE_FLOP] += len(new_registers)
    highs = sum(1 for _, _, value in constants if value == "1")
    middle = mean([centre[node] for node in nodes])
    islands = collections.defaultdict(list)
    for master, options in free.items():
        for item in options:
            islands[item[0].rsplit("_", 1)[0]].append((master, item))
    order = sorted(islands, key=lambda island: (math.hypot(islands[island][0][1][1] - middle[0],
                                                           islands[island][0][1][2] - middle[1]), island))
    chosen = []
    supply = collections.Counter()
    for island in order:
        if all(supply[master] >= count for master, count in demand.items()) and \
                sum(supply[master] for master in CONSTANT_SPARES) >= highs + demand_of(demand, CONSTANT_SPARES):
            break
        chosen.append(island)
        supply.update(master for master, _ in islands[island])
    else:
        if any(supply[master] < count for master, count in demand.items()):
            raise SpareError("the spare islands hold too few cells of the types that the patch needs")
    free = collections.defaultdict(list)
    for island in chosen:
        for master, item in islands[island]:
            free[master].append(item)

    def take(master, point, island=None):
        options = [index for index, item in enumerate(free[master])
                   if island is None or item[0].rsplit("_", 1)[0] == island]
        if not options:
            raise SpareError(f"no free spare {master} is left" + (f" in {island}" if island else ""))
        best = min(options, key=lambda i: math.hypot(free[master][i][1] - point[0], free[master][i][2] - point[1]))
        return free[master].pop(best)

    # a new register takes the nearest spare flip-flop that has a leaf of its clock near it
    leaves = read_leaves(args.leaves)
    leaf_sinks = collections.defaultdict(list)
    for leaf in leaves:
        for owner, _ in final.loads.get(leaf["net"], []):
            if owner != "port" and place_of(owner):
                leaf_sinks[leaf["net"]].append(place_of(owner))
    assigned = {}
    holders = {}
    chosen_leaf = {}
    taken_leaves = set()
    all_flops = islands_flops(places, avoid)
    for name in new_registers:
        clock = clock_of(final, clock_peers[name], leaves)
        point = centre[f"reg:{name}"]
        options = sorted((item for item in all_flops if item[0] not in {spare[0] for spare in assigned.values()}),
                         key=lambda item: math.hypot(item[1] - point[0], item[2] - point[1]))
        for item in options:
            leaf = choose_leaf(leaves, clock, item[1:], args.leaf_distance, leaf_sinks, taken_leaves)
            if leaf is not None:
                break
        else:
            raise SpareError(f"no spare flip-flop has a {clock} leaf with room within {args.leaf_distance:.0f} um")
        assigned[f"reg:{name}"] = item
        for master_items in free.values():
            if item in master_items:
                master_items.remove(item)
        chosen_leaf[name] = leaf
        taken_leaves.add(leaf["net"])
    # the constant for a new register's reset pin: a tied spare of its own island that the
    # gates can spare
    for name in new_registers:
        island = assigned[f"reg:{name}"][0].rsplit("_", 1)[0]
        for master in CONSTANT_SPARES:
            mine = [item for kind, item in islands.get(island, []) if kind == master]
            left = [item for item in mine if item in free[master]] if island in chosen else mine
            if left and (island not in chosen or len(free[master]) > demand[master]):
                holders[name] = (master, left[0])
                if left[0] in free[master]:
                    free[master].remove(left[0])
                break
    # gates go by the cones of the patch's outputs: each cone, into the island nearest its
    # endpoint that has its cell types free, so that the gates of one cone sit together
    # and its logic does not hop between islands; a cone that no island holds whole
    # takes the nearest free spare for each gate
    taken_names = {item[0] for item in assigned.values()} | {item[1][0] for item in holders.values()}
    by_island = collections.defaultdict(lambda: collections.defaultdict(list))
    for island, entries in all_spares.items():
        if island not in chosen:
            continue
        for master, item in entries:
            if item[0] not in taken_names:
                by_island[island][master].append(item)

    def cone_of(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = resolve(stack.pop())
            driver = patch.drivers.get(current)
            if driver is None or driver[0] not in gates or driver[0] in seen:
                continue
            seen.add(driver[0])
            if driver[0] not in assigned:
                found.append(driver[0])
            cell, pins = gates[driver[0]]
            stack += [pins[pin] for pin in cell.inputs if pins.get(pin) is not None]
        return found

    # the cones that end at routed pins come first, so that the islands nearest the
    # routed logic serve them, and the new registers' cones follow
    cone_order = sorted(range(len(outputs)),
                        key=lambda index: (outputs[index][1][0] == "pin" and outputs[index][1][1] in new_registers, index))
    for index in cone_order:
        label, kind, routed, cut, rows = outputs[index]
        cone = cone_of(f"out{index}")
        if not cone:
            continue
        if kind[0] == "pin" and kind[1] in new_registers:
            anchor_point = assigned[f"reg:{kind[1]}"][1:]
        elif kind[0] == "pin":
            anchor_point = place_of(kind[1]) or centre[cone[0]]
        else:
            points = [place_of(owner) for owner, _ in final.loads.get(kind[1], []) if owner != "port" and place_of(owner)]
            anchor_point = mean(points) if points else centre[cone[0]]
        need = collections.Counter(gates[node][0].name for node in cone)
        home = None
        ranked = sorted(by_island, key=lambda island: (island_distance(all_spares, island, anchor_point), island))
        # one island, else the nearest island with a neighbour within the pair distance
        groups = [[island] for island in ranked]
        for first in ranked:
            _, (_, x, y) = all_spares[first][0]
            for second in ranked:
                if second != first and island_distance(all_spares, second, (x, y)) <= args.pair_distance:
                    groups.append([first, second])
        groups.sort(key=lambda group: (max(island_distance(all_spares, island, anchor_point) for island in group),
                                       len(group), group))
        for group in groups:
            if all(sum(len(by_island[island][master]) for island in group) >= count for master, count in need.items()):
                home = group
                break
        for node in cone:
            master = gates[node][0].name
            if home is not None:
                island = next(island for island in home if by_island[island][master])
                item = min(by_island[island][master],
                           key=lambda item: math.hypot(item[1] - centre[node][0], item[2] - centre[node][1]))
                by_island[island][master].remove(item)
            else:
                candidates = [(math.hypot(item[1] - anchor_point[0], item[2] - anchor_point[1]), island, item)
                              for island in by_island for item in by_island[island][master]]
                if not candidates:
                    raise SpareError(f"no free spare {master} is left")
                _, island, item = min(candidates)
                by_island[island][master].remove(item)
            assigned[node] = item
    for node in gates:
        if node not in assigned:
            raise SpareError(f"the patch gate {node} belongs to no output's cone")
    # the cones' placement is then improved gate by gate: each net's load, estimated from
    # the spanning tree of its pins, must keep its driver's slew under the aim, and among
    # placements that do, the shorter wiring wins. A routed net keeps its routed pins, so
    # that a weak routed driver is read from the nearest islands only, and it may take a
    # spare buffer as a repeater, which then drives every spare pin on the net
    net_driver = {}
    net_fixed = collections.defaultdict(list)
    net_readers = collections.defaultdict(list)
    for port, net in port_net.items():
        if net.startswith("patch:"):
            continue
        if net.startswith("reg:"):
            net_driver[port] = ("place", assigned[net][1:], SPARE_FLOP)
            continue
        driver = final.drivers.get(net)
        origin = place_of(driver[0]) if driver and driver[0] != "port" else None
        master = final.masters[driver[0]].name if driver and driver[0] != "port" else "sg13g2_buf_4"
        net_driver[port] = ("place", origin, master) if origin else ("none", None, master)
        net_fixed[port] += [point for point in routed_points(net) if point != origin]
    for node, (cell, pins) in gates.items():
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                net_driver[resolve(pins[pin])] = ("gate", node, cell.name)
        for pin in cell.inputs:
            net = resolve(pins.get(pin))
            if net is not None and not ep.is_constant(net):
                net_readers[net].append(node)
    for index in range(len(outputs)):
        net = resolve(f"out{index}")
        net_fixed[net] += fixed.get(f"out{index}", [])
        kind = outputs[index][1]
        if kind[0] == "pin" and kind[1] in new_registers:
            net_fixed[net].append(assigned[f"reg:{kind[1]}"][1:])
    touching = collections.defaultdict(set)
    for net, (kind, owner, _) in net_driver.items():
        if kind == "gate":
            touching[owner].add(net)
    for net, readers in net_readers.items():
        for node in readers:
            touching[node].add(net)
    # repeater candidates: the routed nets that the spares read
    repeat_nodes = {f"repeat:{port}": port for port, (kind, _, _) in net_driver.items()
                    if kind == "place" and port in net_readers and not port_net[port].startswith("reg:")}
    for node, port in repeat_nodes.items():
        touching[node].add(port)
    buffer_slots = [item for island in by_island for item in by_island[island].get("sg13g2_buf_4", [])]
    repeat_at = {node: None for node in repeat_nodes}

    def tree_slew(master, points):
        length = spanning_length(points)
        return slew_per_pf(master) * (LOAD_PER_UM * length + LOAD_PER_PIN * (len(points) - 1)), length

    def net_slews(net):
        kind, owner, master = net_driver.get(net, ("none", None, "sg13g2_buf_4"))
        if kind == "none":
            return []
        start = assigned[owner][1:] if kind == "gate" else owner
        readers = [assigned[node][1:] for node in net_readers.get(net, [])]
        repeater = repeat_at.get(f"repeat:{net}")
        if repeater is None:
            return [tree_slew(master, [start] + net_fixed.get(net, []) + readers)]
        return [tree_slew(master, [start] + net_fixed.get(net, []) + [repeater[1:]]),
                tree_slew("sg13g2_buf_4", [repeater[1:]] + readers)]

    def net_cost(net):
        return sum(100.0 * max(0.0, slew - SLEW_AIM) + 0.001 * length for slew, length in net_slews(net))

    slots = collections.defaultdict(list)
    for island in by_island:
        for master, items in by_island[island].items():
            slots[master] += items
    for node in gates:
        slots[gates[node][0].name].append(assigned[node])
    movable = sorted(gates) + sorted(repeat_nodes)
    generator = random.Random(12)
    costs = {net: net_cost(net) for net in set(net_driver) | set(net_readers)}
    total = sum(costs.values())
    if debug:
        print(f"placement cost before {total:.2f}", file=sys.stderr)
    steps = 60000
    temperature = 1.0
    cooling = (0.001 / temperature) ** (1.0 / steps)
    owner_of = {assigned[node][0]: node for node in gates}
    for _ in range(steps):
        node = movable[generator.randrange(len(movable))]
        temperature *= cooling
        if node in repeat_nodes:
            options = buffer_slots + [None]
            target = options[generator.randrange(len(options))]
            before = repeat_at[node]
            if target == before:
                continue
            other = next((item for item, at in repeat_at.items() if at is not None and target is not None
                          and at[0] == target[0]), None)
            repeat_at[node] = target
            if other:
                repeat_at[other] = before
        else:
            options = slots[gates[node][0].name]
            target = options[generator.randrange(len(options))]
            before = assigned[node]
            if target[0] == before[0]:
                continue
            other = owner_of.get(target[0])
            assigned[node] = target
            if other:
                assigned[other] = before
        affected = set(touching[node]) | (set(touching[other]) if other else set())
        change = {net: net_cost(net) for net in affected}
        delta = sum(change[net] - costs[net] for net in affected)
        if delta <= 0 or generator.random() < math.exp(-delta / temperature):
            costs.update(change)
            total += delta
            if node not in repeat_nodes:
                owner_of.pop(before[0], None)
                owner_of[target[0]] = node
                if other:
                    owner_of[before[0]] = other
        elif node in repeat_nodes:
            repeat_at[node] = before
            if other:
                repeat_at[other] = target
        else:
            assigned[node] = before
            if other:
                assigned[other] = target
    if debug:
        print(f"placement cost after {total:.2f}, again {sum(net_cost(net) for net in costs):.2f}", file=sys.stderr)
        estimates = {net: max(slew for slew, _ in net_slews(net)) for net in costs if net_slews(net)}
        for net in sorted(estimates, key=estimates.get, reverse=True)[:12]:
            print(f"estimate {net} {port_net.get(net, net)} {net_driver[net][2]} {estimates[net]:.2f} ns"
                  f"{' repeated at ' + repeat_at[f'repeat:{net}'][0] if repeat_at.get(f'repeat:{net}') else ''}",
                  file=sys.stderr)
    placed_names = {item[0] for item in assigned.values()}
    for master in free:
        free[master] = [item for item in free[master] if item[0] not in placed_names]

    # the repeaters that the placement chose
    repeaters = {port: repeat_at[node] for node, port in repeat_nodes.items() if repeat_at[node] is not None}

    # the script
    lines = []
    used = []
    net_names = {}
    new_nets = []

    def new_net(stem):
        name = f"eco12_{stem}"
        new_nets.append(name)
        lines.append(f"eco_net {tcl(name)}")
        return name

    for name in new_registers:
        short = re.sub(r"[^A-Za-z0-9_]", "_", def_name(name).split("$")[0].replace("u_apb.", ""))
        net_names[port_of.get(f"reg:{name}", f"reg:{name}")] = None
    # nets of the patch, in the database's names
    db_net = {}
    for net, port in port_of.items():
        if not net.startswith(("reg:", "patch:")):
            db_net[port] = db_name(net)
    lines.append("# new registers")
    register_q = {}
    for name in new_registers:
        spare = assigned[f"reg:{name}"][0]
        short = re.sub(r"[^A-Za-z0-9_]+", "_", def_name(name).split("$")[0].split(".")[-1])
        used.append((spare, SPARE_FLOP, f"register {def_name(name).split('$')[0]}"))
        lines.append(f"eco_spare {spare} {SPARE_FLOP} {{register {def_name(name).split('$')[0]}}}")
        register_q[name] = new_net(f"{short}")
        lines.append(f"eco_join {spare} Q {register_q[name]}")
        if f"reg:{name}" in port_of:
            db_net[port_of[f"reg:{name}"]] = register_q[name]
    lines.append("")
    internal = {}
    for node in sorted(gates):
        cell, pins = gates[node]
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is not None:
                internal[net] = None
    lines.append("# logic")
    for index, (label, kind, routed, cut, rows) in enumerate(outputs):
        out = f"out{index}"
        if out in patch.drivers and not patch.drivers[out][0].startswith("$assign"):
            internal[out] = None
    for net in sorted(internal, key=lambda item: (not item.startswith("out"), item)):
        stem = net if not net.startswith("out") else f"fix_{net[3:]}"
        db_net[net] = new_net(re.sub(r"[^A-Za-z0-9_]+", "_", stem.strip("_")))
    repeat_net = {}
    for port, (spare, _, _) in sorted(repeaters.items(), key=lambda item: item[1][0]):
        source = db_net[port]
        repeat_net[port] = new_net(f"{spare}_repeat")
        used.append((spare, "sg13g2_buf_4", f"repeater of {source}"))
        lines.append(f"eco_spare {spare} sg13g2_buf_4 {{repeater of {source}}}")
        lines.append(f"eco_cut {spare} A")
        lines.append(f"eco_join {spare} A {tcl(source)}")
        lines.append(f"eco_join {spare} X {repeat_net[port]}")
    for node in sorted(gates, key=lambda node: assigned[node][0]):
        cell, pins = gates[node]
        spare = assigned[node][0]
        used.append((spare, cell.name, f"gate {node}"))
        lines.append(f"eco_spare {spare} {cell.name} {{patch gate {node}}}")
        for pin in cell.inputs:
            net = resolve(pins.get(pin))
            if net is None or ep.is_constant(net):
                continue
            lines.append(f"eco_cut {spare} {pin}")
            lines.append(f"eco_join {spare} {pin} {tcl(repeat_net.get(net, db_net[net]))}")
        for pin in cell.outputs:
            lines.append(f"eco_join {spare} {pin} {tcl(db_net[pins[pin]])}")
    lines.append("")
    lines.append("# changed inputs")
    moved = []
    for index, (label, kind, routed, cut, rows) in enumerate(outputs):
        source = resolve(f"out{index}")
        net = repeat_net.get(source, db_net.get(source))
        if net is None:
            raise SpareError(f"{label}: the mapping gives no net")
        if kind[0] == "pin":
            owner = kind[1]
            if owner in new_registers:
                owner = assigned[f"reg:{owner}"][0]
            else:
                owner = db_name(owner)
            lines.append(f"eco_cut {tcl(owner)} {kind[2]}")
            lines.append(f"eco_join {tcl(owner)} {kind[2]} {tcl(net)}")
            moved.append((owner, kind[2], db_name(routed) if routed else "tie", net))
        else:
            for owner, pin in sorted(final.loads.get(kind[1], [])):
                if owner == "port":
                    raise SpareError(f"{label}: an output port reads the replaced net")
                lines.append(f"eco_cut {tcl(db_name(owner))} {pin}")
                lines.append(f"eco_join {tcl(db_name(owner))} {pin} {tcl(net)}")
                moved.append((db_name(owner), pin, db_name(kind[1]), net))
    lines.append("")

    # new registers: constant pins, clock leaf, scan chain
    chains = read_chains(args.chains)
    lines.append("# new registers: reset, clock and scan")
    notes = []
    for name in new_registers:
        spare, x, y = assigned[f"reg:{name}"]
        island = spare.rsplit("_", 1)[0]
        for register, pin, value in constants:
            if register != name:
                continue
            if value == "0":
                notes.append(f"{spare}/{pin} stays on its tie low")
                continue
            if name in holders:
                master, holder = holders[name]
            else:
                master = next(item for item in CONSTANT_SPARES if free[item])
                holder = take(master, (x, y))
            used.append((holder[0], master, f"constant 1 for {spare}/{pin}"))
            lines.append(f"eco_spare {holder[0]} {master} {{constant 1 for {spare}/{pin}, its inputs tied low}}")
            high = new_net(f"{spare}_high")
            lines.append(f"eco_join {holder[0]} Y {high}")
            lines.append(f"eco_cut {spare} {pin}")
            lines.append(f"eco_join {spare} {pin} {high}")
        leaf = chosen_leaf[name]
        lines.append(f"eco_cut {spare} CLK")
        lines.append(f"eco_join {spare} CLK {leaf['net']}")
        notes.append(f"{spare}/CLK joins {leaf['net']}: arrival {leaf['late']:.3f} ns against the median "
                     f"{leaf['median']:.3f} ns, nearest sink or driver {leaf['distance']:.0f} um away, "
                     f"{leaf['loads']} loads before")
        leaf["loads"] += 1
        link = choose_link(chains, final, places, leaf["clock"].split(",")[0], (x, y))
        chain, position, before, after = link
        scan_in = final.pins[after]["SCD"]
        enable = final.pins[after]["SCE"]
        lines.append(f"eco_cut {spare} SCE")
        lines.append(f"eco_join {spare} SCE {tcl(db_name(enable))}")
        lines.append(f"eco_cut {spare} SCD")
        lines.append(f"eco_join {spare} SCD {tcl(db_name(scan_in))}")
        lines.append(f"eco_cut {tcl(db_name(after))} SCD")
        lines.append(f"eco_join {tcl(db_name(after))} SCD {register_q[name]}")
        insert_chain(chains, chain, position, spare, leaf["clock"].split(",")[0])
        final.pins[after]["SCD"] = register_q[name]
        notes.append(f"{spare} joins chain {chain} between {def_name(before)} and {def_name(after)}")
    lines.append("")

    header = [
        f"# generated by scripts/eco_spares.py from the routed netlist (sha256 {ep.sha256(args.old_final)}), its "
        f"synthesis (sha256 {ep.sha256(args.old_synth)}) and the new synthesis (sha256 {ep.sha256(args.new_synth)}); "
        "do not edit",
        f"# {len(used)} spares used, {len(new_nets)} nets added, {len(moved)} inputs moved",
        "",
    ]
    with open(args.script, "w") as handle:
        handle.write("\n".join(header + lines))
    with open(args.chains_out, "w") as handle:
        handle.write("chain\tposition\tinstance\tclock\n")
        for chain in sorted(chains, key=int):
            for position, (member, clock) in enumerate(chains[chain]):
                handle.write(f"{chain}\t{position}\t{member}\t{clock}\n")
    used_names = {spare for spare, _, _ in used}
    left = collections.OrderedDict()
    for island in sorted(all_spares, key=lambda item: int(item.split("_")[1])):
        left[island] = collections.Counter(master for master, item in all_spares[island] if item[0] not in used_names)
    summary = summary_text(args, changed, by_patterns, new_registers, outputs, used, moved, notes, left, new_nets)
    if avoid:
        listed = [name for name in sorted(avoid) if name in avoided_types
                  or places[name][0] not in avoided_types]
        summary += "\nSpares not used\n\n" + "".join(f"  {name}: {avoid[name]}\n" for name in listed)
    if unread:
        summary += "\nRouted nets not read\n\n" + "".join(f"  {net}: {unread[net]}\n" for net in sorted(unread))
    with open(args.summary, "w") as handle:
        handle.write(summary)
    print(f"eco spares: {len(used)} spares used, {len(new_nets)} nets added, {len(moved)} inputs moved, {args.script}")


def db_name(name):
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def read_leaves(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if not row.get("late_ns"):
                continue
            rows.append({"net": row["net"], "clock": row["clock"], "loads": int(row["loads"]),
                         "x": float(row["driver_x_um"]), "y": float(row["driver_y_um"]), "late": float(row["late_ns"])})
    if not rows:
        raise SpareError(f"{path} holds no timed clock leaf")
    return rows


def clock_of(final, peers, leaves):
    """The tree of the registers that share a new register's clock: the leaves' names past their number."""
    leaf_nets = {leaf["net"] for leaf in leaves}
    families = collections.Counter()
    for peer in peers:
        net = def_name(final.pins.get(peer, {}).get("CLK") or "")
        if net in leaf_nets:
            families[re.sub(r"^clknet_leaf_\d+_", "", net)] += 1
    if not families:
        raise SpareError("no register beside a new one sits on a clock leaf")
    return min(families, key=lambda family: (-families[family], family))


def choose_leaf(leaves, clock, point, limit, sinks, taken):
    """A leaf of the clock whose registers see the median arrival within 50 ps, the nearest with room;
    only a leaf with its driver or a sink within the limit, and one new register a leaf. None if no
    leaf qualifies."""
    mine = [leaf for leaf in leaves if re.sub(r"^clknet_leaf_\d+_", "", leaf["net"]) == clock]
    arrivals = sorted(leaf["late"] for leaf in mine)
    median = arrivals[len(arrivals) // 2]
    room = [leaf for leaf in mine if leaf["loads"] < 8 and leaf["net"] not in taken]
    for leaf in room:
        points = [(leaf["x"], leaf["y"])] + sinks.get(leaf["net"], [])
        leaf["distance"] = min(math.hypot(x - point[0], y - point[1]) for x, y in points)
        leaf["median"] = median
    near = [leaf for leaf in room if leaf["distance"] <= limit]
    if not near:
        return None
    timed = [leaf for leaf in near if abs(leaf["late"] - median) <= 0.05]
    pool = timed or near
    return min(pool, key=lambda leaf: (leaf["distance"] if timed else abs(leaf["late"] - median), leaf["net"]))


def islands_flops(places, avoid):
    return sorted((name, x, y) for name, (master, x, y) in places.items()
                  if master == SPARE_FLOP and re.match(r"spare_\d+_\d+$", name) and name not in avoid)


def read_chains(path):
    chains = collections.OrderedDict()
    with open(path) as handle:
        handle.readline()
        for line in handle:
            chain, position, member, clock = line.rstrip("\n").split("\t")
            chains.setdefault(chain, []).append((member, clock))
    return chains


def choose_link(chains, final, places, clock, point):
    """The nearest pair of neighbours of the clock in a chain, neither a synchronizer's first stage."""
    best = None
    for chain, members in chains.items():
        for position in range(len(members) - 1):
            before, before_clock = members[position]
            after, after_clock = members[position + 1]
            if before_clock != clock or after_clock != clock or "stage1" in before or "stage1" in after:
                continue
            place = places.get(after.replace("\\", ""))
            if place is None:
                continue
            distance = math.hypot(place[1] - point[0], place[2] - point[1])
            if best is None or distance < best[0]:
                best = (distance, chain, position + 1, before, after)
    if best is None:
        raise SpareError(f"no chain link between two {clock} registers")
    _, chain, position, before, after = best
    routed_after = verilog_name(final, after)
    routed_before = verilog_name(final, before)
    return chain, position, routed_before, routed_after


def verilog_name(final, member):
    plain = member.replace("\\", "")
    for candidate in (plain, "\\" + plain):
        if candidate in final.pins:
            return candidate
    raise SpareError(f"chain member {member} is not in the routed netlist")


def insert_chain(chains, chain, position, spare, clock):
    chains[chain].insert(position, (spare, clock))


def summary_text(args, changed, by_patterns, new_registers, outputs, used, moved, notes, left, new_nets):
    lines = ["wce_top metal-only ECO on spare cells, summary", ""]
    lines.append(f"Changed register and clock-gate inputs: {len(changed)}; new registers: {len(new_registers)}.")
    if by_patterns:
        lines.append("Inputs whose diagrams grew past their limit and that agreed on 4,096 random patterns, left as")
        lines.append("routed for the equivalence proof of the patched netlist to settle:")
        lines += [f"  {ep.display(item)}" for item in by_patterns]
    lines.append("")
    lines.append("Functions (cut nets of the routed netlist, then the rows of the truth table)")
    lines.append("")
    for label, kind, routed, cut, rows in outputs:
        target = f"net {db_name(kind[1])}, every reader" if kind[0] == "net" else f"{def_name(kind[1])}/{kind[2]}"
        lines.append(f"  {target}")
        lines.append(f"    cut: {', '.join(def_name(item) for item in cut)}")
        lines.append(f"    rows: {''.join(str(row) for row in rows)}")
    lines.append("")
    lines.append("Spares used")
    lines.append("")
    for spare, master, use in sorted(used):
        lines.append(f"  {spare:<14} {master:<18} {use}")
    lines.append("")
    lines.append("Inputs moved")
    lines.append("")
    for owner, pin, old, new in moved:
        lines.append(f"  {owner}/{pin}: {old} -> {new}")
    lines.append("")
    lines.append("Clock and scan")
    lines.append("")
    lines += [f"  {note}" for note in notes]
    lines.append("")
    lines.append(f"Spares left: {sum(sum(counts.values()) for counts in left.values())} in {len(left)} islands")
    lines.append("")
    for island, counts in left.items():
        lines.append(f"  {island:<10} " + ", ".join(f"{counts[master]} {master[7:]}" for master in sorted(counts)))
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
