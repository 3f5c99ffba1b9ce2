#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

import netlist as gates

CHAINS = 8
PLAN = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops", re.M)
SRAM = re.compile(r"^sky130_sram_\w+$")
SRAM_OUTPUTS = {"dout0", "dout1"}
SRAM_CLOCKS = {"clk0", "clk1"}
DATA_PINS = ("D", "DE")
NON_SCAN = re.compile(r"^sky130_fd_sc_hd__(e?df\w*|dl[xr]\w*|dlclkp)_\d+$")
HEADER = re.compile(r"^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] clock (\w+) edge (\w+) length (\d+)$")


def read_view(path):
    """Chains, masked flops and the unobserved count of a view; raises ValueError on any line not understood."""
    chains = {}
    masked = []
    unobserved = None
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        where = f"{path} line {number}"
        if not line or line.startswith("#"):
            continue
        if current is not None:
            if line == "end":
                if len(current["flops"]) != current["length"]:
                    raise ValueError(f"{where}: chain {current['chain']} has length {current['length']} "
                                     f"and {len(current['flops'])} flop lines")
                current = None
            elif " " in line:
                raise ValueError(f"{where}: not a flop name: {line}")
            else:
                current["flops"].append(line)
            continue
        header = HEADER.match(line)
        if header:
            chain, first, last = (int(value) for value in header.groups()[:3])
            if first != chain or last != chain or chain in chains:
                raise ValueError(f"{where}: chain {chain} is repeated or has the ports of another chain")
            current = {"chain": chain, "clock": header.group(4), "edge": header.group(5),
                       "length": int(header.group(6)), "flops": []}
            chains[chain] = current
        elif line.startswith("masked ") and len(line.split()) == 2:
            masked.append(line.split()[1])
        elif re.fullmatch(r"unobserved \d+", line) and unobserved is None:
            unobserved = int(line.split()[1])
        else:
            raise ValueError(f"{where}: not understood: {line}")
    if current is not None:
        raise ValueError(f"{path}: chain {current['chain']} has no end line")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    if unobserved is None:
        raise ValueError(f"{path}: no unobserved line")
    return chains, masked, unobserved


