#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]
CLOCKS = ["pix_clk", "reg_clk"]

# port groups of the timing check, by name
GROUPS = [
    ("data", re.compile(r"(s_axis_|m_axis_|reg_(req|write|addr|wdata|ack|rdata))")),
    ("scan", re.compile(r"scan_(in|out)\[")),
    ("reset", re.compile(r"(pix|reg)_rst_n$")),
    ("test", re.compile(r"(scan_en|test_mode)$")),
]

# Ports with no timed path in any mode; every other port but the clocks is timed in every mode.
# The test controls are held by case analysis, and the two top bits of each stream are ignored on
# the way in and tied to 0 on the way out (interface document, Ports).
UNTIMED = {
    "scan_en": "held by case analysis",
    "test_mode": "held by case analysis",
    "s_axis_tdata[30]": "ignored",
    "s_axis_tdata[31]": "ignored",
    "m_axis_tdata[30]": "tied to 0",
    "m_axis_tdata[31]": "tied to 0",
}

# cells with no logic and no signal pin, left out of the timing netlist
PHYSICAL_ONLY = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|tap|tapvgnd|tapvgnd2|tapvpwrvgnd|decap|lpflow_decapkapwr)_\d+")

# Largest difference between a timing model's arc and the flat timing of the same boundary path,
# derived in the integration notes under "Accuracy of the timing models".
TOLERANCE_NS = 0.025

