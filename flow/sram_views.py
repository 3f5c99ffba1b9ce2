#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The kit's Liberty sets 0.04 ns on the address and mask pins, which no cell meets at the slow
# corner, so repair stops on it. The copy drops that limit and the constraints set one instead.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)

# The LEF gives no gate area, so the antenna check sees no gate behind the pins and the router
# leaves long wires into them unprotected.
INPUT_PIN = re.compile(r"^(\s*DIRECTION INPUT ;\s*\n)", re.M)
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"

# The abstract wraps the supply rings in a met4 obstruction frame that the drawn layout does not
# have, so the rings could only be reached from met5. Along the south and north edges, where the
# rings run on met3, the copy cuts the met4 obstruction back to the drawn met4 in a band reaching
# a micron past the inner ring, so that the block's met4 straps can cross the outer ring and land
# on either one with vias.
RING_NETS = ("vccd1", "vssd1")
RING_LAYER = "met3"
CUT_LAYER = "met4"
CUT_GDS_LAYER = (71, 20)
CUT_MARGIN = 1.0
MACRO_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
PIN_BLOCK = re.compile(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*\n", re.M | re.S)
OBS_BLOCK = re.compile(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", re.M | re.S)
LAYER_LINE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT_LINE = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def liberty(source, target):
    text, count = SLEW_LIMIT.subn("", source.read_text())
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns slew limit found")
    target.write_text(text)
    return count


def rectangles(body):
    layer = None
    for line in body.splitlines():
        if match := LAYER_LINE.match(line):
            layer = match.group(1)
        elif match := RECT_LINE.match(line):
            yield layer, db.DBox(*(float(value) for value in match.groups()))


def ring_bands(text, source):
    width, height = (float(value) for value in MACRO_SIZE.search(text).groups())
    depth = 0.0
    for name, body in PIN_BLOCK.findall(text):
        if name not in RING_NETS:
            continue
        for layer, box in rectangles(body):
            if layer == RING_LAYER and box.width() > box.height():
                depth = max(depth, min(box.top, height - box.bottom))
    if depth == 0.0:
        sys.exit(f"{source}: no {RING_LAYER} ring segment found")
    depth += CUT_MARGIN
    return db.DBox(0, 0, width, depth), db.DBox(0, height - depth, width, height)


def cut_obstruction(text, source, gds):
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(source.stem)
    if cell is None:
        sys.exit(f"{gds}: no cell {source.stem}")
    scale = db.CplxTrans(layout.dbu).inverted()
    drawn = db.Region(cell.begin_shapes_rec(layout.layer(*CUT_GDS_LAYER))).merged()
    bands = db.Region()
    for band in ring_bands(text, source):
        bands.insert(scale * band)

    match = OBS_BLOCK.search(text)
    indent = match.group(1)
    kept = []
    cut = db.Region()
    for layer, box in rectangles(match.group(2)):
        if layer == CUT_LAYER:
            cut.insert(scale * box)
        else:
            kept.append((layer, box))
    if cut.is_empty():
        sys.exit(f"{source}: no {CUT_LAYER} obstruction found")
    cut = (cut - bands) + (cut & bands & drawn)
    boxes = [shape.bbox() for shape in cut.merged().decompose_trapezoids_to_region().each()]

    lines = [f"{indent}OBS\n"]
    layer = None
    for name, box in kept + [(CUT_LAYER, scale.inverted() * box) for box in boxes]:
        if name != layer:
            lines.append(f"{indent}LAYER  {name} ;\n")
            layer = name
        lines.append(f"{indent}   RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;\n")
    lines.append(f"{indent}END\n")
    return text[:match.start()] + "".join(lines) + text[match.end():], len(boxes)


def lef(source, gds, target):
    text, count = INPUT_PIN.subn(lambda match: match.group(1) + GATE_AREA, source.read_text())
    if count == 0:
        sys.exit(f"{source}: no input pin found")
    text, boxes = cut_obstruction(text, source, gds)
    target.write_text(text)
    return count, boxes


def main():
    parser = argparse.ArgumentParser(description="run-time views of the SRAM macros")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="sky130_sram_macros folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        removed = liberty(args.kit / "lib" / f"{macro}_TT_1p8V_25C.lib", args.out / f"{macro}.lib")
        pins, boxes = lef(args.kit / "lef" / f"{macro}.lef", args.kit / "gds" / f"{macro}.gds",
                          args.out / f"{macro}.lef")
        print(f"{macro}: {removed} slew limits removed, gate area on {pins} input pins, "
              f"{boxes} {CUT_LAYER} obstructions after the ring cut")


if __name__ == "__main__":
    main()
