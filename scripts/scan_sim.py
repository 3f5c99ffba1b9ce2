#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

CHAINS = 8

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
PLAN = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops", re.M)
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    scan_loads = {}
    repeaters = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if "SCD" in pins and "Q" in pins:
            scan_loads.setdefault(pins["SCD"], []).append((name, pins["Q"]))
        elif "A" in pins and BUFFER.match(master) and "X" in pins:
            repeaters.setdefault(pins["A"], []).append((pins["X"], 0))
        elif "A" in pins and INVERTER.match(master) and "Y" in pins:
            repeaters.setdefault(pins["A"], []).append((pins["Y"], 1))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[net_name(target)] = net_name(source)
    return scan_loads, repeaters, aliases


def reach(net, repeaters):
    """Every net that a net drives through buffers and inverters, with its inversion."""
    found = [(net, 0)]
    index = 0
    while index < len(found):
        current, inversion = found[index]
        for output, inverts in repeaters.get(current, []):
            found.append((output, inversion ^ inverts))
        index += 1
    return found


def trace(chain, scan_loads, repeaters, aliases):
    """Flops from scan_in[chain] to scan_out[chain], the inversion on the way, and a problem."""
    port = f"scan_out[{chain}]"
    end = aliases.get(port, port)
    net = f"scan_in[{chain}]"
    inversion = 0
    flops = []
    seen = set()
    while True:
        nets = reach(net, repeaters)
        loads = [(load, inverted ^ inversion) for candidate, inverted in nets
                 for load in scan_loads.get(candidate, [])]
        ends = [inverted ^ inversion for candidate, inverted in nets if candidate == end]
        if len(loads) > 1:
            names = ", ".join(load[0][0] for load in loads[:4])
            return flops, inversion, f"{net} feeds {len(loads)} scan inputs ({names})"
        if not loads:
            if ends:
                return flops, ends[0], None
            return flops, inversion, f"the chain stops at {net}, which reaches neither a scan input nor {port}"
        (name, q), inversion = loads[0]
        if name in seen:
            return flops, inversion, f"the chain loops at {name}"
        if ends:
            return flops, inversion, f"{net} reaches {port} and a scan input"
        seen.add(name)
        flops.append(name)
        net = q


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="log of the stitch step")
    parser.add_argument("--added", action="append", default=[], metavar="PATTERN:COUNT",
                        help="flops that a later change chained in, by name pattern and count")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # chains planned by the stitch step
    plan = {int(chain): (clock, int(count)) for chain, clock, count in PLAN.findall(open(arguments.plan).read())}
    if sorted(plan) != list(range(CHAINS)):
        sys.exit(f"scan: FAIL, {arguments.plan} plans chains {sorted(plan)}, not 0 to {CHAINS - 1}")

    # chains as the netlist holds them
    scan_loads, repeaters, aliases = read_netlist(arguments.netlist)
    traced = {chain: trace(chain, scan_loads, repeaters, aliases) for chain in range(CHAINS)}

    # flops chained in after the stitch step lengthen the chain that holds them
    expected = {chain: count for chain, (_, count) in plan.items()}
    for added in arguments.added:
        pattern, _, count = added.rpartition(":")
        if not pattern or not count.isdigit():
            sys.exit(f"scan: FAIL, --added {added} is not PATTERN:COUNT")
        found = [(chain, name) for chain, (flops, _, _) in traced.items() for name in flops
                 if fnmatch.fnmatchcase(name.lstrip("\\"), pattern)]
        chains = sorted({chain for chain, _ in found})
        print(f"scan: {len(found)} flops of {pattern} in chains {chains}, {count} added")
        if len(found) != int(count) or len(chains) != 1:
            failures.append(f"{pattern}: {len(found)} flops in chains {chains}, {count} added in one chain")
        elif chains:
            expected[chains[0]] += int(count)

    plusargs = []
    with open(os.path.join(arguments.out, "chains.txt"), "w") as record:
        for chain in range(CHAINS):
            flops, inversion, problem = traced[chain]
            clock, _ = plan[chain]
            line = f"chain {chain} on {clock}: {expected[chain]} planned, {len(flops)} traced, inversion {inversion}"
            if flops:
                line += f", from {flops[0]} to {flops[-1]}"
            print(f"scan: {line}")
            record.write(line + "\n")
            for name in flops:
                record.write(f"    {name}\n")
            if problem:
                failures.append(f"chain {chain}: {problem}")
            elif len(flops) != expected[chain]:
                failures.append(f"chain {chain}: {len(flops)} flops in the netlist, {expected[chain]} planned")
            plusargs += [f"+length{chain}={expected[chain]}", f"+inversion{chain}={inversion}"]

    # build and shift
    build = os.path.join(arguments.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--Mdir", build,
               "--top-module", "scan_shift_tb", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-o", "scan_shift", arguments.testbench, arguments.netlist, *arguments.models]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"scan: FAIL, the testbench did not build (see {log.name})")
    run = [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
           f"+seed={arguments.seed}", *plusargs]
    result = subprocess.run(run, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("scan"):
            print(line)
    if result.returncode or "scan: shift pass" not in result.stdout:
        failures.append(f"the shift simulation failed (exit {result.returncode}, see {arguments.out}/run.log)")

    for failure in failures:
        print(f"scan: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("scan: pass")


if __name__ == "__main__":
    main()
