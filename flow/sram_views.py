#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The kit's Liberty sets 0.04 ns on the address and mask pins, which no cell meets at the slow
# corner, so repair stops on it. The copy drops that limit and the constraints set one instead.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)

# The LEF gives no gate area, so the antenna check sees no gate behind the pins and the router
# leaves long wires into them unprotected.
INPUT_PIN = re.compile(r"^(\s*DIRECTION INPUT ;\s*\n)", re.M)
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty(source, target):
    text, count = SLEW_LIMIT.subn("", source.read_text())
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns slew limit found")
    target.write_text(text)
    return count


def lef(source, target):
    text, count = INPUT_PIN.subn(lambda match: match.group(1) + GATE_AREA, source.read_text())
    if count == 0:
        sys.exit(f"{source}: no input pin found")
    target.write_text(text)
    return count


def main():
    parser = argparse.ArgumentParser(description="run-time views of the SRAM macros")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="sky130_sram_macros folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        removed = liberty(args.kit / "lib" / f"{macro}_TT_1p8V_25C.lib", args.out / f"{macro}.lib")
        pins = lef(args.kit / "lef" / f"{macro}.lef", args.out / f"{macro}.lef")
        print(f"{macro}: {removed} slew limits removed, gate area on {pins} input pins")


if __name__ == "__main__":
    main()