# slack of the hand-off constraints read alone against those of the writing session
SLACK_TOLERANCE_NS = 0.0005


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CheckError(f"{path}: expected '{token}' at token {position}, found {found}")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            position += 1
            parent.attributes[name] = unquote(" ".join(value))
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise CheckError(f"{path}: the file ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        variables = {}
        indices = {}
        for axis in ("1", "2"):
            if template and f"variable_{axis}" in template.attributes:
                variables[axis] = template.attributes[f"variable_{axis}"]
            source = group if f"index_{axis}" in group.complex else template
            if source and f"index_{axis}" in source.complex:
                indices[axis] = numbers(source.complex[f"index_{axis}"][0][0])
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise CheckError(f"table {group.kind} has no values")
        self.variables = [variables[axis] for axis in ("1", "2") if axis in variables]
        self.indices = [indices[axis] for axis in ("1", "2") if axis in indices]
        if group.arguments and group.arguments[0] == "scalar":
            self.variables, self.indices = [], []
        if len(self.variables) != len(self.indices):
            raise CheckError(f"table {group.kind} of template {group.arguments} lacks an index")
        if len(self.indices) == 2:
            self.values = rows
        elif len(self.indices) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows[0][0]

    def lookup(self, point):
        """Bilinear within the table, linear beyond it, as the timer does."""
        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise CheckError(f"no value given for the table variable {missing}")
        if not self.indices:
            return self.values
        if len(self.indices) == 1:
            low, high, share = bracket(self.indices[0], coordinates[0])
            return self.values[low] + share * (self.values[high] - self.values[low])
        low1, high1, share1 = bracket(self.indices[0], coordinates[0])
        low2, high2, share2 = bracket(self.indices[1], coordinates[1])
        lower = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        upper = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return lower + share1 * (upper - lower)


CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def model_arcs(path, top):
    """{(kind, pin, clock, edge, side): Table} of the cell's boundary arcs, and {pin: capacitance}."""
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {top}")
    arcs = {}
    pins = {}
    for pin in cells[0].walk("pin"):
        name = pin.arguments[0]
        pins[name] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                check = "setup" if kind.startswith(("setup", "recovery")) else "hold"
                side = "max" if check == "setup" else "min"
                for edge in ("rise", "fall"):
                    tables = timing.find(f"{edge}_constraint")
                    if tables:
                        arcs[(check, name, clock, edge, side)] = Table(tables[0], templates)
            elif kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond, late times in those without.
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    tables = timing.find(f"cell_{edge}")
                    if tables:
                        arcs[("output", name, clock, edge, side)] = Table(tables[0], templates)
            elif name in CLOCKS and kind in CLOCK_ARCS:
                continue
            else:
                # an arc that flat timing never gives, so that it fails as a model arc with no flat match
                arcs[(kind, name, clock, "any", "any")] = None
    return arcs, pins


# flat timing, as flow/boundary.tcl writes it

def read_boundary(path, mode, corner):
    clocks = {}
    arcs = {}
    untimed = set()
    header = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if words[1:] == ["mode", mode, "corner", corner]:
                header = True
            elif len(words) < 2 or words[1] not in ("mode", "unclocked"):
                raise CheckError(f"{path}:{number}: unparsed comment: {line.strip()}")
            continue
        if words[0] == "clock" and len(words) == 5 and words[2] == "slew":
            clocks[words[1]] = {"rise": float(words[3]), "fall": float(words[4])}
        elif words[0] in ("setup", "hold") and len(words) == 8 and words[6] == "slew":
            check, pin, edge, side, clock, value, _, slew = words
            arcs[(check, pin, clock, edge, side)] = (float(value), float(slew))
        elif words[0] == "output" and len(words) == 6:
            _, pin, edge, side, clock, value = words
            arcs[("output", pin, clock, edge, side)] = (float(value), None)
        elif words[0] == "untimed" and len(words) == 2:
            untimed.add(words[1])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not header:
        raise CheckError(f"{path}: not flat timing of mode {mode} at {corner}")
    if not clocks or not arcs:
        raise CheckError(f"{path}: no clocks or no arcs")
    return clocks, arcs, untimed


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    raise CheckError(f"port {pin} is in no port group")


def read_constraints(sdc):
    """Output loads and the design's own early and late derate, from the hand-off constraints."""
    text = open(sdc).read()
    loads = {}
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", text, re.M):
        loads[match.group(2)] = float(match.group(1))
    if not loads:
        raise CheckError(f"{sdc}: no set_load on any port")
    derates = {}
    for kind, side, value in re.findall(r"^set_timing_derate (-cell_delay |-net_delay )?-(early|late) (\S+)\s*$", text, re.M):
        for delay in ([kind.strip()] if kind else ["-cell_delay", "-net_delay"]):
            derates[(delay, side)] = float(value)
    for side in ("early", "late"):
        if derates.get(("-cell_delay", side)) is None or derates.get(("-cell_delay", side)) != derates.get(("-net_delay", side)):
            raise CheckError(f"{sdc}: no single {side} derate for cells and nets")
    return loads, {"min": derates[("-cell_delay", "early")], "max": derates[("-cell_delay", "late")]}


def check_timing(liberty, boundary, constraints, top, mode, corner, signal_pins, report):
    loads, derates = constraints
    arcs, capacitances = model_arcs(liberty, top)
    clocks, flat, untimed = read_boundary(boundary, mode, corner)
    where = f"{mode} {corner}"
    failures = []

    # every port but the clocks in the flat timing, timed or not, and timed as its group is
    timed = {key[1] for key in flat}
    ports = signal_pins - set(CLOCKS)
    if timed & untimed:
        raise CheckError(f"{boundary}: ports both timed and untimed: {sorted(timed & untimed)[:6]}")
    if timed | untimed != ports:
        raise CheckError(f"{boundary}: flat timing and DEF pins differ: {sorted((timed | untimed) ^ ports)[:6]}")
    for pin in sorted(untimed - set(UNTIMED)):
        failures.append(f"{where}: {pin} has no timed path in flat timing")
    for pin in sorted(timed & set(UNTIMED)):
        failures.append(f"{where}: {pin} is timed in flat timing, though {UNTIMED[pin]}")
    model_pins = {key[1] for key in arcs}
    for pin in sorted(timed - model_pins):
        failures.append(f"{where}: {pin} is timed in this mode but has no arc in the model")

    compared = {name: 0 for name, _ in GROUPS}
    worst = {name: (0.0, None) for name, _ in GROUPS}
    outside = 0
    for key, (value, slew) in sorted(flat.items()):
        kind, pin, clock, edge, side = key
        if clock not in clocks:
            raise CheckError(f"{boundary}: no slew given for {clock}")
        if pin not in model_pins:
            continue
        if key not in arcs:
            failures.append(f"{where}: {kind} {pin} {edge} {side} from {clock} is in the flat timing, not in the model")
            continue
        point = {"related_pin_transition": clocks[clock]["rise"], "input_net_transition": clocks[clock]["rise"]}
        if kind == "output":
            if pin not in loads:
                raise CheckError(f"no output load for {pin}")
            # The chip sees the pin's own capacitance on the net too, and derates the model's delay
            # arcs as it does its cells'. Checks in the model have the block's derate inside.
            point["total_output_net_capacitance"] = loads[pin] + capacitances[pin]
            model = arcs[key].lookup(point) * derates[side]
        else:
            point["constrained_pin_transition"] = slew
            model = arcs[key].lookup(point)
        difference = model - value
        group = group_of(pin)
        compared[group] += 1
        if abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, f"{kind} {pin} {edge} {side}")
        if abs(difference) > TOLERANCE_NS:
            outside += 1
            failures.append(f"{where}: {kind} {pin} {edge} {side}: model {model:.4f} ns, flat {value:.4f} ns, "
                            f"off by {difference:+.4f} ns")
    for key in sorted(arcs):
        if key[1] in ports and key not in flat:
            failures.append(f"{where}: {key[0]} {key[1]} {key[3]} {key[4]} from {key[2]} is in the model, "
                            f"not in the flat timing")
    counts = ", ".join(f"{name} {compared[name]}" for name, _ in GROUPS)
    overall = max(worst.values(), key=lambda item: abs(item[0]))
    report.append(f"timing {where}: arcs compared {counts}; {len(timed)} ports timed, {len(untimed)} untimed "
                  f"({', '.join(sorted(untimed)) or 'none'}); worst difference {overall[0]:+.4f} ns ({overall[1]}), "
                  f"{outside} outside {TOLERANCE_NS} ns")
    held = sum(1 for key in arcs if key[1] in UNTIMED)
    return failures, compared, worst, held


