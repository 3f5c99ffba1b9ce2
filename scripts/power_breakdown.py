#!/usr/bin/env python3
"""Split a layout's power by unit, by the flow's additions and by drive strength.

Reads a per-instance power table (instance, cell, internal, switching, leakage and total watts),
the layout's netlist and, where given, the power report's own figures and a SAIF file of the same
run. Fails on any row or file that it cannot read in full.
"""
import argparse
import collections
import json
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as gates

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = ["u_stats", "u_linebuf", "u_colsum", "u_horiz", "u_coef", "u_correct", "u_regs"]
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)\w*$")
SRAM = re.compile(r"^sky130_sram_")
DRIVE = re.compile(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$")

# names that the flow gives the cells it adds
ADDITIONS = [
    ("spare cells", re.compile(r"^spare_")),
    ("clock buffers", re.compile(r"^(clkbuf_|clkload|sram_clock|\w+_clk_root)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_cap|max_length|wire|split|antbuf|antload)\d")),
    ("repair remapped logic", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise TableError(f"{path}:{number}: empty instance or cell")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: a power figure is not a number: {fields[2:]}")
            if any(not math.isfinite(value) for value in values):
                raise TableError(f"{path}:{number}: a power figure is not finite: {fields[2:]}")
            # Liberty's internal power tables can be negative, switching and leakage power cannot
            internal, switching, leakage, total = values
            if switching < 0.0 or leakage < 0.0:
                raise TableError(f"{path}:{number}: negative switching or leakage power: {fields[2:]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise TableError(f"{path}:{number}: the total is not the sum of its parts")
            if instance in rows:
                raise TableError(f"{path}:{number}: instance {instance} appears twice")
            rows[instance] = (cell, internal, switching, leakage)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def addition(name, master):
    if SRAM.match(master):
        return "macros"
    for label, pattern in ADDITIONS:
        if pattern.match(name):
            return label
    if master.startswith("sky130_fd_sc_hd__sdlclkp"):
        return "clock gates"
    if master.startswith("sky130_fd_sc_hd__conb"):
        return "ties"
    return "synthesis"


def unit_of_name(name):
    head = name.split(".", 1)[0]
    if head in UNITS:
        return head
    if head.startswith("u_") and "." in name:
        return "reset synchronisers"
    return None


def attribute(design, directions, kinds):
    """Each cell's unit: by its name, or the unit of the nearest register or macro that it feeds."""
    units = {}
    sequential = set()
    for name, master in design.master.items():
        kind = kinds[name]
        if kind == "clock buffers":
            units[name] = "clock tree"
        elif kind == "spare cells":
            units[name] = "spare cells"
        elif kind == "port buffers":
            units[name] = "port buffers"
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        if design.is_sequential(name, directions) or SRAM.match(master):
            sequential.add(name)

    # backward from every register and macro input at once, so each cell takes the nearest
    queue = collections.deque(name for name in design.master if name in units and name in sequential)
    while queue:
        name = queue.popleft()
        for net in design.inputs_of(name, directions):
            for driver, _ in design.drivers.get(net, []):
                if driver in units or driver in sequential:
                    continue
                units[driver] = units[name]
                queue.append(driver)

    # cells that feed only ports or nothing: the unit of what drives them
    changed = True
    while changed:
        changed = False
        for name in design.master:
            if name in units:
                continue
            for net in design.inputs_of(name, directions):
                driver = design.driver(net)
                if driver is not None and driver in units and units[driver] not in ("clock tree",):
                    units[name] = units[driver]
                    changed = True
                    break
    for name in design.master:
        units.setdefault(name, "not attributed")
    return units


def drive_of(master):
    if SRAM.match(master):
        return "macro"
    match = DRIVE.match(master)
    if not match:
        raise TableError(f"cell {master} has no drive strength in its name")
    return match.group(2)


def read_saif(path):
    """Toggle counts of each net of the SAIF's design instance, and the run's duration."""
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+([\d.eE+]+)\)", text)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not scale:
        raise TableError(f"{path}: no DURATION or TIMESCALE")
    seconds = float(duration.group(1)) * int(scale.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9,
                                                                "ps": 1e-12, "fs": 1e-15}[scale.group(2)]
    toggles = {}
    for name, counts in re.findall(r"\(\s*(\\?\S+)\s*((?:\(T[01XZ]\s+\d+\)\s*|\(T[CGB]\s+\d+\)\s*|\(IG\s+\d+\)\s*)+)\)",
                                   text):
        count = re.search(r"\(TC\s+(\d+)\)", counts)
        if count:
            toggles[name.replace("\\", "")] = int(count.group(1))
    if not toggles:
        raise TableError(f"{path}: no net with a toggle count")
    return toggles, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--synth", help="the synthesised netlist, to count the cells that repair resized")
    parser.add_argument("--report", help="the power report's figures (JSON with *_power_mw)")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power added to every SRAM instance")
    parser.add_argument("--saif", help="switching activity of the same run, for toggle rates by unit")
    parser.add_argument("--period", type=float, default=11.76, help="pix_clk period in ns, for toggle rates")
    parser.add_argument("--label", default="", help="what the table measures, for its caption")
    parser.add_argument("--json", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.instances)
    except (OSError, TableError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1

    directions = gates.read_directions(args.models)
    design = gates.Netlist(args.netlist, directions)

    # every cell of the netlist has a row, and every other row is a physical cell
    missing = [name for name in design.master if name not in table]
    extra = [name for name, row in table.items() if name not in design.master and not PHYSICAL.match(row[0])]
    if missing or extra:
        print(f"power_breakdown: FAIL, {len(missing)} cells have no row (such as {missing[:3]}), "
              f"{len(extra)} rows are no cell of the netlist (such as {extra[:3]})", file=sys.stderr)
        return 1
    wrong = [name for name in design.master if table[name][0] != design.master[name]]
    if wrong:
        print(f"power_breakdown: FAIL, {len(wrong)} rows name another cell than the netlist, "
              f"such as {wrong[0]}", file=sys.stderr)
        return 1

    kinds = {name: addition(name, master) for name, master in design.master.items()}
    units = attribute(design, directions, kinds)

    def milliwatts(row):
        return (row[1] + row[2] + row[3]) * 1e3

    sram_count = sum(1 for master in design.master.values() if SRAM.match(master))
    by_unit = collections.defaultdict(lambda: {"cells": 0, "registers_mw": 0.0, "logic_mw": 0.0,
                                               "macros_mw": 0.0, "mw": 0.0})
    by_kind = collections.defaultdict(lambda: {"cells": 0, "mw": 0.0, "internal_mw": 0.0, "switching_mw": 0.0})
    by_drive = collections.defaultdict(lambda: {"cells": 0, "mw": 0.0})
    physical_mw = 0.0
    for name, row in table.items():
        if name not in design.master:
            physical_mw += milliwatts(row)
            continue
        master = design.master[name]
        power = milliwatts(row)
        if SRAM.match(master):
            power += args.macro_mw
        unit = units[name]
        entry = by_unit[unit]
        entry["cells"] += 1
        entry["mw"] += power
        if SRAM.match(master):
            entry["macros_mw"] += power
        elif design.is_sequential(name, directions) and kinds[name] == "synthesis":
            entry["registers_mw"] += power
        else:
            entry["logic_mw"] += power
        kind = by_kind[kinds[name]]
        kind["cells"] += 1
        kind["mw"] += power
        kind["internal_mw"] += row[1] * 1e3
        kind["switching_mw"] += row[2] * 1e3
        drive = by_drive[drive_of(master)]
        drive["cells"] += 1
        drive["mw"] += power
    total = sum(entry["mw"] for entry in by_unit.values()) + physical_mw

    result = {"label": args.label, "total_mw": total, "physical_mw": physical_mw, "sram_count": sram_count,
              "macro_mw_added": args.macro_mw, "units": by_unit, "additions": by_kind, "drives": by_drive}

    # the report's own classes, and the table against them
    if args.report:
        figures = json.load(open(args.report))
        figures = figures.get("figures", figures)
        classes = {}
        for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]:
            value = figures.get(key)
            if isinstance(value, dict):
                value = value.get("value")
            if value is None:
                print(f"power_breakdown: FAIL, the report has no {key}", file=sys.stderr)
                return 1
            classes[key] = value
        result["classes"] = classes
        if abs(total - classes["power_mw"]) > 0.005 * classes["power_mw"]:
            print(f"power_breakdown: FAIL, the table adds up to {total:.2f} mW and the report gives "
                  f"{classes['power_mw']:.2f} mW", file=sys.stderr)
            return 1
        sram_table = by_kind["macros"]["mw"]
        if abs(sram_table - classes["macro_power_mw"]) > 0.005 * classes["macro_power_mw"]:
            print(f"power_breakdown: FAIL, the SRAM rows add up to {sram_table:.2f} mW and the report's "
                  f"macro class is {classes['macro_power_mw']:.2f} mW", file=sys.stderr)
            return 1

    # cells that repair resized, against the synthesised netlist
    if args.synth:
        synthesised = gates.Netlist(args.synth, directions)
        upsized = downsized = 0
        for name, master in synthesised.master.items():
            final = design.master.get(name)
            if final is None or SRAM.match(master) or final == master:
                continue
            before, after = DRIVE.match(master), DRIVE.match(final)
            if not before or not after:
                continue
            if before.group(1).lstrip("s") != after.group(1).lstrip("s") and not after.group(1).startswith("sdf"):
                continue
            if int(after.group(2)) > int(before.group(2)):
                upsized += 1
            elif int(after.group(2)) < int(before.group(2)):
                downsized += 1
        result["resized"] = {"upsized": upsized, "downsized": downsized}

    # toggle rates by unit: toggles a cycle on the nets that each unit's cells drive
    if args.saif:
        toggles, seconds = read_saif(args.saif)
        cycles = seconds / (args.period * 1e-9)
        rates = collections.defaultdict(lambda: {"nets": 0, "toggles": 0, "register_nets": 0,
                                                 "register_toggles": 0})
        found = 0
        for net, drivers in design.drivers.items():
            if net not in toggles or len(drivers) != 1:
                continue
            found += 1
            name = drivers[0][0]
            entry = rates[units[name]]
            entry["nets"] += 1
            entry["toggles"] += toggles[net]
            if design.is_sequential(name, directions) and kinds[name] == "synthesis":
                entry["register_nets"] += 1
                entry["register_toggles"] += toggles[net]
        driven = sum(1 for drivers in design.drivers.values() if len(drivers) == 1)
        if found < 0.95 * driven:
            print(f"power_breakdown: FAIL, the SAIF gives {found} of {driven} driven nets", file=sys.stderr)
            return 1
        result["toggle_rates"] = {
            unit: {"nets": entry["nets"], "per_cycle": entry["toggles"] / entry["nets"] / cycles,
                   "registers_per_cycle": (entry["register_toggles"] / entry["register_nets"] / cycles
                                           if entry["register_nets"] else 0.0)}
            for unit, entry in rates.items()}
        result["cycles"] = cycles

        # SRAM ports: the Liberty charges each edge of a port clock alike, selected or not, so a
        # macro's own power is split between its ports by their clock edges
        ports = {}
        for name, master in sorted(design.master.items()):
            if not SRAM.match(master):
                continue
            edges = {}
            for pin in ("clk0", "clk1"):
                net = design.pin(name, pin)
                if net not in toggles:
                    print(f"power_breakdown: FAIL, the SAIF has no toggles of {name}.{pin} ({net})", file=sys.stderr)
                    return 1
                edges[pin] = toggles[net] / 2
            own = milliwatts(table[name])
            both = sum(edges.values())
            ports[name] = {pin: {"edges_per_cycle": count / cycles, "mw": own * count / both if both else 0.0}
                           for pin, count in edges.items()}
        result["sram_ports"] = ports

    json.dump(result, open(args.json, "w"), indent=1, sort_keys=True)
    write_rst(result, args.rst)
    print(f"power_breakdown: {total:.2f} mW over {len(design.master)} cells, "
          f"{by_unit['not attributed']['cells']} cells not attributed to a unit")
    return 0


def write_rst(result, path):
    lines = [f".. generated by scripts/power_breakdown.py: {result['label']}", ""]

    def table(header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in rows:
            lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append("")

    total = result["total_mw"]
    if "classes" in result:
        classes = result["classes"]
        table(["class", "mW"], [[name.replace("_power_mw", "").replace("power_mw", "total"), f"{value:.2f}"]
                               for name, value in classes.items()])
    order = UNITS + sorted(unit for unit in result["units"] if unit not in UNITS)
    rows = []
    for unit in order:
        if unit not in result["units"]:
            continue
        entry = result["units"][unit]
        rows.append([unit, entry["cells"], f"{entry['registers_mw']:.2f}", f"{entry['logic_mw']:.2f}",
                     f"{entry['macros_mw']:.2f}", f"{entry['mw']:.2f}", f"{100 * entry['mw'] / total:.1f}"])
    table(["unit", "cells", "registers mW", "logic mW", "SRAMs mW", "total mW", "%"], rows)
    rows = [[kind, entry["cells"], f"{entry['internal_mw']:.2f}", f"{entry['switching_mw']:.2f}",
             f"{entry['mw']:.2f}"]
            for kind, entry in sorted(result["additions"].items(), key=lambda item: -item[1]["mw"])]
    table(["cells", "count", "internal mW", "switching mW", "total mW"], rows)
    rows = [[drive, entry["cells"], f"{entry['mw']:.2f}"]
            for drive, entry in sorted(result["drives"].items(),
                                       key=lambda item: (item[0] == "macro", int(item[0]) if item[0].isdigit() else 0))]
    table(["drive", "cells", "mW"], rows)
    if "toggle_rates" in result:
        rates = result["toggle_rates"]
        rows = [[unit, rates[unit]["nets"], f"{rates[unit]['per_cycle']:.3f}",
                 f"{rates[unit]['registers_per_cycle']:.3f}"]
                for unit in order if unit in rates]
        table(["unit", "nets", "toggles a cycle", "register outputs, toggles a cycle"], rows)
    if "sram_ports" in result:
        rows = [[name, pin, f"{entry['edges_per_cycle']:.3f}", f"{entry['mw']:.2f}"]
                for name, pins in result["sram_ports"].items() for pin, entry in pins.items()]
        table(["SRAM", "port clock", "edges a cycle", "Liberty mW"], rows)
    if "resized" in result:
        lines.append(f"Cells that repair upsized: {result['resized']['upsized']}, "
                     f"downsized: {result['resized']['downsized']}.")
        lines.append("")
    open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
