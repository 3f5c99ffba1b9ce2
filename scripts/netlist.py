import re

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*;",
                         re.M)
WIRE = re.compile(r"^\s*wire\b[^;]*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)\w*$")
SEQUENTIAL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def unescape(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bits(name, declared_range):
    if not declared_range:
        return [name]
    high, low = (int(value) for value in RANGE.match(declared_range).groups())
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_directions(paths):
    """Pin directions of every module in the cell and macro models."""
    directions = {}
    for path in paths:
        for module, body in MODULE.findall(open(path).read()):
            pins = directions.setdefault(module, {})
            for direction, _, names in DECLARATION.findall(body):
                for name in names.replace("\n", " ").split(","):
                    if name.strip():
                        pins[name.strip()] = direction
    return directions


class Netlist:
    """A flat gate-level netlist with the pin directions of its cells."""

    def __init__(self, path, directions):
        text = open(path).read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
        self.top, body = modules[0]
        body = body.split(";", 1)[1]

        # ports
        self.inputs = set()
        self.outputs = set()
        for direction, declared_range, names in DECLARATION.findall(body):
            for name in names.replace("\n", " ").split(","):
                target = self.inputs if direction == "input" else self.outputs
                target.update(bits(name.strip(), declared_range))
        body = DECLARATION.sub("", body)
        body = WIRE.sub("", body)

        # simple assigns become aliases
        self.alias = {}
        for target, source in ASSIGN.findall(body):
            self.alias[unescape(target)] = unescape(source)
        body = ASSIGN.sub("", body)

        # instances
        self.master = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            name = unescape(name)
            if master not in directions:
                raise ValueError(f"no model gives the pins of {master} ({name})")
            if name in self.master:
                raise ValueError(f"instance {name} appears twice")
            self.master[name] = master
            pins = []
            for pin, expression in PIN.findall(connections):
                if pin in SUPPLY_PINS:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
                if expression.startswith("{"):
                    nets = [unescape(item) for item in expression[1:-1].split(",")]
                else:
                    nets = [unescape(expression)] if expression.strip() else []
                for net in nets:
                    net = self.resolve(net)
                    pins.append((pin, net))
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin))
            self.pins[name] = pins
        residue = INSTANCE.sub("", body).strip()
        if residue:
            raise ValueError(f"{path}: statement not understood: {residue[:200]}")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin(self, name, pin):
        nets = [net for each, net in self.pins[name] if each == pin]
        return nets[0] if len(nets) == 1 else None

    def outputs_of(self, name, directions):
        return [net for pin, net in self.pins[name] if directions[self.master[name]][pin] == "output"]

    def inputs_of(self, name, directions):
        return [net for pin, net in self.pins[name] if directions[self.master[name]][pin] != "output"]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def scan_flops(self):
        return [name for name, master in self.master.items()
                if any(pin == "SCD" for pin, _ in self.pins[name]) and master.startswith("sky130_fd_sc_hd__")]

    def is_sequential(self, name, directions):
        return bool(SEQUENTIAL_PINS & set(directions[self.master[name]]))


def repeaters(netlist):
    """Each net's loads that are buffers or inverters, as (output net, inverts)."""
    found = {}
    for name, master in netlist.master.items():
        inverts = 0 if BUFFER.match(master) else 1 if INVERTER.match(master) else None
        if inverts is None:
            continue
        source = netlist.pin(name, "A")
        output = netlist.pin(name, "Y" if inverts else "X")
        if source is not None and output is not None:
            found.setdefault(source, []).append((output, inverts))
    return found


def scan_loads(netlist):
    """Each net's scan flop loads on SCD, as (flop, Q net)."""
    found = {}
    for name in netlist.scan_flops():
        source = netlist.pin(name, "SCD")
        if source is not None:
            found.setdefault(source, []).append((name, netlist.pin(name, "Q")))
    return found


def reach(net, repeaters):
    """Every net that a net drives through buffers and inverters, with its inversion."""
    found = [(net, 0)]
    index = 0
    while index < len(found):
        current, inversion = found[index]
        for output, inverts in repeaters.get(current, []):
            found.append((output, inversion ^ inverts))
        index += 1
    return found


def trace(chain, netlist, loads, repeaters):
    """Flops from scan_in[chain] to scan_out[chain], the inversion on the way, and a problem."""
    port = f"scan_out[{chain}]"
    end = netlist.resolve(port)
    net = netlist.resolve(f"scan_in[{chain}]")
    inversion = 0
    flops = []
    seen = set()
    while True:
        nets = reach(net, repeaters)
        found = [(load, inverted ^ inversion) for candidate, inverted in nets for load in loads.get(candidate, [])]
        ends = [inverted ^ inversion for candidate, inverted in nets if candidate == end]
        if len(found) > 1:
            names = ", ".join(load[0][0] for load in found[:4])
            return flops, inversion, f"{net} feeds {len(found)} scan inputs ({names})"
        if not found:
            if ends:
                return flops, ends[0], None
            return flops, inversion, f"the chain stops at {net}, which reaches neither a scan input nor {port}"
        (name, q), inversion = found[0]
        if name in seen:
            return flops, inversion, f"the chain loops at {name}"
        if ends:
            return flops, inversion, f"{net} reaches {port} and a scan input"
        if q is None:
            return flops, inversion, f"{name} has no Q"
        seen.add(name)
        flops.append(name)
        net = q
