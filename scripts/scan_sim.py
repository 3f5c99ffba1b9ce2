#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import netlist as gates
from scan_view import CHAINS, read_view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain view of the same netlist")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    try:
        chains, _, _ = read_view(arguments.chains)
        design = gates.Netlist(arguments.netlist, gates.read_directions(arguments.models))
    except (OSError, ValueError) as error:
        sys.exit(f"scan: FAIL, {error}")

    # chains of the view, each flop a scan flop of the netlist
    flops = set(design.scan_flops())
    for chain in range(CHAINS):
        view = chains[chain]
        strangers = [name for name in view["flops"] if name not in flops]
        print(f"scan: chain {chain} on {view['clock']} {view['edge']}, length {view['length']}, "
              f"from {view['flops'][0]} to {view['flops'][-1]}")
        if strangers:
            failures.append(f"chain {chain}: {len(strangers)} flops of the view are no scan flops of the netlist, "
                            f"such as {strangers[0]}")

    # every clock gate's test enable on scan_en, through repeaters only
    # Repair inserts inverter pairs as well as buffers, so inverters pass when their count is even.
    clock_gates = sorted(name for name, master in design.master.items() if gates.CLOCK_GATE.match(master))
    if not clock_gates:
        failures.append("no clock gate in the netlist")
    wrong = []
    for name in clock_gates:
        net = design.pin(name, "SCE")
        inversion = 0
        path = []
        while net != "scan_en" or inversion:
            if net == "scan_en":
                wrong.append(f"{name}: SCE is scan_en inverted")
                break
            if net in design.inputs:
                wrong.append(f"{name}: SCE comes from the port {net}, not from scan_en")
                break
            driver = design.driver(net)
            if driver is None or net in path:
                wrong.append(f"{name}: SCE on {net}, which has no single driver")
                break
            path.append(net)
            master = design.master[driver[0]]
            if gates.INVERTER.match(master):
                inversion ^= 1
            elif not gates.BUFFER.match(master):
                wrong.append(f"{name}: SCE on {net}, driven by {driver[0]} ({master})")
                break
            net = design.pin(driver[0], "A")
    print(f"scan: {len(clock_gates) - len(wrong)} of {len(clock_gates)} clock gates take SCE from scan_en")
    for problem in wrong:
        failures.append(f"clock gate {problem}")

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
           f"+seed={arguments.seed}", *(f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS))]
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
