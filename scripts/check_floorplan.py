#!/usr/bin/env python3
"""Holds a placed layout of pecten_pfc to its floorplan and scan plan."""

import argparse
import json
import re
import sys
from collections import defaultdict

UTILISATION = 45.0
UTILISATION_TOLERANCE = 2.0
CHANNEL_MAX = 150.0
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
LINE_BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
COLUMN_SUM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CHAINS = 8
CHAIN_CLOCKS = {"pix_clk": 7, "reg_clk": 1}
SPARE_CLUSTER = {
    "flop": "sky130_fd_sc_hd__sdfxtp", "mux": "sky130_fd_sc_hd__mux2_1",
    "nand_0": "sky130_fd_sc_hd__nand2_1", "nand_1": "sky130_fd_sc_hd__nand2_1",
    "nor_0": "sky130_fd_sc_hd__nor2_1", "nor_1": "sky130_fd_sc_hd__nor2_1",
    "xor": "sky130_fd_sc_hd__xor2_1", "inv_0": "sky130_fd_sc_hd__inv_1", "inv_1": "sky130_fd_sc_hd__inv_1",
    "buf": "sky130_fd_sc_hd__buf_4", "tie": "sky130_fd_sc_hd__conb_1",
    "diode_0": "sky130_fd_sc_hd__diode_2", "diode_1": "sky130_fd_sc_hd__diode_2",
}

# the cells that the next base's clusters add (specification, Spare cells)
NEXT_BASE_CELLS = {
    "and": "sky130_fd_sc_hd__and2_1", "or": "sky130_fd_sc_hd__or2_1", "buf_8": "sky130_fd_sc_hd__buf_8",
}
PIN_SPACING = 2.0

# each interface in the order of the floorplan
def bus(name, width, low_first=False):
    bits = range(width) if low_first else range(width - 1, -1, -1)
    return [f"{name}[{bit}]" for bit in bits]


