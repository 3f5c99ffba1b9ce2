#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from gds import METALS, PIN_DATATYPE, DRAWING_DATATYPE, technology  # noqa: E402

# least area of a hole in each routing metal (m1.7, m2.7, m3.7, m4.7), um2
LEAST_HOLE = {"met1": 0.14, "met2": 0.14, "met3": 0.2, "met4": 0.2}
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(met\d)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"(?:\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\))?")


def net_segments(def_file):
    """Each net's wire segments by layer, as DEF coordinates."""
    text = def_file.read_text()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"metal holes: FAIL, no NETS section in {def_file}")
    nets = {}
    for block in text[start:end].split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        for segment in SEGMENT.finditer(block):
            x1, y1 = int(segment.group(2)), int(segment.group(3))
            x2 = x1 if segment.group(4) in (None, "*") else int(segment.group(4))
            y2 = y1 if segment.group(5) in (None, "*") else int(segment.group(5))
            nets.setdefault(name.group(1), []).append((segment.group(1), min(x1, x2), min(y1, y2),
                                                       max(x1, x2), max(y1, y2)))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the technology's copy")
    parser.add_argument("--nets", required=True, type=pathlib.Path, help="the nets around each hole, one a line")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    if args.nets.exists():
        args.nets.unlink()
    tech = technology(args.lyt, args.lef, args.work / "holes.lyt")
    layout = db.Layout()
    layout.read(str(args.def_file), tech.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal holes: FAIL, no cell {args.top} in {args.def_file}")

    # the top's wires and vias only
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    scale = 1000.0 / layout.dbu / 1000.0

    holes = []
    for name, least in LEAST_HOLE.items():
        region = db.Region()
        for datatype in (DRAWING_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(METALS[name], datatype)
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
        if region.is_empty():
            sys.exit(f"metal holes: FAIL, no {name} wires in {args.def_file}")
        count = 0
        for polygon in region.merged().holes().each():
            area = polygon.area() * layout.dbu * layout.dbu
            if area < least:
                box = polygon.bbox()
                holes.append((name, area, [value * layout.dbu for value in (box.left, box.bottom, box.right,
                                                                               box.top)]))
                count += 1
        print(f"metal holes: {name}, {count} holes under {least} um2")

    nets = net_segments(args.def_file) if holes else {}
    around = set()
    for name, area, (left, bottom, right, top_edge) in holes:
        reach = 0.3
        found = sorted(net for net, segments in nets.items()
                       if any(layer == name and x1 / 1000.0 <= right + reach and x2 / 1000.0 >= left - reach
                              and y1 / 1000.0 <= top_edge + reach and y2 / 1000.0 >= bottom - reach
                              for layer, x1, y1, x2, y2 in segments))
        print(f"metal holes: {name} hole of {area:.3f} um2 at ({left:.3f}, {bottom:.3f}) to "
              f"({right:.3f}, {top_edge:.3f}), nets {' '.join(found) or 'none found'}")
        if not found:
            sys.exit("metal holes: FAIL, a hole with no net around it")
        around.update(found)
    args.nets.write_text("".join(f"{net}\n" for net in sorted(around)))
    print(f"metal holes: {len(holes)} holes, {len(around)} nets around them")


if __name__ == "__main__":
    main()
