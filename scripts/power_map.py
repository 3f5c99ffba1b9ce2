#!/usr/bin/env python3
"""Power density of a layout, from its per-instance power table, as a PNG picture.

Each instance's power is spread evenly over its outline in the DEF, the SRAMs with the power that
the limits add to each. The colour runs from black through blue, red and yellow to white at the
top of the scale, which is printed, and a bar of the scale is drawn along the bottom.
"""
import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown import read_table, TableError

SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
RAMP = [(0.0, (0, 0, 0)), (0.25, (30, 40, 200)), (0.5, (210, 30, 40)), (0.75, (250, 200, 30)), (1.0, (255, 255, 255))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, default=0.0)
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    parser.add_argument("--tile", type=int, default=4, help="pixels a side over which density is averaged")
    parser.add_argument("--top", type=float, default=0.0, help="mW/mm2 at the top of the scale, else the largest")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        table = read_table(args.instances)
    except (OSError, TableError) as error:
        print(f"power_map: FAIL, {error}", file=sys.stderr)
        return 1

    sizes = {}
    for path in args.lef:
        for name, body in SIZE.findall(open(path).read()):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units
           for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pitch = args.um_per_pixel
    width = int((die[2] - die[0]) / pitch + 0.999)
    height = int((die[3] - die[1]) / pitch + 0.999)
    grid = [[0.0] * width for _ in range(height)]

    placed = 0
    for name, master, x, y, orient in COMPONENT.findall(text):
        name = name.replace("\\", "")
        if name not in table:
            continue
        if master not in sizes:
            print(f"power_map: FAIL, no LEF gives the size of {master}", file=sys.stderr)
            return 1
        cell, internal, switching, leakage = table[name]
        power = (internal + switching + leakage) * 1e3
        if master.startswith("sky130_sram_"):
            power += args.macro_mw
        across, up = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            across, up = up, across
        left = (int(x) / units - die[0]) / pitch
        bottom = (int(y) / units - die[1]) / pitch
        columns = range(int(left), min(width, int(left + across / pitch) + 1))
        rows = range(int(bottom), min(height, int(bottom + up / pitch) + 1))
        share = power / (len(columns) * len(rows))
        for row in rows:
            for column in columns:
                grid[row][column] += share
        placed += 1
    if placed != len(table):
        print(f"power_map: FAIL, {len(table) - placed} rows of the table have no place in the DEF", file=sys.stderr)
        return 1

    # density over tiles of a few pixels, drawn at the pixels' scale
    tile = args.tile
    area = (tile * pitch) ** 2 * 1e-6
    density = [[0.0] * width for _ in range(height)]
    for top_row in range(0, height, tile):
        for left in range(0, width, tile):
            cells = [(row, column) for row in range(top_row, min(height, top_row + tile))
                     for column in range(left, min(width, left + tile))]
            value = sum(grid[row][column] for row, column in cells) / (area * len(cells) / tile ** 2)
            for row, column in cells:
                density[row][column] = value
    top = args.top or max(max(row) for row in density)
    bar = 6
    rows = []
    for row in reversed(density):
        rows.append([channel for value in row for channel in colour(value / top)])
    for _ in range(bar):
        rows.append([channel for column in range(width) for channel in colour(column / (width - 1))])
    write_png(args.out, width, height + bar, rows)
    total = sum(sum(row) for row in grid)
    print(f"power_map: {placed} instances, {total:.2f} mW over {width} x {height} pixels of {pitch:g} um, "
          f"density over {tile * pitch:g} um tiles up to {max(max(row) for row in density):.0f} mW/mm2, "
          f"scale 0 to {top:.0f} mW/mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
