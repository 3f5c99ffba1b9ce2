#!/usr/bin/env python3
"""Takes the touched nets' entries, with their new wiring, from the scratch session's DEF into the
patched DEF of the grade, and leaves every other line as it is."""

import argparse
import re
import sys


def net_entries(text):
    """The NETS section split into its entries, keyed by net name, and the text around it."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise ValueError("no NETS section")
    entries = re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M)
    if "".join(entries) != match.group(2):
        raise ValueError("NETS section not understood")
    keyed = {}
    for entry in entries:
        keyed[entry.split()[1].replace("\\", "")] = entry
    return match, entries, keyed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the patched DEF, touched nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    base_match, entries, base_keyed = net_entries(base)
    _, _, routed_keyed = net_entries(routed)

    missing = [name for name in names if name not in routed_keyed or name not in base_keyed]
    if missing:
        print(f"splice: FAIL, {len(missing)} touched nets missing, such as {missing[0]}")
        sys.exit(1)
    # The held nets appear in the scratch DEF too, as special nets without wires in this section.
    unrouted = [name for name in names if "+ ROUTED" not in routed_keyed[name]
                and len(re.findall(r"\( \S+ \S+ \)", routed_keyed[name].split("+")[0])) > 1]
    if unrouted:
        print(f"splice: FAIL, {len(unrouted)} touched nets have pins but no wires, such as {unrouted[0]}")
        sys.exit(1)

    wanted = set(names)
    spliced = [routed_keyed[entry.split()[1].replace("\\", "")] if entry.split()[1].replace("\\", "") in wanted
               else entry for entry in entries]
    section = f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n"
    with open(args.out, "w") as out:
        out.write(base[:base_match.start()] + section + base[base_match.end():])
    print(f"splice: {len(names)} nets taken from the scratch session, {len(entries) - len(names)} kept")


if __name__ == "__main__":
    main()
