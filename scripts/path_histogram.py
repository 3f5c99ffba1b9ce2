#!/usr/bin/env python3
"""Histogram of failing and near-failing setup paths by unit and pipeline stage.

Reads the endpoint list that flow/endpoints.tcl writes (slack, start pin, end pin; the worst
path to each endpoint) and counts the endpoints in slack bins, first by the endpoint register's
unit and pipeline stage (the _sN of its name), then by register pair (start and end register
names without their bit and cell suffixes). Any line it cannot read stops it with an error.
"""
import argparse
import collections
import re
import sys

STAGE = re.compile(r"_s(\d+)(?:_|\b|\[|\$)")


def register(pin):
    """u_coef.sg_s8[11]$_DFF_P_/Q -> u_coef.sg_s8; a port stays as it is, without its bit."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def unit_and_stage(name):
    if "." not in name:
        return "(port)", "-"
    unit = name.split(".", 1)[0]
    found = STAGE.search(name + "_")
    return unit, (f"s{found.group(1)}" if found else "-")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="the list that flow/endpoints.tcl wrote")
    parser.add_argument("--bins", default="0,0.25,0.5,1.0",
                        help="upper edges of the slack bins in ns, the first for failing paths")
    parser.add_argument("--pairs", type=int, default=25, help="register pairs listed")
    args = parser.parse_args()
    edges = [float(edge) for edge in args.bins.split(",")]

    header, paths = [], []
    with open(args.endpoints) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_histogram: {args.endpoints}:{number}: cannot read '{line}'")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"path_histogram: {args.endpoints}:{number}: no slack in '{line}'")
            paths.append((slack, register(fields[1]), register(fields[2])))
    if not header:
        sys.exit(f"path_histogram: {args.endpoints} has no header, so it was not written whole")

    def bin_of(slack):
        for index, edge in enumerate(edges):
            if slack < edge:
                return index
        return None

    labels = [f"< {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])]
    groups = collections.defaultdict(lambda: [0] * len(edges))
    worst = {}
    pairs = collections.defaultdict(lambda: [0, None])
    for slack, start, end in paths:
        index = bin_of(slack)
        if index is None:
            continue
        key = unit_and_stage(end)
        groups[key][index] += 1
        worst[key] = min(worst.get(key, slack), slack)
        pair = pairs[(start, end)]
        pair[0] += 1
        pair[1] = slack if pair[1] is None else min(pair[1], slack)

    for line in header:
        print(line)
    print(f"{len(paths)} endpoints read; slack bins in ns: " + ", ".join(labels))
    print()
    print(f"{'unit':<12} {'stage':<6} " + " ".join(f"{label:>10}" for label in labels) + f" {'worst':>8}")
    for key in sorted(groups, key=lambda key: worst[key]):
        unit, stage = key
        print(f"{unit:<12} {stage:<6} " + " ".join(f"{count:>10}" for count in groups[key]) + f" {worst[key]:>8.3f}")
    totals = [sum(counts[index] for counts in groups.values()) for index in range(len(edges))]
    print(f"{'all':<12} {'':<6} " + " ".join(f"{count:>10}" for count in totals))
    print()
    print(f"worst register pairs (endpoints under {edges[-1]:g} ns, worst slack):")
    ranked = sorted(pairs.items(), key=lambda item: item[1][1])[:args.pairs]
    for (start, end), (count, slack) in ranked:
        print(f"  {slack:>7.3f} {count:>4}  {start} -> {end}")


if __name__ == "__main__":
    main()