# LEF and DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    if units is None or die is None or not text:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin entry: {entry.strip()[:80]}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        shapes = []
        layers = []
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise CheckError(f"{path}: pin {name} is not placed")
            origin = (int(placed.group(1)), int(placed.group(2)))
            turn = ORIENTATIONS[placed.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [origin[0] + x for x, _ in corners]
                ys = [origin[1] + y for _, y in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction, "shapes": sorted(shapes)}
    return units, die, pins


def read_lef_macro(path, top, units):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {top} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    shift = (0.0, 0.0) if not origin else (float(origin.group(1)), float(origin.group(2)))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise CheckError(f"{path}: pin {name} has a RECT before any LAYER")
                    values = [round((float(value) + shift[index % 2]) * units)
                              for index, value in enumerate(words[1:5])]
                    shapes.append((layer, values[0], values[1], values[2], values[3]))
                else:
                    raise CheckError(f"{path}: pin {name}: unparsed port line: {line.strip()}")
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": sorted(shapes)}
    if not pins:
        raise CheckError(f"{path}: MACRO {top} has no pins")
    width = round(float(size.group(1)) * units)
    height = round(float(size.group(2)) * units)
    return width, height, pins


def sides(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        touched = [side for side, at in (("west", x1 <= 0), ("east", x2 >= width),
                                         ("south", y1 <= 0), ("north", y2 >= height)) if at]
        found.update(touched or ["inside"])
    return found


def check_abstract(lef, def_path, top, report):
    units, die, def_pins = read_def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    lef_width, lef_height, lef_pins = read_lef_macro(lef, top, units)
    failures = []
    if (lef_width, lef_height) != (width, height):
        failures.append(f"size: LEF {lef_width / units} x {lef_height / units} um, "
                        f"DEF {width / units} x {height / units} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF, not in the DEF")
    counts = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        routed = [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                  for layer, x1, y1, x2, y2 in def_pins[name]["shapes"]]
        abstract = lef_pins[name]["shapes"]
        routed_sides, abstract_sides = sides(routed, width, height), sides(abstract, width, height)
        for side in routed_sides:
            counts[side] = counts.get(side, 0) + 1
        if routed_sides != abstract_sides:
            failures.append(f"pin {name}: sides {sorted(abstract_sides)} in the LEF, {sorted(routed_sides)} in the DEF")
        routed_layers = {shape[0] for shape in routed}
        abstract_layers = {shape[0] for shape in abstract}
        if routed_layers != abstract_layers:
            failures.append(f"pin {name}: layers {sorted(abstract_layers)} in the LEF, {sorted(routed_layers)} in the DEF")
        if routed_sides == abstract_sides and routed_layers == abstract_layers and routed != abstract:
            moved = sorted(set(abstract) ^ set(routed))[0]
            failures.append(f"pin {name}: shapes differ, first at {moved[0]} "
                            f"({moved[1] / units}, {moved[2] / units}) ({moved[3] / units}, {moved[4] / units})")
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name}: direction {lef_pins[name]['direction']} in the LEF, "
                            f"{def_pins[name]['direction']} in the DEF")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.append(f"abstract: {width / units} x {height / units} um, {len(def_pins)} pins ({summary}), "
                  f"{len(failures)} mismatches")
    return failures, def_pins


