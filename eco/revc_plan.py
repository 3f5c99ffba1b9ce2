#!/usr/bin/env python3
"""Plans revision C of the 100 MHz grade on its routed netlist, in spare cells only.

The nets that the change needs are found by their function, evaluated on random register values
through the cells' Liberty functions. Each channel's chroma test is held in a spare flop on its
ungated leaf with D straight from the tested net, and each channel's select is built of spare
gates from that flop and the qualify flop, whose fan-out keeps the grade's buffering where a branch
serves one channel alone. With the structure "split" the qualify flop keeps its function; with
"common" it holds the common tests alone. The candidates differ in which flop takes which channel
and whether a long tap goes through a spare buf_4; they are listed, and the one asked for is
planned, for the trial timing to choose among. The plan is a list of net edits for the ECO
script, and a map from each flop that holds a register of revision C's RTL to that register."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist, read_directions, BUFFER, INVERTER  # noqa: E402

WORDS = 512
ALL = (1 << WORDS) - 1
REVISION_ADDRESS = 0x28
REVISION_OLD = 0x000B
REVISION_NEW = 0x000C
CONE_DEPTH = 4
CONE_NETS = 150
# A level of logic is some 0.25 ns at the slow corner, as are some 60 um of wire on a spare gate and
# 40 um on an existing net, whose drivers are often the smallest cells.
WIRE_PER_LEVEL = 60.0
TAP_PER_LEVEL = 40.0
# A tap longer than this on a drive-1 driver is a candidate for a spare buffer beside the driver.
STUB = 20.0
SPARE = re.compile(r"^spare_(\d+)_(flop|mux|nand|nor|xor|inv|buf|tie|diode)(?:_\d)?$")


def fail(reason):
    print(f"eco plan: FAIL, {reason}")
    sys.exit(1)


def read_functions(path):
    """Output functions of every combinational cell, as Python expressions."""
    functions = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        cell = match.group(1)
        end = text.find('\n    cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def read_places(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


class Evaluator:
    """Values of nets on random register values, in parallel words."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.random = random.Random(7)
        self.values = {}

    def support(self, net):
        """The registers, ports and undriven nets that a net's value depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.supports:
                stack.pop()
                continue
            driver = self.netlist.driver(net)
            master = self.netlist.master[driver[0]] if driver else None
            if driver is None or master not in self.functions:
                self.supports[net] = frozenset([net])
                stack.pop()
                continue
            inputs = [each for pin, each in self.netlist.pins[driver[0]] if self.directions[master][pin] != "output"]
            missing = [each for each in inputs if each not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[net] = frozenset().union(*(self.supports[each] for each in inputs))
            stack.pop()
        return self.supports[net]

    def set_register(self, name, value):
        net = self.netlist.pin(name, "Q")
        if net is None:
            fail(f"no Q net on {name}")
        self.values[net] = value & ALL

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver(net)
            master = self.netlist.master[driver[0]] if driver else None
            if driver is None or master not in self.functions or driver[1] not in self.functions[master]:
                self.values[net] = self.random.getrandbits(WORDS)
                stack.pop()
                continue
            inputs = {pin: each for pin, each in self.netlist.pins[driver[0]]
                      if self.directions[master][pin] != "output"}
            missing = [each for each in inputs.values() if each not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: self.values[each] for pin, each in inputs.items()}
            self.values[net] = eval(self.functions[master][driver[1]], {}, scope) & ALL
            stack.pop()
        return self.values[net]


def cone(netlist, roots, functions, directions, depth, most):
    """The nets within a number of cells of the roots in their combinational fan-in, nearest first,
    at most a given count, which bounds the search below."""
    seen = list(roots)
    frontier = list(roots)
    for _ in range(depth):
        ahead = []
        for net in frontier:
            driver = netlist.driver(net)
            if driver and netlist.master[driver[0]] in functions:
                master = netlist.master[driver[0]]
                for pin, each in netlist.pins[driver[0]]:
                    if directions[master][pin] != "output" and each not in seen:
                        seen.append(each)
                        ahead.append(each)
        frontier = ahead
    return seen[:most]


GATES = {
    "nand": lambda a, b: (a & b) ^ ALL,
    "nor": lambda a, b: (a | b) ^ ALL,
    "xor": lambda a, b: a ^ b,
}


def depths(netlist, functions, directions):
    """Cells between each net and the registers or ports behind it."""
    depth = {}

    def visit(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = netlist.driver(net)
            if driver is None or netlist.master[driver[0]] not in functions:
                depth[net] = 0
                stack.pop()
                continue
            master = netlist.master[driver[0]]
            inputs = [each for pin, each in netlist.pins[driver[0]] if directions[master][pin] != "output"]
            missing = [each for each in inputs if each not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[net] = 1 + max((depth[each] for each in inputs), default=0)
            stack.pop()
        return depth[net]

    return visit


class Synthesis:
    """Circuits of spare gates, up to two deep with inverters on their inputs, that give a target
    from the nets at hand. Each circuit has a cell count and a depth, the cells between its
    latest input's register and its output, and the one chosen is the one whose spares lie
    nearest for the fewest levels."""

    def __init__(self, plan, evaluator, nets, depth):
        self.plan = plan
        self.evaluator = evaluator
        self.depth = depth
        self.literals = {}
        self.support = {}
        self.offer(self.literals, 0, (0, 0, ("low",)))
        self.offer(self.literals, ALL, (0, 0, ("high",)))
        for net in nets:
            self.add(net, evaluator.value(net), depth(net))

    def add(self, net, value, level, support=None):
        self.support[net] = support if support is not None else self.evaluator.support(net)
        self.offer(self.literals, value, (0, level, ("net", net)))
        self.offer(self.literals, value ^ ALL, (1, level + 1, ("inv", ("net", net))))

    @staticmethod
    def offer(table, value, entry):
        if value not in table or (entry[1], entry[0]) < (table[value][1], table[value][0]):
            table[value] = entry

    @staticmethod
    def combine(kind, *entries):
        # A mux is slower than a NAND or NOR gate, and a cluster has one, so it counts twice.
        weight = 2 if kind == "mux" else 1
        return (sum(entry[0] for entry in entries) + weight, max(entry[1] for entry in entries) + weight,
                (kind,) + tuple(entry[2] for entry in entries))

    def reads_only(self, expression, allowed):
        if expression[0] == "net":
            return self.support[expression[1]] <= allowed
        return all(self.reads_only(each, allowed) for each in expression[1:] if isinstance(each, tuple))

    def solve(self, target, allowed):
        # Only nets of the registers that the target reads are taken: a net that also reads
        # another register can match the target on every vector drawn and still differ.
        found = []
        inverse = target ^ ALL
        literals = [(value, entry) for value, entry in self.literals.items() if self.reads_only(entry[2], allowed)]
        if target in dict(literals):
            found.append(dict(literals)[target])
        pairs = dict(literals)
        for index, (first, first_entry) in enumerate(literals):
            for second, second_entry in literals[index + 1:]:
                for kind, gate in GATES.items():
                    self.offer(pairs, gate(first, second), self.combine(kind, first_entry, second_entry))
        if target in pairs:
            found.append(pairs[target])
        if inverse in pairs:
            found.append(self.combine("inv", pairs[inverse]))
        table = list(pairs.items())

        def best(care, wanted):
            matches = [entry for value, entry in table if not (value ^ wanted) & care]
            return min(matches, key=lambda entry: (entry[1], entry[0])) if matches else None

        # a second gate over a pair: NAND and NOR with one side fixed, XOR, and a mux on a select
        for side, side_entry in literals:
            if side in (0, ALL):
                continue
            if target ^ side in pairs:
                found.append(self.combine("xor", pairs[target ^ side], side_entry))
            if not (side ^ ALL) & inverse:
                match = best(side, inverse)
                if match:
                    found.append(self.combine("nand", match, side_entry))
            if not side & target:
                match = best(side ^ ALL, inverse)
                if match:
                    found.append(self.combine("nor", match, side_entry))
            high = best(side, target)
            low = best(side ^ ALL, target)
            if high and low:
                found.append(self.combine("mux", side_entry, high, low))
        return found

    def allocate(self, expression, near, taken, home):
        """Spares for a circuit, nearest first, their summed distance from the point, and the
        wire that each existing net gains to reach them, from its driver."""
        cells = []
        distance = 0.0
        taps = 0.0

        def walk(expression):
            """The place of the cell that gives a sub-circuit, or None for a net or tie."""
            nonlocal distance, taps
            if expression[0] in ("net", "low", "high"):
                return None
            inputs = [walk(each) for each in expression[1:]]
            inst = self.plan.spares.nearest(expression[0], near, taken, home)
            if inst is None:
                raise LookupError(expression[0])
            taken.add(inst)
            cells.append(inst)
            x, y = self.plan.places[inst]
            for each, place in zip(expression[1:], inputs):
                if place:
                    distance += ((x - place[0]) ** 2 + (y - place[1]) ** 2) ** 0.5
                elif each[0] == "net":
                    source = self.plan.source(each[1])
                    if source:
                        taps += ((x - source[0]) ** 2 + (y - source[1]) ** 2) ** 0.5
            return x, y

        place = walk(expression)
        if place:
            distance += ((place[0] - near[0]) ** 2 + (place[1] - near[1]) ** 2) ** 0.5
        return cells, distance, taps

    def build(self, target, what, name, near_insts, allowed, steps=()):
        """The target as a net, from new gates where it is not at hand, reading only the allowed
        registers. Each step is a function that the circuit may take as an input, itself built of
        spare gates."""
        for step in steps:
            for value in (step, step ^ ALL):
                choices = self.solve(value, allowed)
                if choices:
                    entry = min(choices, key=lambda entry: (entry[1], entry[0]))
                    self.offer(self.literals, value, entry)
                    self.offer(self.literals, value ^ ALL, self.combine("inv", entry))
        choices = self.solve(target, allowed)
        if not choices:
            fail(f"no circuit of spare gates gives {what}")
        near = centre(self.plan.places, near_insts)
        # Each circuit is tried with its cells in one of the nearest clusters, so far as that
        # cluster has them.
        scored = []
        for cells, level, expression in choices:
            for home in self.plan.spares.clusters_near(near, 4):
                try:
                    _, distance, taps = self.allocate(expression, near, set(), home)
                except LookupError:
                    continue
                scored.append((level + distance / WIRE_PER_LEVEL + taps / TAP_PER_LEVEL + 0.1 * cells, cells, level,
                               expression, home))
        if not scored:
            fail(f"too few spares left for {what}")
        _, _, level, expression, home = min(scored, key=lambda item: item[0])
        print(f"eco plan: {what} from {count(expression)} spare gates at depth {level}, {render(expression)}")
        counter = [0]

        def emit(expression, output):
            if expression[0] == "net":
                return expression[1]
            if expression[0] in ("low", "high"):
                return expression[0]
            if output is None:
                counter[0] += 1
                output = f"{name}_{counter[0]}"
            inputs = [emit(each, None) for each in expression[1:]]
            kind = expression[0]
            if kind == "inv":
                pins = {"A": inputs[0]}
            elif kind == "mux":
                pins = {"S": inputs[0], "A1": inputs[1], "A0": inputs[2]}
            else:
                pins = {"A": inputs[0], "B": inputs[1]}
            self.plan.gate(kind, pins, "X" if kind in ("xor", "mux") else "Y", output, near_insts, home)
            return output

        net = emit(expression, name)
        self.add(net, target, level, allowed)
        return net


def count(expression):
    if expression[0] in ("net", "low", "high"):
        return 0
    return 1 + sum(count(each) for each in expression[1:])


def render(expression):
    if expression[0] == "net":
        return expression[1]
    if expression[0] in ("low", "high"):
        return expression[0]
    return f"{expression[0]}(" + ", ".join(render(each) for each in expression[1:]) + ")"


def register_word(evaluator, prefix, width, bits=None):
    """Random values on a register's flops, one word per vector, and their integers."""
    values = [0] * WORDS
    for bit in range(width):
        name = f"{prefix}[{bit}]$_DFF_P_" if bits is None else bits[bit]
        word = evaluator.random.getrandbits(WORDS)
        evaluator.set_register(name, word)
        for vector in range(WORDS):
            values[vector] |= ((word >> vector) & 1) << bit
    return values


