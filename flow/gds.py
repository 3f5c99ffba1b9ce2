#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
FILL_DATATYPE = 28


def technology(platform_lyt, lefs, target):
    """Run-time copy of the platform's technology, with this design's LEFs and the fill layers."""
    text = platform_lyt.read_text()

    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read with the wrong ones
    # loses its vias with a warning only, so the copy names them by absolute path.
    files = "".join(f"<lef-files>{lef.resolve()}</lef-files>" for lef in lefs)
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", files, text, count=1)
    if count != 1:
        sys.exit(f"{platform_lyt}: no lef-files entry")

    # The platform maps no fill layers, so DEF fill would land on layers of KLayout's choosing.
    fills = ";".join(f"'{name}.FILL : {number}/{FILL_DATATYPE}'" for name, number in METALS.items())
    text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\()", r"\g<1>" + fills + ";", text, count=1,
                          flags=re.S)
    if count != 1:
        sys.exit(f"{platform_lyt}: no LEF/DEF layer map")

    target.write_text(text)
    tech = db.Technology()
    tech.load(str(target))
    return tech


def main():
    parser = argparse.ArgumentParser(description="GDS of a routed DEF with the cells' and macros' layouts")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, type=pathlib.Path, help="the platform's KLayout technology")
    parser.add_argument("--lef", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--gds", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.parent.mkdir(parents=True, exist_ok=True)
    tech = technology(args.lyt, args.lef, args.out.with_suffix(".lyt"))

    # DEF with the LEF views, then every cell but the top and its vias emptied and read again
    # from the GDS files
    merged = db.Layout()
    merged.read(str(args.def_file), tech.load_layout_options)
    top_index = merged.cell(args.top).cell_index()
    for cell in merged.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        merged.read(str(gds))

    layout = db.Layout()
    layout.dbu = merged.dbu
    top = layout.create_cell(args.top)
    top.copy_tree(merged.cell(args.top))

    errors = 0
    for cell in layout.each_cell():
        if cell.is_empty():
            print(f"error: {cell.name} has no layout in the GDS files")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1

    # Pin shapes are copied to the drawing datatype, or a wire of the chip that ends on a pin
    # alone would not join it.
    for name, number in METALS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(target).insert(top.shapes(source))
        print(f"{name}: {top.shapes(source).size()} pin shapes copied to {number}/{DRAWING_DATATYPE}")

    fills = sum(top.shapes(index).size() for index in layout.layer_indexes()
                if layout.get_info(index).datatype == FILL_DATATYPE)
    print(f"fill shapes: {fills}")
    print(f"instances: {top.child_instances()}, cells: {layout.cells()}")

    if errors:
        sys.exit(f"{errors} error(s), no GDS written")
    layout.write(str(args.out))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
