#!/usr/bin/env python3
"""Holds a metal-only change to its base layout: cells, pins, outline and power grid as they were,
and no net's wiring changed outside the change. Counts the spare cells taken and lists the layers
whose shapes change."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_\d+_([a-z]+)(?:_\d)?$")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def entries(body):
    found = re.findall(r"^ *- .*?;\n", body, re.S | re.M)
    if "".join(found) != body:
        raise ValueError("section not understood")
    return {entry.split()[1].replace("\\", ""): entry for entry in found}


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.die = re.search(r"^DIEAREA .*;$", text, re.M).group(0)
        self.pins = section(text, "PINS")
        self.special = section(text, "SPECIALNETS")
        self.components = {}
        for name, entry in entries(section(text, "COMPONENTS")).items():
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            self.components[name] = (entry.split()[2], placed.groups() if placed else None)
        self.connections = {}
        self.wiring = {}
        for name, entry in entries(section(text, "NETS")).items():
            head, _, routing = entry.partition("+ ROUTED")
            self.connections[name] = frozenset(
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]))
            self.wiring[name] = " ".join(routing.rstrip().rstrip(";").split())
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.S | re.M)
        self.via_layers = {}
        if vias:
            for name, entry in entries(vias.group(1)).items():
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                rects = re.findall(r"\+ RECT (\S+)", entry)
                self.via_layers[name] = set(layers.groups()) if layers else set(rects)


def read_lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def shapes(routing, via_layers):
    """The shapes of a net's routing as (layer, key) pairs, from DEF's path syntax."""
    found = set()
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", path)
        layer = None
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if layer is None:
                if token not in ("+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    layer = token
                index += 1
                continue
            if token.startswith("("):
                values = token.strip("() ").split()
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if len(values) > 1 and values[1] == "*" and point else values[1]
                if point is not None:
                    found.add((layer, ("wire", point, (x, y))))
                point = (x, y)
            elif token == "RECT":
                found.add((layer, ("rect", point, tokens[index + 1])))
                index += 1
            elif token == "VIRTUAL":
                point = None
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                index += 1 if token != "TAPER" else 0
            else:
                for via_layer in via_layers.get(token, {f"via {token}"}):
                    found.add((via_layer, ("via", token, point)))
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--eco", required=True, help="the changed layout's DEF")
    parser.add_argument("--change", required=True, help="the nets of the change, one a line")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    base = Layout(args.base)
    eco = Layout(args.eco)
    change = {line.strip().replace("\\", "") for line in open(args.change) if line.strip()}
    via_layers = read_lef_vias(args.tech_lef)
    via_layers.update(base.via_layers)
    via_layers.update(eco.via_layers)
    failures = []

    # base layers, pins, outline and grid
    if base.die != eco.die:
        failures.append("the outline differs")
    if base.pins != eco.pins:
        failures.append("the pins differ")
    if base.special != eco.special:
        failures.append("the power grid (special nets) differs")
    moved = [name for name in base.components if eco.components.get(name) != base.components[name]]
    added = [name for name in eco.components if name not in base.components]
    if moved or added:
        failures.append(f"{len(moved)} cells changed or removed and {len(added)} added, such as {(moved + added)[0]}")

    # nets: wiring outside the change, and the layers that the change touches
    names = set(base.wiring) | set(eco.wiring)
    outside = sorted(name for name in names - change
                     if base.wiring.get(name) != eco.wiring.get(name)
                     or base.connections.get(name) != eco.connections.get(name))
    for name in outside[:20]:
        failures.append(f"net {name} outside the change differs from the base")
    layers = Counter()
    rerouted = 0
    for name in sorted(change):
        before = shapes(base.wiring.get(name, ""), via_layers)
        after = shapes(eco.wiring.get(name, ""), via_layers)
        if before != after:
            rerouted += 1
        for layer, _ in before ^ after:
            layers[layer] += 1
    unknown = sorted(layer for layer in layers if layer.startswith("via "))
    if unknown:
        failures.append(f"via masters not found in the LEF or DEF: {', '.join(unknown)}")

    # spare cells taken: those whose connections differ
    pins_of = defaultdict(set)
    for layout, tag in ((base, "base"), (eco, "eco")):
        for net, connections in layout.connections.items():
            for inst, pin in connections:
                if inst.startswith("spare_"):
                    pins_of[(inst, tag)].add((pin, net))
    taken = sorted({inst for inst, _ in pins_of if pins_of[(inst, "base")] != pins_of[(inst, "eco")]})
    kinds = Counter(SPARE.match(inst).group(1) for inst in taken)
    if any(not inst.startswith("spare_") for inst in taken):
        failures.append("a cell outside the spares changed its pins")

    print(f"metal only: {len(taken)} spare cells taken: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"metal only: {len(change)} nets in the change, {rerouted} with new wiring, "
          f"{len(names - change)} other nets compared")
    print("metal only: layers whose shapes change: "
          + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    for failure in failures:
        print(f"metal only: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("metal only: pass")


if __name__ == "__main__":
    main()
