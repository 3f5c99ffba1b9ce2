#!/usr/bin/env python3
"""Demand against capacity of a global route, across the floorplan's channels, gap and spine."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import defaultdict

HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
# the routing stage's layer adjustments (flow/route.tcl)
ADJUSTMENT = {"met1": 0.30, "met2": 0.30, "met3": 0.10, "met4": 0.10}


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer in ADJUSTMENT:
            pitches[layer] = float(words[1])
    missing = set(ADJUSTMENT) - set(pitches)
    if missing:
        sys.exit(f"route_demand: no pitch for {sorted(missing)} in {path}")
    return pitches


def read_guides(path, dbu):
    guides = []
    net = None
    inside = False
    count = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            inside = True
        elif words == [")"]:
            inside = False
            net = None
        elif inside and len(words) == 5:
            x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
            guides.append((net, words[4], x0, y0, x1, y1))
        elif not inside and len(words) == 1:
            net = words[0]
            count += 1
        else:
            sys.exit(f"route_demand: {path}:{number}: unparsed line {line.strip()!r}")
    if not guides:
        sys.exit(f"route_demand: no guides in {path}")
    return guides, count


def crossings(guides, layers, axis, position, low, high):
    """Nets on each layer whose guides cross the gcell boundary at position (x for axis 0, y for 1) between low
    and high."""
    nets = defaultdict(set)
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in layers:
            continue
        if axis == 0 and x0 < position < x1 and y1 > low and y0 < high:
            nets[layer].add(net)
        elif axis == 1 and y0 < position < y1 and x1 > low and x0 < high:
            nets[layer].add(net)
    return {layer: len(nets[layer]) for layer in layers}


def capacity(pitches, layers, span):
    return {layer: span / pitches[layer] * (1.0 - ADJUSTMENT[layer]) for layer in layers}


def line(name, demand, supply):
    total = sum(demand.values())
    room = sum(supply.values())
    layers = " ".join(f"{layer} {demand[layer]}/{supply[layer]:.0f}" for layer in sorted(demand))
    return f"{name:34s} {total:5d} of {room:6.0f} ({100.0 * total / room:5.1f}%)  {layers}"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    # blue below half, through green and yellow, red at or over capacity
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def draw_map(path, guides, plan, pitches, gcell):
    """Each gcell coloured by the fullest edge of its own, over the layers, as global routing counts them."""
    die = plan["die"]
    columns = int(die[2] // gcell) + 1
    rows = int(die[3] // gcell) + 1
    usage = {layer: defaultdict(int) for layer in ADJUSTMENT}
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in usage:
            continue
        c0, c1 = int(round(x0 / gcell)), int(round(x1 / gcell))
        r0, r1 = int(round(y0 / gcell)), int(round(y1 / gcell))
        if layer in HORIZONTAL:
            for row in range(r0, r1):
                for column in range(c0, c1 - 1):
                    usage[layer][(row, column)] += 1
        else:
            for column in range(c0, c1):
                for row in range(r0, r1 - 1):
                    usage[layer][(row, column)] += 1
    supply = {layer: gcell / pitches[layer] * (1.0 - ADJUSTMENT[layer]) for layer in ADJUSTMENT}
    macros = []
    for macro in plan["macros"]:
        width, height = (683.1, 416.5) if "linebuf" in macro["name"] else (479.78, 397.5)
        macros.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))
    scale = 2
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            cx, cy = (column + 0.5) * gcell, (row + 0.5) * gcell
            if any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in macros):
                rgb = (110, 110, 110)
            else:
                ratio = max(usage[layer][(row, column)] / supply[layer] for layer in ADJUSTMENT)
                worst = max(worst, ratio)
                rgb = colour(ratio)
            for dy in range(scale):
                y = (rows - 1 - row) * scale + dy
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(path, pixels, width, height)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's record of its settings")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--gcell", type=float, default=6.9, help="the global route's gcell (um)")
    parser.add_argument("--map", help="PNG of each gcell's fullest edge against its adjusted capacity")
    args = parser.parse_args()

    pitches = read_pitches(args.tech_lef)
    plan = json.load(open(args.plan))
    guides, nets = read_guides(args.guide, args.dbu)
    print(f"route_demand: {nets} nets, {len(guides)} guides")

    # macro rows by edge
    boxes = []
    for macro in plan["macros"]:
        width, height = (683.1, 416.5) if "linebuf" in macro["name"] else (479.78, 397.5)
        boxes.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height, macro["name"]))
    core = plan["core"]
    middle = (core[1] + core[3]) / 2
    north = sorted(box for box in boxes if box[1] > middle)
    south = sorted(box for box in boxes if box[1] <= middle)
    if len(north) != 5 or len(south) != 5:
        sys.exit(f"route_demand: {len(north)} macros in the north row and {len(south)} in the south, five each expected")

    # vertical traffic across each row's channels and the gap, at the macros' common mid-height
    print("across the macro rows (vertical layers):")
    for row_name, row in (("north", north), ("south", south)):
        for left, right in zip(row, row[1:]):
            y = round((max(left[1], right[1]) + min(left[3], right[3])) / 2 / args.gcell) * args.gcell
            span = right[0] - left[2]
            kind = "gap" if right[0] - left[2] > 100 else "channel"
            demand = crossings(guides, VERTICAL, 1, y, left[2], right[0])
            name = f"{row_name} {kind} {left[4].split('.')[1]}-{right[4].split('.')[1]} {span:.0f} um"
            print("  " + line(name, demand, capacity(pitches, VERTICAL, span)))

    # horizontal traffic along the spine, every 200 um
    spine_y0 = max(box[3] for box in south)
    spine_y1 = min(box[1] for box in north)
    span = spine_y1 - spine_y0
    gap_x0 = plan["gap"][0]
    print(f"along the spine, {spine_y0:.1f} to {spine_y1:.1f} um (horizontal layers):")
    met3 = []
    for x in range(200, int(core[2]), 200):
        x = round(x / args.gcell) * args.gcell
        demand = crossings(guides, HORIZONTAL, 0, x, spine_y0, spine_y1)
        supply = capacity(pitches, HORIZONTAL, span)
        if x < gap_x0:
            met3.append(demand["met3"] / (span / pitches["met3"]))
        print("  " + line(f"x = {x:.1f} um", demand, supply))
    if met3:
        print(f"met3 in the spine west of the gap: {100 * max(met3):.1f}% of its tracks at most, "
              f"{100 * sum(met3) / len(met3):.1f}% on average")
    if args.map:
        worst = draw_map(args.map, guides, plan, pitches, args.gcell)
        print(f"map: {args.map}, worst bin at {100 * worst:.0f}% of its adjusted capacity")


if __name__ == "__main__":
    main()
