#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

from capture_check import GATE, MEMORY, REPEATER, read_netlist

SRAM_CLOCKS = ("clk0", "clk1")
SUMMARY = re.compile(r"^capture: (load|mismatch|output differs|unknown captured), (\d+)$", re.M)


def fail(reason):
    print(f"gate faults: FAIL, {reason}")
    sys.exit(1)


def sram_gates(cells):
    """Clock gates whose gated clock reaches an SRAM clock pin, with the flops on that clock."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "dout0", "dout1"):
                loads[net].append((name, pin))
    found = {}
    for name, (master, pins) in sorted(cells.items()):
        if not GATE.match(master):
            continue
        stack = [pins.get("GCLK")]
        seen = set()
        memories = []
        flops = []
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_master, load_pins = cells[load]
                if REPEATER.match(load_master):
                    stack.append(load_pins.get("X") or load_pins.get("Y"))
                elif MEMORY.match(load_master) and pin in SRAM_CLOCKS:
                    memories.append(f"{load}.{pin}")
                elif pin == "CLK":
                    flops.append(load)
        if memories:
            found[name] = (memories, flops)
    return found


def run_capture(arguments, fault, out):
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "capture_check.py"),
               "--netlist", arguments.netlist, "--reference", arguments.reference, "--chains", arguments.chains,
               "--testbench", arguments.testbench, "--models", *arguments.models, "--simulator", arguments.simulator,
               "--out", out, "--pix-patterns", str(arguments.pix_patterns),
               "--reg-patterns", str(arguments.reg_patterns)] + (["--stuck", fault] if fault else [])
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "capture.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    counts = {label: int(count) for label, count in SUMMARY.findall(result.stdout)}
    if len(counts) != 4:
        return None, result.stdout.strip().splitlines()[-1:] or ["no output"]
    return counts, result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the layout, with scan")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pix-patterns", type=int, default=256)
    parser.add_argument("--reg-patterns", type=int, default=64)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--gates", type=int, required=True, help="SRAM clock gates the netlist must hold")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "gate_faults.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    if not os.path.isfile(arguments.netlist):
        fail(f"no file {arguments.netlist}")
    _, cells, _ = read_netlist(arguments.netlist)
    gates = sram_gates(cells)
    print(f"gate faults: {len(gates)} clock gates of SRAM clocks in {arguments.netlist}")
    if len(gates) != arguments.gates:
        fail(f"{len(gates)} clock gates of SRAM clocks, {arguments.gates} expected")

    # the netlist without faults first
    jobs = [("none", "", 0)]
    for gate in gates:
        for pin, level in (("GCLK", 0), ("GATE", 0), ("GATE", 1)):
            jobs.append((gate, pin, level))
    folders = {}
    for index in range(len(jobs)):
        folders[index] = os.path.join(arguments.out, f"fault_{index:02d}")
        os.makedirs(folders[index], exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_capture, arguments, "" if jobs[index][0] == "none"
                               else f"{jobs[index][0]}:{jobs[index][1]}={jobs[index][2]}", folders[index]): index
                   for index in range(len(jobs))}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = []
    escaped = []
    unread = []
    for index, (gate, pin, level) in enumerate(jobs):
        counts, status = results[index]
        label = "no fault" if gate == "none" else f"{gate}.{pin} stuck at {level}"
        if counts is None:
            unread.append(f"{label}: {status[0]}")
            lines.append(f"{label:70s} not read")
            continue
        caught = counts["load"] + counts["mismatch"] + counts["output differs"] > 0
        verdict = "caught" if caught else "not caught"
        if gate == "none":
            verdict = "pass" if status == 0 else "FAIL"
            if status != 0:
                unread.append(f"{label}: the capture check fails without a fault")
        elif level == 0 and not caught:
            escaped.append(label)
        lines.append(f"{label:70s} {counts['load']:6d} {counts['mismatch']:6d} {counts['output differs']:6d} "
                     f"{counts['unknown captured']:6d}  {verdict}")

    header = f"{'fault':70s} {'shift':>6s} {'flops':>6s} {'ports':>6s} {'x':>6s}  verdict"
    with open(report_path, "w") as report:
        report.write(f"netlist {arguments.netlist}\nchains {arguments.chains}\n"
                     f"patterns {arguments.pix_patterns} on pix_clk, {arguments.reg_patterns} on reg_clk\n\n")
        report.write("gate, gated SRAM clock pins, flops on the gated clock\n")
        for gate, (memories, flops) in gates.items():
            report.write(f"{gate} {' '.join(memories)} {' '.join(flops) or 'none'}\n")
        report.write("\n" + header + "\n" + "\n".join(lines) + "\n")
        stuck_high = [line for line in lines if "stuck at 1" in line and line.endswith("not caught")]
        report.write(f"\nenables stuck at 1 not caught: {len(stuck_high)} of {len(gates)}\n")
    print(header)
    for line in lines:
        print(line)
    problems = unread + [f"{label} escapes" for label in escaped]
    if problems:
        fail(f"{len(problems)} problems, the first: {problems[0]}")
    print(f"gate faults: pass, every stuck-at-0 fault of {len(gates)} gates caught ({report_path})")


if __name__ == "__main__":
    main()
