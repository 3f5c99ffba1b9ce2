#!/usr/bin/env python3
"""Gives the flops of an ECO netlist the names of the RTL registers that they hold, as a register
correspondence for the equivalence script.

The map has one line a flop: its instance in the ECO netlist and the RTL register that it holds.
Each register's flop and output net are named as the synthesis of the RTL names them, found in
that netlist by the register's name on a flop's Q. A register that synthesis lacks, a flop that
the ECO netlist lacks, a flop or register named twice in the map and a name that the ECO netlist
already uses all fail."""

import argparse
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(reason):
    print(f"map registers: FAIL, {reason}")
    sys.exit(1)


def token(name):
    """A pattern for a name as a netlist writes it: escaped and ended by a space, or plain."""
    escaped = re.escape("\\" + name) + r"(?=\s)"
    if SIMPLE.match(name):
        return rf"(?:{escaped}|(?<![\w$\\]){re.escape(name)}(?![\w$]))"
    return escaped


def flop_of(text, register):
    """The instance whose Q is the register's net, in a netlist from synthesis."""
    pattern = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\((?:(?!;).)*?\.Q\(\s*" + token(register) + r"\s*\)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        fail(f"synthesis has no flop whose Q is {register}")
    return match.group(1).lstrip("\\")


def q_net(text, instance):
    pattern = re.compile(r"^\s*\w+\s+" + token(instance) + r"\s*\((?:(?!;).)*?\.Q\(\s*(\\\S+|\w+)\s*\)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        fail(f"the ECO netlist has no flop {instance} with a Q")
    return match.group(1).lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="lines of 'ECO flop' 'RTL register'")
    parser.add_argument("--synthesis", required=True, help="the RTL's netlist from synthesis")
    parser.add_argument("--netlist", required=True, help="the ECO netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synthesis = open(args.synthesis).read()
    text = open(args.netlist).read()
    entries = [line.split() for line in open(args.map) if line.strip()]
    if not entries or any(len(entry) != 2 for entry in entries):
        fail(f"{args.map} is empty or has a line that is not a flop and a register")
    for column, what in ((0, "flop"), (1, "register")):
        names = [entry[column] for entry in entries]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            fail(f"the map names a {what} twice: {', '.join(twice)}")
    renames = []
    for flop, register in entries:
        new_flop = flop_of(synthesis, register)
        old_net = q_net(text, flop)
        renames.append((flop, new_flop))
        renames.append((old_net, register))
    olds = {old for old, _ in renames}
    for old, new in renames:
        if new not in olds and re.search(token(new), text):
            fail(f"the ECO netlist already has a name {new}")
    # all at once, so that one rename can't take another's result
    pattern = re.compile("|".join(f"(?P<n{index}>{token(old)})" for index, (old, _) in enumerate(renames)))
    count = [0]

    def replace(match):
        count[0] += 1
        # an escaped name keeps the space that ends it, and a plain one gains one
        end = "" if match.group(0).startswith("\\") else " "
        return "\\" + renames[int(match.lastgroup[1:])][1] + end

    text = pattern.sub(replace, text)
    open(args.out, "w").write(text)
    print(f"map registers: {len(entries)} flops named as their registers, {count[0]} names replaced")


if __name__ == "__main__":
    main()