def netlist_ports(path, top):
    ports = set()
    with open(path) as handle:
        head = ""
        for line in handle:
            head += line
            if re.search(r"^\s*(wire|sky130_|\w+\s+\\?\S+\s*\()", line) and "module" not in line:
                break
    module = re.search(rf"module {re.escape(top)}\s*\((.*?)\);(.*)", head, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not ports:
        raise CheckError(f"{path}: module {top} declares no ports")
    return ports


def netlist_cells(path):
    """{master: instances} of a netlist as the layout tool writes it, one instance a statement."""
    counts = {}
    instance = re.compile(r" ([A-Za-z_]\w*) +(?:\\\S+|[\w$\[\].]+) +\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CheckError(f"{path}: no instances")
    return counts


def listed_counts(path, pattern):
    counts = {}
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise CheckError(f"{path}: no instance counts")
    return counts


def check_netlists(view, work, top, signal_pins, corners, report):
    failures = []
    layout = listed_counts(work("abstract.log"), r"instances (\S+) (\d+)$")
    lvs = netlist_cells(view(f"{top}_lvs.v"))
    timing = netlist_cells(view(f"{top}.v"))
    if lvs != layout:
        differ = sorted(master for master in set(lvs) | set(layout) if lvs.get(master) != layout.get(master))
        failures.append(f"LVS netlist and layout differ in the instances of {differ[:6]}")
    physical = {master: count for master, count in layout.items() if PHYSICAL_ONLY.fullmatch(master)}
    functional = {master: count for master, count in layout.items() if master not in physical}
    if timing != functional:
        differ = sorted(master for master in set(timing) | set(functional) if timing.get(master) != functional.get(master))
        failures.append(f"timing netlist and the layout's functional cells differ in the instances of {differ[:6]}")

    ports = netlist_ports(view(f"{top}.v"), top)
    if ports != signal_pins:
        failures.append(f"timing netlist ports and DEF signal pins differ: {sorted(ports ^ signal_pins)[:6]}")
    lvs_ports = netlist_ports(view(f"{top}_lvs.v"), top)
    if lvs_ports != signal_pins | {"VDD", "VSS"}:
        failures.append(f"LVS netlist ports and DEF pins differ: {sorted(lvs_ports ^ (signal_pins | {'VDD', 'VSS'}))[:6]}")

    # the timing netlist on Liberty alone, and each corner's SPEF onto it
    for corner in corners:
        log = work(f"link_{corner}.log")
        text = open(log).read()
        messages = re.findall(r"^(?:Warning|Error)[^\n]*", text, re.M)
        failures += [f"timing netlist linked at {corner}: {message}" for message in messages[:6]]
        if len(messages) > 6:
            failures.append(f"timing netlist linked at {corner}: {len(messages) - 6} more messages")
        linked = re.search(r"^link: (\d+) instances of (\d+) library cells$", text, re.M)
        if not linked or not re.search(r"^link: SPEF read$", text, re.M):
            raise CheckError(f"{log} does not show the netlist linked and the SPEF read")
        if listed_counts(log, r"instances (\S+) (\d+)$") != timing:
            failures.append(f"timing netlist linked at {corner}: instances by library cell differ from the netlist")

    removed = ", ".join(f"{count} {master}" for master, count in sorted(physical.items()))
    report.append(f"netlists: LVS {sum(lvs.values())} instances of {len(lvs)} cells as in the layout, "
                  f"{len(lvs_ports)} ports; timing {sum(timing.values())} instances of {len(timing)} cells, "
                  f"{len(ports)} ports, without {removed}")
    report.append(f"netlists: timing netlist linked on Liberty alone with each corner's SPEF, "
                  f"{sum(len(re.findall(r'^(?:Warning|Error)', open(work(f'link_{corner}.log')).read(), re.M)) for corner in corners)} messages")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the flat timing and the constraint sessions")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True, help="GDS of the routed layout")
    parser.add_argument("--top", default="pecten_pfc")
    parser.add_argument("--view", action="append", default=[], help="a file the folder must hold, beside those checked here")
    parser.add_argument("--mode", action="append", help="mode, as constraints/MODE.sdc")
    parser.add_argument("--corner", action="append", help="corner, by Liberty name")
    arguments = parser.parse_args()

    top = arguments.top
    views = arguments.views
    modes = arguments.mode or MODES
    corners = arguments.corner or CORNERS
    report = []
    failures = []

    def view(name):
        return os.path.join(views, name)

    def work(name):
        return os.path.join(arguments.work, name)

    try:
        # every view present
        expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_lvs.v"]
        expected += [f"{top}_{corner}.spef" for corner in corners]
        expected += [f"{top}_{mode}_{corner}.lib" for mode in modes for corner in corners]
        expected += [f"{top}_{mode}.sdc" for mode in modes]
        expected += [name for name in arguments.view if name not in expected]
        for name in expected:
            if not os.path.isfile(view(name)) or not os.path.getsize(view(name)):
                failures.append(f"view {name} is missing or empty")
        extra = sorted(set(os.listdir(views)) - set(expected))
        if extra:
            failures.append(f"files that are no views: {', '.join(extra)}")
        if failures:
            raise CheckError("views missing")

        def digest(path):
            sha = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
            return sha.hexdigest()

        if digest(view(f"{top}.gds")) != digest(arguments.gds):
            failures.append(f"{top}.gds differs from {arguments.gds}")
        report.append(f"files: {len(expected)} views")

        # abstract against the routed layout
        abstract_failures, def_pins = check_abstract(view(f"{top}.lef"), arguments.def_path, top, report)
        failures += abstract_failures
        signal_pins = {name for name, pin in def_pins.items() if name not in ("VDD", "VSS")}

        # both netlists against the layout and each other
        failures += check_netlists(view, work, top, signal_pins, corners, report)

        # timing models against flat timing, a model of each mode at each corner
        totals = {name: 0 for name, _ in GROUPS}
        worst = {name: (0.0, None) for name, _ in GROUPS}
        held = 0
        for mode in modes:
            constraints = read_constraints(view(f"{top}_{mode}.sdc"))
            for corner in corners:
                liberty = view(f"{top}_{mode}_{corner}.lib")
                _, pins = model_arcs(liberty, top)
                if set(pins) != signal_pins:
                    failures.append(f"{mode} {corner}: Liberty pins and DEF pins differ: "
                                    f"{sorted(set(pins) ^ signal_pins)[:6]}")
                found, compared, differences, model_held = check_timing(
                    liberty, work(f"boundary_{mode}_{corner}.txt"), constraints, top, mode, corner, signal_pins, report)
                failures += found
                held += model_held
                for name in totals:
                    totals[name] += compared[name]
                    if abs(differences[name][0]) > abs(worst[name][0]):
                        worst[name] = (differences[name][0], f"{differences[name][1]}, {mode} {corner}")
        report.append(f"timing: {sum(totals.values())} arcs compared in {len(modes)} modes at {len(corners)} corners")
        for name, count in totals.items():
            difference, arc = worst[name]
            report.append(f"timing {name}: {count} arcs compared"
                          + (f", worst difference {difference:+.4f} ns ({arc})" if count else ""))
        report.append(f"timing: {held} arcs in the models on ports with no timed path ({', '.join(UNTIMED)})")

        # constraints read alone, one corner a session
        for mode in modes:
            rows = [line.split() for line in open(work(f"slack_{mode}.txt")) if line.strip()]
            if sorted(row[0] for row in rows) != sorted(corners) or any(len(row) != 3 for row in rows):
                raise CheckError(f"slack_{mode}.txt: not one line of setup and hold slack for each corner")
            written = {row[0]: (float(row[1]), float(row[2])) for row in rows}
            worst = 0.0
            messages = 0
            for corner in corners:
                log = open(work(f"alone_{mode}_{corner}.log")).read()
                read = re.search(rf"^read \S*{re.escape(f'{top}_{mode}.sdc')} .*$", log, re.M)
                if not read or not re.search(rf"^slack {corner} ", log[read.end():], re.M):
                    raise CheckError(f"alone_{mode}_{corner}.log does not show {top}_{mode}.sdc read and timed")
                found = re.findall(r"^(?:\[(?:WARNING|ERROR)|Error:)[^\n]*", log[read.end():], re.M)
                messages += len(found)
                failures += [f"{mode}.sdc read alone at {corner}: {message}" for message in found]
                rows = [line.split() for line in open(work(f"slack_alone_{mode}_{corner}.txt")) if line.strip()]
                if len(rows) != 1 or rows[0][0] != corner or len(rows[0]) != 3:
                    raise CheckError(f"slack_alone_{mode}_{corner}.txt: not one line of setup and hold slack")
                for index, check in enumerate(("setup", "hold")):
                    source = written[corner][index]
                    alone = float(rows[0][1 + index])
                    worst = max(worst, abs(source - alone))
                    if abs(source - alone) > SLACK_TOLERANCE_NS:
                        failures.append(f"{mode}.sdc read alone: {check} slack at {corner} {alone:.4f} ns, "
                                        f"{source:.4f} ns under the project's constraints")
            report.append(f"constraints {mode}: read alone at each corner with {messages} messages, "
                          f"slacks within {worst:.4f} ns of the project's")
    except CheckError as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}")

    with open(work("check.txt"), "w") as record:
        for line in report:
            print(f"views: {line}")
            record.write(line + "\n")
        for failure in failures:
            print(f"views: FAIL, {failure}")
            record.write(f"FAIL {failure}\n")
    if failures:
        sys.exit(1)
    print(f"views: pass, {views}")


if __name__ == "__main__":
    main()