def set_word(evaluator, names, values):
    """Given integers on a register's flops, one a vector."""
    for bit, name in enumerate(names):
        evaluator.set_register(name, pack(value >> bit & 1 for value in values))


def pack(flags):
    return sum(1 << vector for vector, flag in enumerate(flags) if flag)


class Spares:
    """Free spare cells by cluster, taken nearest first."""

    def __init__(self, netlist, directions, places):
        self.places = places
        self.free = {}
        self.centres = {}
        clusters = {}
        for name in netlist.master:
            match = SPARE.match(name)
            if match:
                clusters.setdefault(match.group(1), []).append((match.group(2), name))
        for cluster, cells in clusters.items():
            tie = [name for kind, name in cells if kind == "tie"][0]
            low = netlist.pin(tie, "LO")
            points = [places[name] for _, name in cells]
            self.centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for kind, name in cells:
                if kind in ("tie", "diode"):
                    continue
                inputs = [net for pin, net in netlist.pins[name]
                          if directions[netlist.master[name]][pin] != "output" and pin not in ("CLK", "SCD", "SCE")]
                outputs = [net for pin, net in netlist.pins[name]
                           if directions[netlist.master[name]][pin] == "output"]
                loads = sum(len(netlist.loads.get(net, [])) for net in outputs)
                if all(net == low for net in inputs) and (kind == "flop" or loads == 0):
                    self.free.setdefault(kind, []).append(name)

    def nearest(self, kind, point, taken=(), home=None):
        free = [name for name in self.free.get(kind, []) if name not in taken]
        if not free:
            return None
        at_home = [name for name in free if SPARE.match(name).group(1) == home]
        if at_home:
            return at_home[0]
        return min(free, key=lambda each: ((self.places[each][0] - point[0]) ** 2
                                           + (self.places[each][1] - point[1]) ** 2, each))

    def clusters_near(self, point, count):
        return sorted(self.centres, key=lambda cluster: (self.centres[cluster][0] - point[0]) ** 2
                      + (self.centres[cluster][1] - point[1]) ** 2)[:count]

    def take(self, kind, point, home=None):
        name = self.nearest(kind, point, home=home)
        if name is None:
            fail(f"no free spare {kind} left")
        self.free[kind].remove(name)
        return name