PIN_ORDER = {
    "pixel input": ["pix_clk", "pix_rst_n", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast", "s_axis_tready"]
    + bus("s_axis_tdata", 32),
    "pixel output": ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"] + bus("m_axis_tdata", 32),
    "register port": ["reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_ack"]
    + bus("reg_addr", 8) + bus("reg_wdata", 16) + bus("reg_rdata", 16),
    "test port": ["scan_en", "test_mode"] + [pin for bit in range(8) for pin in (f"scan_in[{bit}]", f"scan_out[{bit}]")],
}

PIN_SIDES = [
    (r"^(s_axis_\w+|pix_clk|pix_rst_n)", "west"),
    (r"^m_axis_\w+", "east"),
    (r"^(reg_\w+)", "north"),
    (r"^(scan_\w+|test_mode)", "south"),
]


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """DEF statements of a section, split at ';' outside names."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    uses = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                directions[macro][pin] = "INPUT"
                uses[macro][pin] = "SIGNAL"
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE":
                uses[macro][pin] = words[1]
    return sizes, directions, uses


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
        self.rows = [tuple(float(v) / self.dbu for v in (x, y)) + (int(nx), int(ny), float(sx) / self.dbu) for x, y, nx, ny, sx, _ in rows]

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, float(x) / self.dbu, float(y) / self.dbu, orient)
            else:
                name, master = re.match(r"- (\S+) (\S+)", statement).groups()
                self.components[unescape(name)] = (master, None, None, None)

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = unescape(re.match(r"- (\S+)", statement).group(1))
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
            location = (float(placed.group(1)) / self.dbu, float(placed.group(2)) / self.dbu) if placed else None
            self.pins[name] = (layers, location)

        self.blockages = []
        for statement in statements(section(text, "BLOCKAGES")):
            if statement.startswith("- PLACEMENT"):
                box = [float(v) / self.dbu for v in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
                self.blockages.append((box, "SOFT" in statement))

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section(text, "SPECIALNETS")))
        self.nets = {}
        self.wire_layers = set()
        self.via_layers = {}
        for statement in statements(section(text, "NETS")):
            name = unescape(re.match(r"- (\S+)", statement).group(1))
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            self.nets[name] = connections
            # A segment with one point is a via, and one from li1 lands on a cell pin.
            for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+)((?:(?!\bNEW\b)[^;])*)", statement):
                if len(re.findall(r"\(", rest)) >= 2 or "RECT" in rest:
                    self.wire_layers.add(layer)
                else:
                    self.via_layers[layer] = self.via_layers.get(layer, 0) + 1

        self.pin_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def core(self):
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[0] + r[2] * r[4] for r in self.rows)
        y1 = max(r[1] for r in self.rows) + 2.72
        return x0, y0, x1, y1


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, note=""):
        if problems:
            self.failures += 1
            print(f"check {name}: FAIL")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    and {len(problems) - 20} more")
        else:
            print(f"check {name}: pass{note}")


def utilisation(layout, sizes):
    x0, y0, x1, y1 = layout.core()
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values() if master in sizes)
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def driver(layout, directions, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        master = layout.components[inst][0]
        if directions[master].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def single_input(directions, uses, master):
    inputs = [pin for pin, direction in directions[master].items()
              if direction == "INPUT" and uses[master][pin] == "SIGNAL"]
    return inputs[0] if len(inputs) == 1 else None


def clock_root(layout, directions, uses, inst):
    pin = "CLK"
    for _ in range(64):
        net = layout.pin_net.get((inst, pin))
        source = driver(layout, directions, net) if net else None
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        master = layout.components[inst][0]
        pin = "CLK" if "CLK" in directions[master] else single_input(directions, uses, master)
        if pin is None:
            return None
    return None


def is_flop(master):
    return re.match(r"sky130_fd_sc_hd__s?e?df", master) is not None


def chains(layout, directions, uses):
    """Each chain from scan_in[k] through SCD and Q, and any buffers between, to scan_out[k]."""
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                loads[net].append((inst, pin))

    # the next scan input or scan output behind a net, through buffers and inverters
    def next_stop(net, chain):
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", f"scan_out[{chain}]") in layout.nets.get(net, []):
                return ("PIN", None)
            for inst, pin in loads[net]:
                master = layout.components[inst][0]
                if pin == "SCD":
                    return (inst, layout.pin_net.get((inst, "Q")))
                if not is_flop(master) and single_input(directions, uses, master) == pin:
                    outputs = [p for p, d in directions[master].items() if d == "OUTPUT"]
                    if len(outputs) == 1 and (inst, outputs[0]) in layout.pin_net:
                        frontier.append(layout.pin_net[(inst, outputs[0])])
        return None

    found = {}
    for chain in range(CHAINS):
        net = layout.pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        closed = False
        while net is not None and len(flops) <= len(layout.components):
            stop = next_stop(net, chain)
            if stop is None:
                break
            if stop[0] == "PIN":
                closed = True
                break
            flops.append(stop[0])
            net = stop[1]
        found[chain] = (flops, closed)
    return found


def pin_order(layout):
    """Each interface in its planned order along its edge, either way, and pins at least PIN_SPACING apart."""
    problems = []
    for interface, names in PIN_ORDER.items():
        places = [layout.pins.get(name, (None, None))[1] for name in names]
        if None in places:
            problems.append(f"{interface}: {names[places.index(None)]} is not placed")
            continue
        along = [y if x <= layout.die[0] + 1 or x >= layout.die[2] - 1 else x for x, y in places]
        steps = [b - a for a, b in zip(along, along[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            problems.append(f"{interface}: pins out of order")
    for edge in ("west", "east", "south", "north"):
        coordinates = []
        for name, (layers, location) in layout.pins.items():
            if location is None:
                continue
            x, y = location
            actual = "west" if x <= layout.die[0] + 1 else "east" if x >= layout.die[2] - 1 else \
                "south" if y <= layout.die[1] + 1 else "north" if y >= layout.die[3] - 1 else None
            if actual == edge:
                coordinates.append((y if edge in ("west", "east") else x, name))
        coordinates.sort()
        for (a, first), (b, second) in zip(coordinates, coordinates[1:]):
            if b - a < PIN_SPACING - 0.005:
                problems.append(f"{first} and {second} on the {edge} edge {b - a:.2f} um apart, under {PIN_SPACING} um")
    return problems


def check_register_block(check, layout, sizes, plan):
    problems = []
    gap_x0, gap_x1 = plan["gap"]
    registers = 0
    for name, (master, x, y, *_) in layout.components.items():
        if name.startswith("u_regs.") and is_flop(master) and x is not None:
            registers += 1
            width = sizes[master][0]
            if x < gap_x0 - 0.01 or x + width > gap_x1 + 0.01:
                problems.append(f"{name} at x {x:.1f} um, outside the gap ({gap_x0:.1f} to {gap_x1:.1f} um)")
    if registers == 0:
        problems.append("no register of u_regs found")
    check.result("register block", problems, f" ({registers} registers in the gap)")


def spares(layout, sizes, directions, reach, planned):
    """Spare clusters: their cells, ties and open outputs, and their reach over the registers."""
    problems = []
    clusters = defaultdict(dict)
    for name, (master, x, y, *_) in layout.components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            width, height = sizes[master]
            clusters[match.group(1)][match.group(2)] = (name, master, x, y, x + width, y + height)
    if not clusters:
        return ["no spare cells"], ""

    centres = []
    used = 0
    for cluster, cells in sorted(clusters.items()):
        # the flop may have been sized before the tree was built
        masters = {role: re.sub(r"(__sdfxtp)_\d+$", r"\1", cell[1]) for role, cell in cells.items()}
        if masters != planned:
            problems.append(f"cluster {cluster} holds {sorted(masters.items())}, not the planned cells")
            continue
        centres.append(((min(c[2] for c in cells.values()) + max(c[4] for c in cells.values())) / 2,
                        (min(c[3] for c in cells.values()) + max(c[5] for c in cells.values())) / 2))
        low = layout.pin_net.get((cells["tie"][0], "LO"))
        for role, (name, master, *_) in cells.items():
            if role in ("tie", "flop") or role.startswith("diode"):
                continue
            pins = directions[master]
            inputs = {layout.pin_net.get((name, pin)) for pin, d in pins.items() if d == "INPUT"}
            outputs = [layout.pin_net.get((name, pin)) for pin, d in pins.items() if d == "OUTPUT"]
            if inputs == {low} and low is not None and all(net is None or len(layout.nets[net]) == 1 for net in outputs):
                continue
            used += 1

    if not centres:
        return problems + ["no cluster holds the planned cells, so no register is within reach"], ""

    worst = (0.0, None)
    for name, (master, x, y, *_) in layout.components.items():
        if not is_flop(master) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        distance = min(((x + width / 2 - cx) ** 2 + (y + height / 2 - cy) ** 2) ** 0.5 for cx, cy in centres)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > reach:
            problems.append(f"{name} lies {distance:.1f} um from the nearest spare cluster, over {reach:.0f} um")
    cells = sum(len(c) for c in clusters.values())
    return problems, f" ({len(clusters)} clusters, {cells} cells, {used} gates in use, farthest register {worst[0]:.1f} um)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--plan", required=True, help="the floorplan's record of its settings")
    parser.add_argument("--spare-reach", type=float, help="the farthest a register may lie from a spare cluster (um)")
    parser.add_argument("--next-base-spares", action="store_true", help="clusters with the next base's further cells")
    parser.add_argument("--utilisation", type=float, default=UTILISATION, help="planned utilisation at the floorplan (%%)")
    parser.add_argument("--register-block-in-gap", action="store_true",
                        help="the register block's registers between the macro groups")
    parser.add_argument("--slot", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="the largest die (um)")
    args = parser.parse_args()

    sizes, directions, uses = read_lef([args.cell_lef] + args.macro_lef)
    plan = json.load(open(args.plan))
    layout = Layout(args.layout)
    floorplan = Layout(args.floorplan_def)
    check = Check()

    # utilisation at the floorplan, standard cells and macros over the core
    value = utilisation(floorplan, sizes)
    problems = []
    if abs(value - args.utilisation) > UTILISATION_TOLERANCE:
        problems.append(f"{value:.1f}% at the floorplan, {args.utilisation:.0f}% +- {UTILISATION_TOLERANCE:.0f} planned")
    check.result("utilisation", problems, f" ({value:.1f}% with taps and scan flops)")

    # the die within its slot
    if args.slot:
        width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
        problems = []
        if width > args.slot[0] + 1e-6 or height > args.slot[1] + 1e-6:
            problems.append(f"die {width:.2f} x {height:.2f} um, beyond the slot of {args.slot[0]:.0f} x {args.slot[1]:.0f} um")
        check.result("slot", problems, f" (die {width:.2f} x {height:.2f} um in {args.slot[0]:.0f} x {args.slot[1]:.0f} um)")

    # macros: kind by region, orientation by row
    x0, y0, x1, y1 = layout.core()
    problems = []
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in (LINE_BUFFER, COLUMN_SUM)}
    if len(macros) != 10:
        problems.append(f"{len(macros)} SRAM macros, 10 expected")
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        north = y + height / 2 > (y0 + y1) / 2
        if orient != ("N" if north else "FS"):
            problems.append(f"{name} is {orient} in the {'north' if north else 'south'} row, {'N' if north else 'FS'} expected")
        west = x + width / 2 < x0 + 2 * (x1 - x0) / 3
        if (master == LINE_BUFFER) != west:
            problems.append(f"{name} ({master}) lies in the {'western two thirds' if west else 'eastern third'}")
    check.result("macros", problems)

    # keep-outs over the channels between neighbouring macros of a row
    problems = []
    channels = 0
    for north in (True, False):
        row = sorted((x, x + sizes[m][0], y, y + sizes[m][1], name) for name, (m, x, y, o) in macros.items()
                     if (y + sizes[m][1] / 2 > (y0 + y1) / 2) == north)
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[1]
            if gap <= 0 or gap > CHANNEL_MAX:
                continue
            # the gap between the macro groups holds the register block, and is no channel
            if abs(left[1] - plan["gap"][0]) < 0.01 and abs(right[0] - plan["gap"][1]) < 0.01:
                continue
            channels += 1
            low, high = max(left[2], right[2]), min(left[3], right[3])
            covered = any(soft and box[0] <= left[1] + 0.01 and box[2] >= right[0] - 0.01
                          and box[1] <= low + 0.01 and box[3] >= high - 0.01
                          for box, soft in layout.blockages)
            if not covered:
                problems.append(f"no soft blockage covers the channel between {left[4]} and {right[4]}")
    if channels == 0:
        problems.append("no channel between macros found")
    check.result("keep-outs", problems, f" ({channels} channels)")

    # pins on their planned sides, the pixel ports in the middle third of the height
    problems = []
    die_x0, die_y0, die_x1, die_y1 = layout.die
    for name, (layers, location) in sorted(layout.pins.items()):
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            continue
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = location
        actual = "west" if x <= die_x0 + 1 else "east" if x >= die_x1 - 1 else "south" if y <= die_y0 + 1 else "north" if y >= die_y1 - 1 else "inside"
        if actual != side:
            problems.append(f"{name} on the {actual} side, {side} planned")
        elif side in ("west", "east") and not (die_y1 / 3 <= y <= 2 * die_y1 / 3):
            problems.append(f"{name} at y {y:.1f}, outside the middle third")
    check.result("pin sides", problems)
    check.result("pin order", pin_order(layout), f" ({len(PIN_ORDER)} interfaces, {PIN_SPACING} um apart at least)")

    # the register block's registers in the gap between the macro groups, under the register pins
    if args.register_block_in_gap:
        check_register_block(check, layout, sizes, plan)

    # routing layers
    problems = []
    if plan.get("routing_layers") != ["met1", "met4"]:
        problems.append(f"the flow routes signals on {plan.get('routing_layers')}, met1 to met4 planned")
    for name, (layers, _) in layout.pins.items():
        for layer in layers:
            if layer not in ROUTING_LAYERS:
                problems.append(f"pin {name} on {layer}")
    for layer in sorted((layout.special_layers | layout.wire_layers) - set(ROUTING_LAYERS)):
        problems.append(f"wires on {layer}")
    for layer in sorted(set(layout.via_layers) - set(ROUTING_LAYERS) - {"li1"}):
        problems.append(f"vias from {layer}")
    pin_vias = layout.via_layers.get("li1", 0)
    check.result("routing layers", problems, f" ({pin_vias} vias from cell pins on li1)" if pin_vias else "")

    # scan chains
    problems = []
    found = chains(layout, directions, uses)
    clocks = defaultdict(int)
    scanned = set()
    summary = []
    for chain, (flops, closed) in sorted(found.items()):
        if not closed:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] ({len(flops)} flops traced)")
            continue
        domains = {clock_root(layout, directions, uses, inst) for inst in flops}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {chain} spans the clocks {sorted(str(d) for d in domains)}")
            continue
        clock = domains.pop()
        clocks[clock] += 1
        scanned.update(flops)
        summary.append(f"{chain}:{clock}:{len(flops)}")
        last = flops[-1]
        source = driver(layout, directions, layout.pin_net.get((last, "D")))
        if source and source[0] != "PIN" and is_flop(layout.components[source[0]][0]) \
                and clock_root(layout, directions, uses, source[0]) != clock:
            problems.append(f"chain {chain} ends on {last}, the first stage of a synchroniser")
    if dict(clocks) != CHAIN_CLOCKS and not problems:
        problems.append(f"chains per clock {dict(clocks)}, {CHAIN_CLOCKS} planned")
    flops = {name for name, (master, *_) in layout.components.items() if is_flop(master)}
    if flops - scanned and not problems:
        problems.append(f"{len(flops - scanned)} flops on no chain, such as {sorted(flops - scanned)[0]}")
    check.result("scan chains", problems, f" ({' '.join(summary)})")

    if args.spare_reach is not None:
        planned = dict(SPARE_CLUSTER, **NEXT_BASE_CELLS) if args.next_base_spares else SPARE_CLUSTER
        problems, note = spares(layout, sizes, directions, args.spare_reach, planned)
        check.result("spare cells", problems, note)

    if check.failures:
        print(f"check-floorplan: {check.failures} check(s) failed")
        sys.exit(1)
    print("check-floorplan: all checks pass")


if __name__ == "__main__":
    main()
