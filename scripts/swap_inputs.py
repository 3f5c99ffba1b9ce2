#!/usr/bin/env python3
"""Writes a copy of a netlist in which two cells' nets on one pin are swapped: a bad input for the
checks that must find it. Fails unless both cells are found with that pin once each."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs=2, required=True)
    parser.add_argument("--pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = []
    for cell in args.cells:
        name = re.escape(cell) if re.match(r"^[A-Za-z_][\w$]*$", cell) else re.escape("\\" + cell) + r"\s"
        pattern = re.compile(r"(^\s*\w+\s+" + name + r"\s*\((?:(?!;).)*?\." + args.pin + r"\()\s*(\\\S+\s|[^()\s]+)\s*(\))",
                             re.S | re.M)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            print(f"swap inputs: FAIL, {cell} with pin {args.pin} found {len(matches)} times")
            sys.exit(1)
        found.append(matches[0])
    first, second = found
    spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
    for start, end, net in reversed(spans):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"swap inputs: {args.cells[0]}/{args.pin} now on {second.group(2).strip()}, "
          f"{args.cells[1]}/{args.pin} on {first.group(2).strip()}")


if __name__ == "__main__":
    main()