def cone_reaches_sram(net, design, directions, memo):
    """Whether a net's combinational fan-in holds an SRAM output."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo and not expanded:
            continue
        driver = design.driver(current)
        if driver is None:
            memo[current] = False
            continue
        name, pin = driver
        master = design.master[name]
        if SRAM.match(master):
            memo[current] = pin in SRAM_OUTPUTS
            continue
        if design.is_sequential(name, directions):
            memo[current] = False
            continue
        sources = design.inputs_of(name, directions)
        if expanded:
            memo[current] = any(memo.get(source, False) for source in sources)
            continue
        memo[current] = False
        stack.append((current, True))
        stack.extend((source, False) for source in sources if source not in memo)
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--plan", required=True, help="log of the stitch step")
    parser.add_argument("--added", action="append", default=[], metavar="PATTERN:COUNT",
                        help="flops that a later change chained in, by name pattern and count")
    parser.add_argument("--read-data", action="append", required=True, metavar="PATTERN",
                        help="name pattern of the SRAM read-data registers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    plan = {int(chain): (clock, int(count)) for chain, clock, count in PLAN.findall(open(arguments.plan).read())}
    if sorted(plan) != list(range(CHAINS)):
        sys.exit(f"scan view: FAIL, {arguments.plan} plans chains {sorted(plan)}, not 0 to {CHAINS - 1}")

    directions = gates.read_directions(arguments.models)
    try:
        design = gates.Netlist(arguments.netlist, directions)
    except ValueError as error:
        sys.exit(f"scan view: FAIL, {error}")
    print(f"scan view: {len(design.master)} cells in {arguments.netlist}")

    # chains
    loads = gates.scan_loads(design)
    repeaters = gates.repeaters(design)
    traced = {}
    for chain in range(CHAINS):
        flops, inversion, problem = gates.trace(chain, design, loads, repeaters)
        traced[chain] = flops
        if problem:
            failures.append(f"chain {chain}: {problem}")
        elif inversion:
            failures.append(f"chain {chain}: inverted between scan_in[{chain}] and scan_out[{chain}]")

    # every scan flop on exactly one chain, and no flop without scan
    flops = set(design.scan_flops())
    placed = collections.Counter(name for chain in traced.values() for name in chain)
    twice = sorted(name for name, count in placed.items() if count > 1)
    missing = sorted(flops - set(placed))
    if twice:
        failures.append(f"{len(twice)} flops on more than one chain, such as {twice[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    plain = sorted(name for name, master in design.master.items() if NON_SCAN.match(master))
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, such as {plain[0]} ({design.master[plain[0]]})")

    # clock and edge of every flop
    roots = {}

    def clock_of(flop):
        pin = "CLK" if "CLK" in directions[design.master[flop]] else "CLK_N"
        net = design.pin(flop, pin)
        inversion = 1 if pin == "CLK_N" else 0
        path = []
        while net not in design.inputs:
            if net in roots:
                root, rest = roots[net]
                break
            path.append((net, inversion))
            if len(path) > 10000:
                return None, None, f"{flop}: clock path loops"
            driver = design.driver(net)
            if driver is None:
                return None, None, f"{flop}: clock net {net} has no single driver"
            name, _ = driver
            master = design.master[name]
            if gates.BUFFER.match(master):
                net = design.pin(name, "A")
            elif gates.INVERTER.match(master):
                net = design.pin(name, "A")
                inversion ^= 1
            elif gates.CLOCK_GATE.match(master):
                net = design.pin(name, "CLK")
            else:
                return None, None, f"{flop}: clock passes through {name} ({master})"
        else:
            root, rest = net, 0
        for step, parity in path:
            roots[step] = (root, rest ^ inversion ^ parity)
        return root, rest ^ inversion, None

    clocks = {}
    for chain, names in traced.items():
        found = collections.Counter()
        for name in names:
            root, inversion, problem = clock_of(name)
            if problem:
                failures.append(f"chain {chain}: {problem}")
                break
            found[(root, "falling" if inversion else "rising")] += 1
        if not found:
            failures.append(f"chain {chain}: no flop to take a clock from")
            continue
        (root, edge), _ = found.most_common(1)[0]
        clocks[chain] = (root, edge)
        if len(found) > 1:
            failures.append(f"chain {chain}: flops on {len(found)} clocks or edges, "
                            + ", ".join(f"{count} on {clock} {way}" for (clock, way), count in found.items()))
        if edge != "rising":
            failures.append(f"chain {chain}: flops take the {edge} edge of {root}")
        if root != plan[chain][0]:
            failures.append(f"chain {chain}: clocked by {root}, planned on {plan[chain][0]}")

    # lengths against the stitch plan and later additions
    expected = {chain: count for chain, (_, count) in plan.items()}
    for added in arguments.added:
        pattern, _, count = added.rpartition(":")
        if not pattern or not count.isdigit():
            sys.exit(f"scan view: FAIL, --added {added} is not PATTERN:COUNT")
        found = [(chain, name) for chain, names in traced.items() for name in names
                 if fnmatch.fnmatchcase(name, pattern)]
        chains = sorted({chain for chain, _ in found})
        print(f"scan view: {len(found)} flops of {pattern} in chains {chains}, {count} added")
        if len(found) != int(count) or len(chains) != 1:
            failures.append(f"{pattern}: {len(found)} flops in chains {chains}, {count} added in one chain")
        else:
            expected[chains[0]] += int(count)
    for chain, names in traced.items():
        clock, edge = clocks.get(chain, ("unknown", "unknown"))
        print(f"scan view: chain {chain} on {clock} {edge}, {len(names)} flops, {expected[chain]} planned")
        if len(names) != expected[chain]:
            failures.append(f"chain {chain}: {len(names)} flops in the netlist, {expected[chain]} planned")

    # flops that capture SRAM read data
    memo = {}
    masked = sorted(name for name in flops
                    if any(cone_reaches_sram(net, design, directions, memo)
                           for net in (design.pin(name, pin) for pin in DATA_PINS) if net is not None))
    read_data = sorted(name for name in flops
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.read_data))
    stray = [name for name in masked if name not in set(read_data)]
    unmasked = sorted(set(read_data) - set(masked))
    print(f"scan view: {len(masked)} flops capture SRAM read data, {len(read_data)} read-data registers")
    if stray:
        failures.append(f"{len(stray)} masked flops are not read-data registers, such as {', '.join(stray[:3])}")
    if unmasked:
        failures.append(f"{len(unmasked)} read-data registers capture no SRAM output, such as {', '.join(unmasked[:3])}")
    if not masked:
        failures.append("no flop captures SRAM read data")

    # clock gates of SRAM port clocks
    # A gate's enable is no observation point: in capture a stuck enable only changes what the
    # SRAM takes, so logic that loads nothing but such enables counts as unobserved. A gate that
    # fails to open is seen only by a scan flop on its own gated clock.
    def gated_loads(name):
        found = []
        stack = [design.pin(name, "GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                master = design.master[load]
                if gates.BUFFER.match(master) or gates.INVERTER.match(master):
                    stack.extend(design.outputs_of(load, directions))
                else:
                    found.append((load, pin))
        return found

    sram_gates = {}
    for name, master in design.master.items():
        if not gates.CLOCK_GATE.match(master):
            continue
        found = gated_loads(name)
        if any(SRAM.match(design.master[load]) and pin in SRAM_CLOCKS for load, pin in found):
            sram_gates[name] = sorted(load for load, _ in found if load in flops)
    for name, watched in sorted(sram_gates.items()):
        if not watched:
            failures.append(f"{name} gates an SRAM clock and clocks no scan flop, so a gate that fails to open "
                            f"is not observed")
    print(f"scan view: {len(sram_gates)} clock gates of SRAM clocks, "
          f"{sum(1 for watched in sram_gates.values() if watched)} of them clocking a scan flop")

    # cells whose outputs reach only SRAM inputs
    reached = {}

    def sinks(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reached and not expanded:
                continue
            found = {"observed"} if current in design.outputs else set()
            following = []
            for name, pin in design.loads.get(current, []):
                master = design.master[name]
                if gates.PHYSICAL.match(master):
                    continue
                if SRAM.match(master):
                    found.add("sram clock" if pin in SRAM_CLOCKS else "sram")
                elif name in sram_gates and pin == "GATE":
                    found.add("sram")
                elif design.is_sequential(name, directions):
                    found.add("observed")
                else:
                    following += design.outputs_of(name, directions)
            if expanded:
                for output in following:
                    found |= reached.get(output, set())
                reached[current] = found
                continue
            reached[current] = found
            stack.append((current, True))
            stack.extend((output, False) for output in following if output not in reached)
        return reached[net]

    unobserved = collections.Counter()
    clock_only = 0
    for name, master in design.master.items():
        if gates.PHYSICAL.match(master) or SRAM.match(master):
            continue
        found = set()
        for net in design.outputs_of(name, directions):
            found |= sinks(net)
        if "sram" in found and "observed" not in found:
            unobserved[master] += 1
        elif found == {"sram clock"}:
            clock_only += 1
    total = sum(unobserved.values())
    print(f"scan view: {total} cells reach only SRAM inputs "
          f"({clock_only} more reach only SRAM clocks and are not counted)")
    for master, count in unobserved.most_common():
        print(f"scan view:     {count:5d} {master}")

    for failure in failures:
        print(f"scan view: FAIL, {failure}")
    if failures:
        sys.exit(1)

    # the view
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as view:
        view.write(f"# scan chains of {design.top}, written by scripts/scan_view.py from {arguments.netlist}\n")
        for chain in range(CHAINS):
            clock, edge = clocks[chain]
            view.write(f"chain {chain} in scan_in[{chain}] out scan_out[{chain}] clock {clock} edge {edge} "
                       f"length {len(traced[chain])}\n")
            view.writelines(f"{name}\n" for name in traced[chain])
            view.write("end\n")
        view.writelines(f"masked {name}\n" for name in masked)
        view.write("# cells whose outputs reach only SRAM inputs, by type\n")
        view.writelines(f"#   {master} {count}\n" for master, count in unobserved.most_common())
        view.write(f"unobserved {total}\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"scan view: pass, {arguments.out}")


if __name__ == "__main__":
    main()
