#!/usr/bin/env python3
"""Writes a copy of RTL files in which every module they define takes a prefix, so that two versions
of the block can be elaborated side by side. Cells and SRAM macros that they only instantiate keep
their names."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        if not path.is_file():
            sys.exit(f"prefix_modules: {path} not found")
        texts[path] = path.read_text()

    names = set()
    for path, text in texts.items():
        found = MODULE.findall(text)
        if not found:
            sys.exit(f"prefix_modules: {path} defines no module")
        names.update(found)

    # longest first, so that no name is rewritten inside a longer one
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")

    args.out.mkdir(parents=True, exist_ok=True)
    written = set()
    for path, text in texts.items():
        target = args.out / path.name
        if target in written:
            sys.exit(f"prefix_modules: two inputs named {path.name}")
        written.add(target)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))

    print(f"prefix_modules: {len(names)} modules renamed with {args.prefix} in {len(written)} files under {args.out}")


if __name__ == "__main__":
    main()
