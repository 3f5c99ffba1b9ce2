#!/usr/bin/env python3
"""Copies a SPEF file without the nets that a change touches, so that a timer which reads it keeps
its own estimate for those nets and the extracted parasitics for every other one.

Fails when a named net is neither in the file nor a new net of the change, so that a wrong list is
not taken for a small change."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--exclude", required=True, help="file of net names, one a line")
    parser.add_argument("--new", default=None, help="file of the change's new net names, which the SPEF lacks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    exclude = {line.split()[0].replace("\\", "") for line in open(args.exclude) if line.strip()}
    new = {line.split()[0].replace("\\", "") for line in open(args.new) if line.strip()} if args.new else set()
    names = {}
    dropped = set()
    kept = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                index = line.split()[1]
                name = names.get(index, index).replace("\\", "")
                skipping = name in exclude
                if skipping:
                    dropped.add(name)
                else:
                    kept += 1
            elif section == "map":
                match = re.match(r"^(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = sorted(exclude - dropped - new)
    if missing:
        print(f"spef filter: FAIL, {len(missing)} named nets are not in the file, such as {missing[:5]}")
        sys.exit(1)
    print(f"spef filter: {len(dropped)} nets left out, {kept} kept")


if __name__ == "__main__":
    main()
