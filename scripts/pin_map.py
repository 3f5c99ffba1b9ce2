#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin map: no PINS section in {path}")

    pins = {}
    for block in re.split(r"\n(?=    - )", section.group(1).strip("\n")):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", block)
        if not head:
            sys.exit(f"pin map: can't read the pin entry {block.splitlines()[0]!r} in {path}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not direction or not shapes or not place:
            sys.exit(f"pin map: pin {name} in {path} lacks a direction, a shape or a place")
        if place.group(3) != "N":
            sys.exit(f"pin map: pin {name} in {path} is turned ({place.group(3)}), which this script does not handle")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in shapes]
        pins[name] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "boxes": boxes,
        }
    return units, die, pins


def side(box, die):
    layer, x0, y0, x1, y1 = box
    edges = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    name, gap = min(edges.items(), key=lambda item: item[1])
    if gap != 0:
        return None
    return name


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def signal_table(units, die, pins):
    by_side = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            sys.exit(f"pin map: signal pin {name} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = side(box, die)
        if edge is None:
            sys.exit(f"pin map: signal pin {name} does not touch the die edge")
        layer, x0, y0, x1, y1 = box
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        size = f"{um(x1 - x0, units)} x {um(y1 - y0, units)}"
        by_side[edge].append((along, name, pin["direction"].lower(), layer, size))

    lines = []
    for edge, start in (("west", "south"), ("east", "south"), ("north", "west"), ("south", "west")):
        rows = sorted(by_side.pop(edge, []))
        if not rows:
            continue
        axis = "y" if edge in ("west", "east") else "x"
        lines += [
            f"{edge.capitalize()} edge",
            "~" * len(f"{edge} edge"),
            "",
            f"{len(rows)} pins, numbered from the {start} end.",
            "",
        ]
        lines += table(
            ["order", "pin", "direction", "layer", f"centre {axis} (um)", "shape (um)"],
            [[order, f"``{name}``", direction, layer, um(along, units), size]
             for order, (along, name, direction, layer, size) in enumerate(rows, 1)])
        lines.append("")
    if by_side:
        sys.exit(f"pin map: pins on no known edge: {sorted(by_side)}")
    return lines


def supply_table(units, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {box[0] for box in pin["boxes"]}
        widths = {box[3] - box[1] for box in pin["boxes"]}
        if len(layers) != 1 or len(widths) != 1:
            sys.exit(f"pin map: supply pin {name} has shapes on {sorted(layers)} of widths {sorted(widths)}")
        if any(box[3] - box[1] >= box[4] - box[2] for box in pin["boxes"]):
            sys.exit(f"pin map: supply pin {name} has a shape that is not a vertical strap")
        centres = sorted({box[1] + box[3] for box in pin["boxes"]})
        steps = {right - left for left, right in zip(centres, centres[1:])}
        if len(steps) > 1:
            sys.exit(f"pin map: the straps of {name} are not on one pitch")
        pitch = um(steps.pop() / 2, units) if steps else "-"
        rows.append([name, layers.pop(), len(centres), um(centres[0] / 2, units), um(centres[-1] / 2, units),
                     pitch, um(widths.pop(), units), len(pin["boxes"])])
    lines = ["Supply pins", "~~~~~~~~~~~", ""]
    lines += table(["net", "layer", "straps", "first x (um)", "last x (um)", "pitch (um)", "width (um)", "pieces"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin map of a routed DEF, as reStructuredText tables")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", help="the tables (not written when only comparing)")
    parser.add_argument("--same-as", action="append", default=[],
                        help="another DEF whose outline and pins must equal those of --def")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_path)
    failed = False
    for other_path in arguments.same_as:
        other = read_pins(other_path)
        if other == (units, die, pins):
            print(f"pin map: {other_path} has the outline and the {len(pins)} pins of {arguments.def_path}")
            continue
        failed = True
        if other[:2] != (units, die):
            print(f"pin map: {other_path} differs in units or outline")
        other_pins = other[2]
        for name in sorted(set(pins) | set(other_pins)):
            if pins.get(name) != other_pins.get(name):
                print(f"pin map: {other_path} differs at pin {name}")
    if failed:
        sys.exit(1)

    if arguments.out:
        lines = [
            f".. Generated by scripts/pin_map.py from {arguments.def_path} (make {arguments.out}). Do not edit.",
            "",
            f"Die {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um, origin at the lower left.",
            "",
        ]
        lines += signal_table(units, die, pins)
        lines += supply_table(units, pins)
        with open(arguments.out, "w") as file:
            file.write("\n".join(lines))
        print(f"pin map: {len(pins)} pins written to {arguments.out}")


if __name__ == "__main__":
    main()