def centre(places, names):
    points = [places[name] for name in names]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Plan:
    def __init__(self, netlist, spares, places):
        self.netlist = netlist
        self.spares = spares
        self.places = places
        self.lines = []
        self.used = []
        self.high = set()

    def connect(self, inst, pin, net):
        self.lines.append(f"connect {inst} {pin} {net}")

    def gate(self, kind, pins, output_pin, output_net, near, home=None):
        inst = self.spares.take(kind, centre(self.places, near), home)
        self.used.append(inst)
        cluster = SPARE.match(inst).group(1)
        for pin, net in pins.items():
            # a low input stays on its cluster's tie, and a high one takes the tie's other output
            if net == "low":
                continue
            if net == "high":
                net = f"spare_{cluster}_high"
                if net not in self.high:
                    self.high.add(net)
                    self.connect(f"spare_{cluster}_tie", "HI", net)
            self.connect(inst, pin, net)
        self.connect(inst, output_pin, output_net)
        return inst

    def source(self, net):
        """The place of a net's driver, if a cell drives it."""
        driver = self.netlist.driver(net)
        return self.places.get(driver[0]) if driver else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the grade's routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the grade's routed DEF")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--candidates", required=True, help="where the list of candidate circuits goes")
    parser.add_argument("--candidate", type=int, default=0, help="the candidate planned, by its number in that list")
    parser.add_argument("--structure", choices=("split", "common"), default="split",
                        help="split: the qualify flop keeps its function; common: it holds the common tests alone")
    parser.add_argument("--ends", default=None, help="where the endpoints and nets that the trial timing reports go")
    args = parser.parse_args()

    directions = read_directions(args.models)
    netlist = Netlist(args.netlist, directions)
    functions = read_functions(args.liberty)
    places = read_places(args.layout)
    evaluator = Evaluator(netlist, functions, directions)
    spares = Spares(netlist, directions, places)
    plan = Plan(netlist, spares, places)
    depth = depths(netlist, functions, directions)

    # stage 18: the common tests and each channel's chroma test
    qualify = "u_correct.qualify_s19$_DFF_P_"
    if qualify not in netlist.master:
        fail(f"no flop {qualify}")
    predict_r = register_word(evaluator, "u_correct.predict_r_s18", 10)
    predict_b = register_word(evaluator, "u_correct.predict_b_s18", 10)
    centre_red = register_word(evaluator, "u_correct.centre_s18", 10,
                               [f"u_correct.centre_s18[{bit}]$_DFF_P_" for bit in range(20, 30)])
    centre_blue = register_word(evaluator, "u_correct.centre_s18", 10)
    # Thresholds at, just above and just below a difference in a third of the vectors, so that
    # the tests' edges are seen.
    threshold_flops = [[name for name in netlist.master if name.startswith(f"u_regs.cfg_chroma_thr[{bit}]$")][0]
                       for bit in range(10)]
    threshold = []
    for vector in range(WORDS):
        pick = evaluator.random.randrange(6)
        difference = abs(predict_r[vector] - centre_red[vector]) if pick < 3 else abs(predict_b[vector] - centre_blue[vector])
        if pick % 3 == 0:
            threshold.append(min(1023, max(0, difference + evaluator.random.choice((-1, 0, 1)))))
        else:
            threshold.append(evaluator.random.getrandbits(10) >> evaluator.random.randrange(6))
    set_word(evaluator, threshold_flops, threshold)
    flags = {}
    for name in ("u_correct.centre_s18[31]$_DFF_P_", "u_correct.bright_s18$_DFF_P_", "u_correct.var_ok_s18$_DFF_P_"):
        flags[name] = evaluator.random.getrandbits(WORDS) | evaluator.random.getrandbits(WORDS)
        evaluator.set_register(name, flags[name])
    bypass = [name for name in netlist.master if name.startswith("u_regs.cfg_bypass$")][0]
    flags[bypass] = evaluator.random.getrandbits(WORDS) & evaluator.random.getrandbits(WORDS)
    evaluator.set_register(bypass, flags[bypass])

    departs_red = pack(abs(predict_r[v] - centre_red[v]) >= threshold[v] for v in range(WORDS))
    departs_blue = pack(abs(predict_b[v] - centre_blue[v]) >= threshold[v] for v in range(WORDS))
    common = flags["u_correct.centre_s18[31]$_DFF_P_"] & flags["u_correct.bright_s18$_DFF_P_"] \
        & flags["u_correct.var_ok_s18$_DFF_P_"] & (flags[bypass] ^ ALL)
    qualify_d = netlist.pin(qualify, "D")
    if evaluator.value(qualify_d) != common & (departs_red | departs_blue):
        fail(f"{qualify} does not hold revision B's qualify")

    # Each channel's chroma test as a net of its own, in either polarity, reading only the tests'
    # registers, nearest the qualify flop first.
    tests = evaluator.support(qualify_d)
    test_nets = {}
    for channel, wanted in (("red", departs_red), ("blue", departs_blue)):
        for net in cone(netlist, [qualify_d], functions, directions, CONE_DEPTH + 4, 4 * CONE_NETS):
            value = evaluator.value(net)
            if value in (wanted, wanted ^ ALL) and evaluator.support(net) <= tests and netlist.driver(net):
                test_nets[channel] = (net, value == wanted)
                break
        else:
            fail(f"no net gives {channel}'s chroma test")
        net, true = test_nets[channel]
        driver = netlist.driver(net)
        print(f"eco plan: {channel}'s chroma test on {net} ({'true' if true else 'inverted'}), "
              f"driven by {driver[0]} ({netlist.master[driver[0]].split('__')[-1]}) at "
              f"({places[driver[0]][0]:.1f}, {places[driver[0]][1]:.1f})")
    if test_nets["red"][1] != test_nets["blue"][1]:
        fail("the two chroma tests have different polarities, which one RTL patch can't name")

    # With the structure "common", the qualify flop holds the common tests alone: the inputs of the
    # gate that drives its D which carry a chroma test are moved to another of its inputs, chosen so
    # that the gate's function becomes the common tests, and the tests then load only the new flops.
    if args.structure == "common":
        gate, output_pin = netlist.driver(qualify_d)
        master = netlist.master[gate]
        if master not in functions or output_pin not in functions[master]:
            fail(f"the qualify flop's D is driven by {gate} ({master}), which has no function")
        inputs = {pin: net for pin, net in netlist.pins[gate] if directions[master][pin] != "output"}
        tests_at = [pin for pin, net in inputs.items() if net in (test_nets["red"][0], test_nets["blue"][0])]
        others = [net for pin, net in inputs.items() if pin not in tests_at]
        if len(tests_at) != 2 or not others:
            fail(f"{gate} does not take both chroma tests beside another input")
        for other in others:
            scope = {pin: evaluator.value(other if pin in tests_at else net) for pin, net in inputs.items()}
            if eval(functions[master][output_pin], {}, scope) & ALL == common:
                break
        else:
            fail(f"no input of {gate} in place of the tests gives the common tests")
        for pin in tests_at:
            plan.lines.append(f"disconnect {gate} {pin}")
            plan.connect(gate, pin, other)
        print(f"eco plan: the qualify flop holds the common tests: {gate} ({master.split('__')[-1]}) takes {other} "
              f"on {', '.join(tests_at)}")

    # The qualify flop's fan-out through buffers and inverters: each end load by the output
    # register that it feeds, and each repeater by the loads of its subtree.
    def channel_of(inst, pin):
        if pin == "SCD":
            return "scan"
        reached = set()
        ahead = list(netlist.outputs_of(inst, directions))
        seen = set()
        while ahead:
            each = ahead.pop()
            if each in seen:
                continue
            seen.add(each)
            for load, load_pin in netlist.loads.get(each, []):
                if load_pin == "SCD":
                    continue
                if netlist.master[load] in functions:
                    ahead.extend(netlist.outputs_of(load, directions))
                else:
                    reached.add(re.sub(r"\[\d+\].*", "", load))
        if reached == {"u_correct.red_s20"}:
            return "red"
        if reached == {"u_correct.blue_s20"}:
            return "blue"
        fail(f"{inst}/{pin} on the qualify flop feeds {sorted(reached)}")

    def is_repeater(inst):
        master = netlist.master[inst]
        return bool(BUFFER.match(master) or INVERTER.match(master))

    subtree = {}

    def count_subtree(net, inverted):
        counts = {"red": 0, "blue": 0}
        for inst, pin in netlist.loads.get(net, []):
            if is_repeater(inst):
                below = {"red": 0, "blue": 0}
                for out in netlist.outputs_of(inst, directions):
                    for channel, number in count_subtree(out, inverted ^ bool(INVERTER.match(netlist.master[inst]))).items():
                        below[channel] += number
                subtree[inst] = (below, inverted)
                for channel in counts:
                    counts[channel] += below[channel]
            else:
                channel = channel_of(inst, pin)
                if channel != "scan":
                    counts[channel] += 1
        return counts

    qualify_q = netlist.pin(qualify, "Q")
    count_subtree(qualify_q, False)
    # A repeater whose subtree holds both channels evenly stays a source of the qualify value; one
    # with a majority is the branch of that channel, the other channel's loads inside it move to a
    # net of their own, and so do the end loads of the source nets.
    branches = []
    moved = []
    inverted_source = None

    def split(net, inverted, owner):
        nonlocal inverted_source
        for inst, pin in netlist.loads.get(net, []):
            if is_repeater(inst):
                below, _ = subtree[inst]
                output_inverted = inverted ^ bool(INVERTER.match(netlist.master[inst]))
                majority = None if below["red"] == below["blue"] else max(below, key=below.get)
                if owner is None and majority is None:
                    if output_inverted and inverted_source is None:
                        inverted_source = netlist.outputs_of(inst, directions)[0]
                    split(netlist.outputs_of(inst, directions)[0], output_inverted, None)
                elif owner is None:
                    branches.append((inst, majority, inverted))
                    split(netlist.outputs_of(inst, directions)[0], output_inverted, majority)
                elif below[owner] == 0:
                    fail(f"repeater {inst} in {owner}'s branch serves the other channel alone")
                else:
                    split(netlist.outputs_of(inst, directions)[0], output_inverted, owner)
            else:
                channel = channel_of(inst, pin)
                if channel != "scan" and channel != owner:
                    moved.append((inst, pin, channel, inverted))

    split(qualify_q, False, None)
    for inst, channel, inverted in branches:
        print(f"eco plan: {channel}'s branch of the qualify tree at {inst} ({netlist.master[inst].split('__')[-1]}), "
              f"{sum(subtree[inst][0].values())} loads, input {'inverted' if inverted else 'true'}")
    for channel in ("red", "blue"):
        for inverted in (False, True):
            number = sum(1 for each in moved if each[2] == channel and each[3] == inverted)
            if number:
                print(f"eco plan: {number} {'inverted' if inverted else 'true'} loads of {channel} move to a spare buffer")

    # The candidates: each channel's flop from the two clusters with a free flop nearest its test's
    # driver, and a long tap on a drive-1 driver with or without a spare buf_4 in the cluster
    # nearest that driver.
    def distance(first, second):
        return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5

    def driver_place(channel):
        return places[netlist.driver(test_nets[channel][0])[0]]

    def flops_near(point, count):
        return sorted(spares.free["flop"], key=lambda name: (distance(places[name], point), name))[:count]

    candidates = []
    for red_flop in flops_near(driver_place("red"), 2):
        for blue_flop in flops_near(driver_place("blue"), 2):
            if red_flop == blue_flop:
                continue
            choices = {"red": red_flop, "blue": blue_flop}
            isolate_options = []
            for channel in ("red", "blue"):
                driver = netlist.driver(test_nets[channel][0])[0]
                tap = distance(places[choices[channel]], places[driver])
                weak = re.search(r"_(0|1)$", netlist.master[driver]) is not None
                isolate_options.append([False, True] if tap > STUB and weak else [False])
            for red_isolated in isolate_options[0]:
                for blue_isolated in isolate_options[1]:
                    candidates.append((choices, {"red": red_isolated, "blue": blue_isolated}))
    with open(args.candidates, "w") as out:
        for index, (choices, isolated) in enumerate(candidates):
            line = ", ".join(f"{channel} flop {choices[channel]} ({distance(places[choices[channel]], driver_place(channel)):.0f} um"
                             f"{', through a buf_4' if isolated[channel] else ''})" for channel in ("red", "blue"))
            out.write(f"{index} {line}\n")
    if args.candidate >= len(candidates):
        fail(f"candidate {args.candidate} of {len(candidates)}")
    choices, isolated = candidates[args.candidate]
    print(f"eco plan: candidate {args.candidate} of {len(candidates)}")

    # each channel's flop, on its ungated leaf, with D from its test, through a buffer where chosen
    true_test = test_nets["red"][1]
    for channel in ("red", "blue"):
        flop = choices[channel]
        spares.free["flop"].remove(flop)
        plan.used.append(flop)
        net, _ = test_nets[channel]
        driver = netlist.driver(net)[0]
        plan.lines.append(f"disconnect {flop} D")
        if isolated[channel]:
            plan.gate("buf", {"A": net}, "X", f"eco_{channel}_test", [driver])
            plan.connect(flop, "D", f"eco_{channel}_test")
        else:
            plan.connect(flop, "D", net)
        print(f"eco plan: {channel}_departs_s19 in {flop}, D from {net}"
              f"{' through a buf_4' if isolated[channel] else ''}")

    # Each channel's select: with the tests held true, a NAND2 of the qualify value and the test
    # gives the inverted select and an inverter the true one; held inverted, a NOR2 of the inverted
    # qualify value and the test gives the true select and an inverter the inverted one.
    if not true_test and inverted_source is None:
        fail("no inverted qualify value in the tree for the NOR2 of the selects")
    for channel in ("red", "blue"):
        flop_q = netlist.pin(choices[channel], "Q")
        ends = [inst for inst, each, _ in branches if each == channel]
        ends += [inst for inst, _, each, _ in moved if each == channel]
        near = [choices[channel]] + ends
        select, select_n = f"eco_{channel}_select", f"eco_{channel}_select_n"
        if true_test:
            inst = plan.gate("nand", {"A": qualify_q, "B": flop_q}, "Y", select_n, near)
            plan.gate("inv", {"A": select_n}, "Y", select, near, SPARE.match(inst).group(1))
        else:
            inst = plan.gate("nor", {"A": inverted_source, "B": flop_q}, "Y", select, near)
            plan.gate("inv", {"A": select}, "Y", select_n, near, SPARE.match(inst).group(1))
        for inst, each, inverted in branches:
            if each == channel:
                pin = [pin for pin, net in netlist.pins[inst] if directions[netlist.master[inst]][pin] == "input"][0]
                plan.lines.append(f"disconnect {inst} {pin}")
                plan.connect(inst, pin, select_n if inverted else select)
        for inverted in (False, True):
            loads = [(inst, pin) for inst, pin, each, flag in moved if each == channel and flag == inverted]
            if not loads:
                continue
            name = f"eco_{channel}_{'select_n' if inverted else 'select'}_load"
            plan.gate("buf", {"A": select_n if inverted else select}, "X", name, [inst for inst, _ in loads])
            for inst, pin in loads:
                plan.lines.append(f"disconnect {inst} {pin}")
                plan.connect(inst, pin, name)
    held = {choices["red"]: "u_correct.red_departs_s19", choices["blue"]: "u_correct.blue_departs_s19"}
    if args.structure == "common":
        held[qualify] = "u_correct.common_s19"

    # REVISION: each bit that changes is flipped where a read of its address is loaded
    holds = {bit: f"u_regs.read_hold[{bit}]$_DFFE_PP_" for bit in range(16)}
    # Every address is read once in the first 256 vectors, so that a decode which differs at one
    # address only is seen, and the rest read REVISION's or any address, loaded or not.
    address = [vector if vector < 256 else REVISION_ADDRESS if vector % 2 else evaluator.random.getrandbits(8)
               for vector in range(WORDS)]
    set_word(evaluator, [f"u_regs.transfer_addr[{bit}]$_DFFE_PP_" for bit in range(8)], address)
    decoded = pack(value == REVISION_ADDRESS for value in address)
    registers = {}
    first = (1 << 256) - 1
    for name, forced in (("u_regs.u_reg_up_sync.stage[1]", first), ("u_regs.u_request_sync.stage[2]", first),
                         ("u_regs.request_seen", 0), ("u_regs.transfer_write", 0)):
        flop_name = [each for each in netlist.master if each.startswith(name + "$")][0]
        registers[name] = (evaluator.random.getrandbits(WORDS) & ~first) | forced
        evaluator.set_register(flop_name, registers[name])
    load = registers["u_regs.u_reg_up_sync.stage[1]"] \
        & (registers["u_regs.u_request_sync.stage[2]"] ^ registers["u_regs.request_seen"]) \
        & (registers["u_regs.transfer_write"] ^ ALL)
    changed = [bit for bit in range(16) if (REVISION_OLD ^ REVISION_NEW) >> bit & 1]
    # The read value's decode lies deeper than the qualify tests, behind the read mux.
    nets = cone(netlist, [netlist.pin(holds[bit], "D") for bit in changed], functions, directions, CONE_DEPTH + 3,
                CONE_NETS)
    for bit in range(16):
        hold_d = evaluator.value(netlist.pin(holds[bit], "D"))
        expected = REVISION_OLD >> bit & 1
        if (hold_d & load & decoded) != ((load & decoded) if expected else 0):
            fail(f"{holds[bit]} does not load {expected} from REVISION")
    synthesis = Synthesis(plan, evaluator, nets, depth)
    near = [holds[bit] for bit in changed]
    read_registers = {netlist.pin(f"u_regs.transfer_addr[{bit}]$_DFFE_PP_", "Q") for bit in range(8)}
    read_registers |= {netlist.pin(name, "Q") for name in netlist.master
                       if any(name.startswith(each + "$") for each in registers)}
    synthesis.build(load & decoded, "a read of REVISION", "eco_revision_read", near, read_registers, [load, decoded])
    for bit in changed:
        old_net = netlist.pin(holds[bit], "D")
        synthesis.build(evaluator.value(old_net) ^ (load & decoded), f"read_hold[{bit}]'s next state",
                        f"eco_read_hold_{bit}_d", [holds[bit]], evaluator.support(old_net) | read_registers)
        plan.lines.append(f"disconnect {holds[bit]} D")
        plan.connect(holds[bit], "D", f"eco_read_hold_{bit}_d")

    with open(args.plan, "w") as out:
        out.write("\n".join(plan.lines) + "\n")
    if args.ends:
        # the new flops, the qualify flop, the REVISION flops that change and the stage 20 colour
        # registers that the selects reach, then the qualify flop's output net
        with open(args.ends, "w") as out:
            pins = [f"{flop}/D" for flop in held if flop != qualify] + [f"{qualify}/D"] + [f"{holds[bit]}/D" for bit in changed]
            pins += sorted(f"{name}/D" for name in netlist.master
                           if re.match(r"u_correct\.(red|blue)_s20\[\d+\]", name))
            out.write("".join(f"pin {pin}\n" for pin in pins))
            out.write(f"net {qualify_q}\n")
    with open(args.map, "w") as out:
        for flop, register in held.items():
            out.write(f"{flop} {register}\n")
    kinds = {}
    for inst in plan.used:
        kind = SPARE.match(inst).group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco plan: {len(plan.used)} spares, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
