#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
OUTPUTS = ["s_axis_tready"] + [f"m_axis_tdata[{bit}]" for bit in range(31, -1, -1)] + \
    ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "reg_ack"] + [f"reg_rdata[{bit}]" for bit in range(15, -1, -1)]
CLOCKS = ("pix_clk", "reg_clk")
RESET_SYNC = ("u_pix_reset_sync.stage*", "u_reg_reset_sync.stage*")
SHOWN = 20
MEMORY_INPUTS = ("csb0", "web0", "wmask0", "addr0", "din0", "csb1", "addr1")

CHAIN_LINE = re.compile(r"^chain (\d+) in (\S+) out (\S+) clock (\S+) edge (\S+) length (\d+)$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]+|s?dl(clkp|[rx][a-z]+))_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df[a-z]+)_\d+$")
REFERENCE_FLOP = re.compile(r"^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp|edfxtp)_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|inv|clkinv|clkinvlp)_\d+$")
MEMORY = re.compile(r"^sky130_sram_\w+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
SPARE = "spare_"


def fail(reason):
    print(f"capture: FAIL, {reason}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    aliases = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    return text, cells, aliases


def escaped(name):
    return f"\\{name} "


def case_table(kind, name, argument, arms, default):
    lines = [f"{kind} automatic {name};", f"    case ({argument})"]
    lines += [f"        {index}: {arm};" for index, arm in enumerate(arms)]
    if default:
        lines.append(f"        default: {default};")
    lines += ["    endcase", f"end{kind}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the layout, with scan")
    parser.add_argument("--reference", required=True, help="synthesis netlist of the same revision, before scan")
    parser.add_argument("--chains", required=True, help="scan chain view")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="four-state simulator wrapper")
    parser.add_argument("--map", help="layout flops that hold an RTL register of another name, 'INSTANCE REGISTER' a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pix-patterns", type=int, default=256)
    parser.add_argument("--reg-patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stuck", action="append", default=[], metavar="INSTANCE:PIN=VALUE",
                        help="a pin of the layout's netlist held at 0 or 1 through the whole run, as a fault")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "capture.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    if arguments.pix_patterns < 1 or arguments.reg_patterns < 1:
        fail("each clock needs at least one pattern")
    for path in (arguments.netlist, arguments.reference, arguments.chains, arguments.testbench, *arguments.models,
                 *([arguments.map] if arguments.map else [])):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not shutil.which(arguments.simulator):
        fail(f"no simulator {arguments.simulator}")

    # scan chain view
    chains = {}
    masked = []
    unobserved = None
    current = None
    for number, line in enumerate(open(arguments.chains), 1):
        text = line.strip()
        where = f"{arguments.chains} line {number}"
        if not text or text.startswith("#"):
            continue
        header = CHAIN_LINE.match(text)
        if current is not None:
            if text == "end":
                if len(current["flops"]) != current["length"]:
                    fail(f"chain {current['index']} has length {current['length']} and "
                         f"{len(current['flops'])} flop lines in {arguments.chains}")
                current = None
            elif header or " " in text:
                fail(f"{where} is not a flop name inside chain {current['index']}: {text}")
            else:
                current["flops"].append(text)
            continue
        if header:
            index = int(header[1])
            if index in chains or not 0 <= index < CHAINS:
                fail(f"{where} repeats or misnumbers chain {index}")
            if header[2] != f"scan_in[{index}]" or header[3] != f"scan_out[{index}]":
                fail(f"{where}: chain {index} runs from {header[2]} to {header[3]}")
            if header[4] not in CLOCKS or header[5] != "rising":
                fail(f"{where}: chain {index} on {header[4]} {header[5]}")
            current = {"index": index, "clock": header[4], "length": int(header[6]), "flops": []}
            chains[index] = current
        elif text.startswith("masked ") and len(text.split()) == 2:
            masked.append(text.split()[1])
        elif text.startswith("unobserved ") and len(text.split()) == 2 and text.split()[1].isdigit():
            unobserved = int(text.split()[1])
        else:
            fail(f"{where} is not understood: {text}")
    if current is not None:
        fail(f"chain {current['index']} has no end line in {arguments.chains}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{arguments.chains} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    names = [name for index in range(CHAINS) for name in chains[index]["flops"]]
    clock_of_flop = {name: chains[index]["clock"] for index in range(CHAINS) for name in chains[index]["flops"]}
    starts = [sum(chains[other]["length"] for other in range(index)) for index in range(CHAINS)]
    repeated = sorted({name for name in names if names.count(name) > 1}) if len(set(names)) != len(names) else []
    if repeated:
        fail(f"{len(repeated)} flops stand in more than one chain place, such as {repeated[0]}")
    masked_set = set(masked)
    stray = sorted(masked_set - set(names))
    if stray:
        fail(f"{len(stray)} masked flops are in no chain, such as {stray[0]}")
    fixed = [index for index, name in enumerate(names) if any(fnmatch.fnmatchcase(name, pattern) for pattern in RESET_SYNC)]
    for pattern in RESET_SYNC:
        if not any(fnmatch.fnmatchcase(names[index], pattern) for index in fixed):
            fail(f"no flop of {pattern} in the chains")
    print(f"capture: view {arguments.chains}, {CHAINS} chains, {len(names)} flops, {len(masked_set)} masked, "
          f"unobserved {unobserved if unobserved is not None else 'not given'}")

    # register map
    mapped = {}
    if arguments.map:
        registers = set()
        for number, line in enumerate(open(arguments.map), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                fail(f"{arguments.map} line {number} is not a layout instance and an RTL register: {line.strip()}")
            if fields[0] in mapped or fields[1] in registers:
                fail(f"{arguments.map} line {number} repeats {fields[0] if fields[0] in mapped else fields[1]}")
            mapped[fields[0]] = fields[1]
            registers.add(fields[1])
        if not mapped:
            fail(f"{arguments.map} holds no entry")
        print(f"capture: map {arguments.map}, {len(mapped)} entries")

    # netlist of the layout
    _, cells, aliases = read_netlist(arguments.netlist)
    drivers = {target: (source, 0) for target, source in aliases.items()}
    for name, (master, pins) in cells.items():
        if REPEATER.match(master) and "A" in pins and ("X" in pins or "Y" in pins):
            drivers[pins.get("X") or pins["Y"]] = (pins["A"], int("inv" in master))
        elif GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (pins["CLK"], 0)

    def clock_root(net):
        inversion = 0
        seen = set()
        while net not in CLOCKS:
            if net in seen or net not in drivers:
                return None, inversion
            seen.add(net)
            net, inverts = drivers[net]
            inversion ^= inverts
        return net, inversion

    ties = {}
    for master, pins in cells.values():
        if TIE.match(master):
            ties.update({pins[pin]: level for pin, level in (("LO", 0), ("HI", 1)) if pin in pins})
    ties.update({"1'b0": 0, "1'b1": 1})

    def constant(net):
        inversion = 0
        seen = set()
        while net not in ties:
            if net in seen or net not in drivers:
                return None
            seen.add(net)
            net, inverts = drivers[net]
            inversion ^= inverts
        return ties[net] ^ inversion

    scan_flops = {}
    gates = {}
    memories = []
    problems = []
    for name, (master, pins) in cells.items():
        if MEMORY.match(master):
            memories.append(name)
        elif GATE.match(master):
            gates[name] = clock_root(pins.get("CLK"))
        elif SCAN_FLOP.match(master):
            scan_flops[name] = (SCAN_FLOP.match(master)[1], clock_root(pins.get("CLK")))
        elif SEQUENTIAL.match(master):
            problems.append(f"{name} is a {master}, not a scan flop")
    for name, (_, (clock, inversion)) in scan_flops.items():
        if name in clock_of_flop and (clock != clock_of_flop[name] or inversion):
            problems.append(f"{name} is clocked by {'inverted ' if inversion else ''}{clock}, its chain by {clock_of_flop[name]}")
    for name, (clock, inversion) in gates.items():
        if clock is None or inversion:
            problems.append(f"the clock of gate {name} is not traced to {' or '.join(CLOCKS)}")
    missing = sorted(set(scan_flops) - set(names))
    unknown = sorted(set(names) - set(scan_flops))
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are in no chain of the view, such as {missing[0]}")
    if unknown:
        problems.append(f"{len(unknown)} flops of the view are not scan flops of the netlist, such as {unknown[0]}")
    if not gates:
        problems.append(f"no clock gate in {arguments.netlist}")
    if not memories:
        problems.append(f"no SRAM in {arguments.netlist}")

    # synthesis netlist, with instance names matched to the layout's
    reference_text, reference_cells, _ = read_netlist(arguments.reference)
    reference_flops = {}
    reference_gates = set()
    reference_memories = []
    for name, (master, _) in reference_cells.items():
        if MEMORY.match(master):
            reference_memories.append(name)
        elif GATE.match(master):
            reference_gates.add(name)
        elif REFERENCE_FLOP.match(master):
            reference_flops[name] = REFERENCE_FLOP.match(master)[1]
        elif SEQUENTIAL.match(master):
            problems.append(f"{name} of the synthesis netlist is a {master}, which has no stand-in")

    # flops of the two netlists paired
    counterpart = {}
    for name, register in sorted(mapped.items()):
        found = [flop for flop in reference_flops if flop.startswith(register + "$")]
        if name not in clock_of_flop or name not in scan_flops:
            problems.append(f"map entry {name} names no scan flop of the chains")
        elif len(found) != 1:
            problems.append(f"map entry {name} {register} has {len(found)} flops {register}$* in the synthesis netlist")
        else:
            counterpart[name] = found[0]
    spares = set()
    for name in sorted(set(scan_flops) - set(mapped)):
        if name in reference_flops:
            counterpart[name] = name
        elif name.startswith(SPARE):
            data = cells[name][1].get("D")
            if constant(data) != 0:
                problems.append(f"spare flop {name} has D on {data}, not tied low, and no map entry")
            elif scan_flops[name][0] != "dfxtp":
                problems.append(f"spare flop {name} is s{scan_flops[name][0]}, not sdfxtp")
            else:
                spares.add(name)
    claimed = {}
    for name, flop in counterpart.items():
        claimed.setdefault(flop, []).append(name)
    for flop, holders in sorted(claimed.items()):
        if len(holders) > 1:
            problems.append(f"{flop} of the synthesis netlist is held by {len(holders)} layout flops: "
                            f"{', '.join(sorted(holders))}")
    only_layout = sorted(name for name in set(scan_flops) - set(counterpart) - set(mapped) if not name.startswith(SPARE))
    only_synthesis = sorted(set(reference_flops) - set(claimed))
    for count, sample, where in ((len(only_layout), only_layout[:3], "the layout's netlist"),
                                 (len(only_synthesis), only_synthesis[:3], "the synthesis netlist")):
        if count:
            problems.append(f"{count} flops only in {where}: {', '.join(sample)}")
    for name, flop in sorted(counterpart.items()):
        if scan_flops[name][0] != reference_flops[flop]:
            problems.append(f"{name} is s{scan_flops[name][0]} in the layout and {reference_flops[flop]} in synthesis"
                            + (f" as {flop}" if flop != name else ""))
    if set(gates) != reference_gates:
        problems.append(f"clock gates differ: {len(set(gates) - reference_gates)} only in the layout's netlist, "
                        f"{len(reference_gates - set(gates))} only in the synthesis netlist")
    if sorted(memories) != sorted(reference_memories):
        problems.append("the SRAM instances of the two netlists differ")
    if problems:
        for problem in problems[:SHOWN]:
            print(f"capture: {problem}")
        fail(problems[0] if len(problems) == 1 else f"{len(problems)} problems before simulation, the first: {problems[0]}")

    gate_names = sorted(gates)
    gate_clocks = [gates[name][0] for name in gate_names]
    through_map = sorted(set(mapped) - masked_set)
    against_zero = sorted(spares - masked_set)
    print(f"capture: {len(gate_names)} clock gates, "
          + ", ".join(f"{gate_clocks.count(clock)} on {clock}" for clock in CLOCKS)
          + f"; {len(memories)} SRAMs with their outputs unknown")
    print(f"capture: {len(through_map)} flops compared through the map, {len(against_zero)} spare flops against 0")
    for name in through_map:
        print(f"capture: map {name} against {counterpart[name]}")

    # reference netlist: flops as stand-ins the testbench can set, every other cell the kit's
    reference_text, renamed = re.subn(r"^(\s*)module\s+pecten_pfc\b", r"\1module pecten_pfc_reference", reference_text,
                                      count=1, flags=re.M)
    if renamed != 1:
        fail(f"no module pecten_pfc in {arguments.reference}")
    reference_text, swapped = re.subn(r"^(\s*)sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp|edfxtp)_\d+(?=\s)", r"\1capture_\2",
                                      reference_text, flags=re.M)
    if swapped != len(reference_flops):
        fail(f"{swapped} flop masters replaced in the reference, {len(reference_flops)} flops")

    # A spare flop gets a stand-in in the reference with D low on its chain's clock, so that it
    # is expected to capture 0 under its own clock and to hold its load under the other.
    module_start = re.search(r"^\s*module\s+pecten_pfc_reference\b", reference_text, re.M)
    ending = re.compile(r"^\s*endmodule\b", re.M).search(reference_text, module_start.end())
    if not ending:
        fail(f"no endmodule of pecten_pfc in {arguments.reference}")
    stand_ins = "".join(f"  capture_dfxtp {escaped(name)}(.CLK({clock_of_flop[name]}), .D(1'b0), .Q());\n"
                        for name in sorted(spares))
    reference_text = reference_text[:ending.start()] + "\n" + stand_ins + reference_text[ending.start():]
    reference_path = os.path.join(arguments.out, "reference.v")
    with open(reference_path, "w") as output:
        output.write(reference_text)

    # tables of the testbench
    lines = [f"// written by scripts/capture_check.py from {arguments.chains}", "",
             f"localparam int CHAINS = {CHAINS};",
             f"localparam int FLOPS = {len(names)};",
             f"localparam int GATES = {len(gate_names)};",
             f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chains[index]["length"]) for index in range(CHAINS)) + "};",
             "localparam int CHAIN_START [CHAINS] = '{" + ", ".join(map(str, starts)) + "};",
             "localparam bit GATE_REG_CLK [GATES] = '{" + ", ".join(str(int(clock == "reg_clk")) for clock in gate_clocks) + "};",
             "", "function automatic bit fixed_one(int flop);", "    case (flop)",
             "        " + ", ".join(map(str, fixed)) + ": return 1'b1;", "        default: return 1'b0;",
             "    endcase", "endfunction", ""]
    lines += case_table("function", "logic netlist_flop(int flop)", "flop",
                        [f"return dut.{escaped(name)}.Q" for name in names], "return 1'bx")
    lines += case_table("function", "logic reference_flop(int flop)", "flop",
                        [f"return reference.{escaped(counterpart.get(name, name))}.state" for name in names],
                        "return 1'bx")
    lines += case_table("task", "deposit_reference(int flop, logic value)", "flop",
                        [f"reference.{escaped(counterpart.get(name, name))}.state = value" for name in names], "")
    lines += case_table("function", "logic netlist_gate(int gate)", "gate",
                        [f"return dut.{escaped(name)}.GCLK" for name in gate_names], "return 1'bx")
    lines += case_table("function", "logic reference_gate(int gate)", "gate",
                        [f"return reference.{escaped(name)}.GCLK" for name in gate_names], "return 1'bx")
    for fault in arguments.stuck:
        match = re.fullmatch(r"(\S+):(\w+)=([01])", fault)
        if not match or match[1] not in cells or match[2] not in cells[match[1]][1]:
            fail(f"--stuck {fault} names no pin of the layout's netlist")
        lines += [f"initial force dut.{escaped(match[1])}.{match[2]} = 1'b{match[3]};", ""]
        print(f"capture: {match[1]}.{match[2]} held at {match[3]} as a fault")
    lines.append("task automatic force_memory_outputs();")
    for top in ("dut", "reference"):
        for name in sorted(memories):
            lines += [f"    force {top}.{escaped(name)}.dout0 = 'x;", f"    force {top}.{escaped(name)}.dout1 = 'x;"]
    lines += ["endtask", "", "function automatic string sample_memory_inputs();", '    string text = "";']
    for name in sorted(memories):
        for port in MEMORY_INPUTS:
            lines.append(f'    text = {{text, $sformatf("memory {name} {port} %b %b\\n", dut.{escaped(name)}.{port}, '
                         f'reference.{escaped(name)}.{port})}};')
    lines += ["    return text;", "endfunction", ""]
    with open(os.path.join(arguments.out, "capture_tables.svh"), "w") as output:
        output.write("\n".join(lines))

    # simulation
    results_path = os.path.join(arguments.out, "results.txt")
    log_path = os.path.join(arguments.out, "run.log")
    if os.path.exists(results_path):
        os.remove(results_path)
    command = [arguments.simulator, log_path, "capture_tb", f"+incdir+{arguments.out}", arguments.testbench,
               arguments.netlist, reference_path, *arguments.models, f"+seed={arguments.seed}",
               f"+pix_patterns={arguments.pix_patterns}", f"+reg_patterns={arguments.reg_patterns}",
               f"+results={results_path}"]
    started = time.time()
    status = subprocess.run(command).returncode
    elapsed = time.time() - started
    if status or not os.path.exists(results_path):
        fail(f"the simulation ended with exit {status} (see {log_path})")
    print(f"capture: simulation of {arguments.pix_patterns + arguments.reg_patterns} patterns took {elapsed:.0f} s")

    # results, one record a pattern, each unload written after the next pattern's load
    records = []
    waiting = []
    done = None
    for number, line in enumerate(open(results_path), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "pattern" and fields[2] == "clock":
            records.append({"pattern": int(fields[1]), "clock": fields[3]})
            waiting.append(records[-1])
        elif len(fields) == 2 and fields[0] == "captured" and waiting:
            waiting.pop(0)["captured"] = fields[1]
        elif len(fields) == 2 and fields[0] in ("loaded", "held", "expected", "gates", "reference_gates", "outputs",
                                                "reference_outputs") and records:
            records[-1][fields[0]] = fields[1]
        elif len(fields) == 5 and fields[0] == "memory" and records:
            records[-1].setdefault("memory", []).append(fields[1:])
        elif len(fields) == 2 and fields[0] == "done":
            done = int(fields[1])
        else:
            fail(f"{results_path} line {number} is not understood")
    wanted = {"pix_clk": arguments.pix_patterns, "reg_clk": arguments.reg_patterns}
    counted = {clock: sum(record["clock"] == clock for record in records) for clock in CLOCKS}
    if done != len(records) or counted != wanted:
        fail(f"{results_path} holds {counted} patterns, {wanted} were asked for")
    for record in records:
        sizes = {"loaded": len(names), "held": len(names), "expected": len(names), "captured": len(names),
                 "gates": len(gate_names), "reference_gates": len(gate_names), "outputs": len(OUTPUTS),
                 "reference_outputs": len(OUTPUTS)}
        for field, size in sizes.items():
            if len(record.get(field, "")) != size:
                fail(f"pattern {record['pattern']} has no {field} of {size} values in {results_path}")
        ports = [(name, port) for name, port, _, _ in record.get("memory", [])]
        if ports != [(name, port) for name in sorted(memories) for port in MEMORY_INPUTS]:
            fail(f"pattern {record['pattern']} lacks SRAM inputs in {results_path}")

    # comparison
    load_errors = []
    mismatches = []
    unknown_captured = []
    unknown_expected = []
    moved = []
    gate_mismatches = []
    output_mismatches = []
    memory_mismatches = []
    unknown_gates = []
    opened = [0] * len(gate_names)
    closed = [0] * len(gate_names)
    compared = [index for index, name in enumerate(names) if name not in masked_set]
    for record in records:
        pattern = record["pattern"]
        pulsed = record["clock"]
        loaded, held, expected, captured = (record[field] for field in ("loaded", "held", "expected", "captured"))
        for index, name in enumerate(names):
            if held[index] != loaded[index]:
                load_errors.append((pattern, name, loaded[index], held[index]))
        for index in compared:
            name = names[index]
            if captured[index] not in "01":
                unknown_captured.append((pattern, name, expected[index], captured[index]))
            if expected[index] not in "01":
                unknown_expected.append((pattern, name, expected[index], captured[index]))
            elif captured[index] in "01" and captured[index] != expected[index]:
                mismatches.append((pattern, name, expected[index], captured[index]))
            if clock_of_flop[name] != pulsed and captured[index] != loaded[index]:
                moved.append((pattern, name, loaded[index], captured[index]))
        for index, name in enumerate(OUTPUTS):
            if record["outputs"][index] not in "01" or record["outputs"][index] != record["reference_outputs"][index]:
                output_mismatches.append((pattern, name, record["reference_outputs"][index], record["outputs"][index]))
        for name, port, netlist_bits, reference_bits in record["memory"]:
            for position, (value, wanted) in enumerate(zip(netlist_bits, reference_bits)):
                if value not in "01" or value != wanted or len(netlist_bits) != len(reference_bits):
                    bit = f"[{len(netlist_bits) - 1 - position}]" if len(netlist_bits) > 1 else ""
                    memory_mismatches.append((pattern, f"{name}.{port}{bit}", wanted, value))
        for index, name in enumerate(gate_names):
            if gate_clocks[index] != pulsed:
                continue
            state = record["gates"][index]
            if state == "1":
                opened[index] += 1
            elif state == "0":
                closed[index] += 1
            else:
                unknown_gates.append((pattern, name, record["reference_gates"][index], state))
            if state != record["reference_gates"][index]:
                gate_mismatches.append((pattern, name, record["reference_gates"][index], state))
    both = [name for index, name in enumerate(gate_names) if opened[index] and closed[index]]
    one_way = [index for index, name in enumerate(gate_names) if not (opened[index] and closed[index])]

    # report
    summary = [
        f"capture: patterns, {arguments.pix_patterns} pulsing pix_clk and {arguments.reg_patterns} pulsing reg_clk, seed {arguments.seed}",
        f"capture: flops, {len(compared)} compared in each pattern, {len(masked_set)} masked, "
        f"{len(compared) * len(records)} comparisons",
        f"capture: flops compared through the map, {len(through_map)}",
        f"capture: spare flops compared against 0, {len(against_zero)}",
        f"capture: outputs, {len(OUTPUTS)} compared before each capture edge, and the inputs of "
        f"{len(memories)} SRAMs",
        f"capture: clock gates, {len(both)} of {len(gate_names)} seen both closed and open at their capture edge",
    ]
    groups = [
        ("load", "loaded, held before capture", "flop loads wrong", load_errors),
        ("mismatch", "expected, captured", "mismatches", mismatches),
        ("unknown captured", "expected, captured", "unknown values captured", unknown_captured),
        ("unknown expected", "expected, captured", "unknown values in the reference", unknown_expected),
        ("held clock moved", "loaded, captured", "flops of the held clock changed", moved),
        ("output differs", "reference, netlist", "outputs before capture unlike the reference", output_mismatches),
        ("SRAM input differs", "reference, netlist", "SRAM inputs before capture unlike the reference",
         memory_mismatches),
        ("gate differs", "reference, netlist", "gate states unlike the reference", gate_mismatches),
        ("gate unknown", "reference, netlist", "gate states unknown", unknown_gates),
    ]
    details = []
    for label, columns, _, entries in groups:
        summary.append(f"capture: {label}, {len(entries)}")
        for pattern, name, first, second in entries:
            details.append(f"{label}: pattern {pattern} {name} ({columns}) {first} {second}")
    for index in one_way:
        details.append(f"gate one way: {gate_names[index]} on {gate_clocks[index]}, "
                       f"open {opened[index]} and closed {closed[index]} times")

    reasons = [f"{len(entries)} {phrase}" for _, _, phrase, entries in groups if entries]
    if one_way:
        reasons.append(f"{len(one_way)} of {len(gate_names)} clock gates not seen both closed and open")

    for line in summary:
        print(line)
    for line in details[:SHOWN]:
        print(f"capture: {line}")
    if len(details) > SHOWN:
        print(f"capture: {len(details) - SHOWN} more lines in {report_path}")
    verdict = f"capture: FAIL, {', '.join(reasons)}" if reasons else "capture: pass"

    with open(report_path, "w") as report:
        report.write(f"netlist {arguments.netlist}\nreference {arguments.reference}\nchains {arguments.chains}\n")
        report.write(f"map {arguments.map or 'none'}\n")
        report.write(f"simulation {elapsed:.0f} s\n")
        report.write("\n".join(summary + details) + "\n\n")
        report.write("clock gate, clock, open, closed\n")
        for index, name in enumerate(gate_names):
            report.write(f"{name} {gate_clocks[index]} {opened[index]} {closed[index]}\n")
        report.write("\n" + verdict + "\n")
    print(verdict)
    if reasons:
        sys.exit(1)


if __name__ == "__main__":
    main()
