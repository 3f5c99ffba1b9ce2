#!/usr/bin/env python3
import argparse
import re
import sys

import netlist as gates

RECORD = re.compile(r"^\s*\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\)\s*)+)\)\s*$")
HEADER = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b.*\)\s*$")


def saif_name(name):
    # OpenSTA unescapes pin names but looks instance names up as written, and the database keeps
    # the brackets of an escaped Verilog name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def bit_pins(pins):
    """Pins with their bit, where a bus pin takes a concatenation given most significant bit first."""
    width = {}
    for pin, _ in pins:
        width[pin] = width.get(pin, 0) + 1
    seen = {}
    named = []
    for pin, net in pins:
        if width[pin] == 1:
            named.append((pin, net))
        else:
            seen[pin] = seen.get(pin, 0) + 1
            named.append((f"{pin}[{width[pin] - seen[pin]}]", net))
    return named


def read_scoped(path, scope):
    """Net records of exactly the scope's own level, tracking the nesting by parentheses."""
    header = []
    nets = {}
    stack = []
    in_net = []
    found = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].strip().replace("\\", ""))
                in_net.append(False)
                if stack == scope:
                    found = True
            elif text == "(NET":
                if in_net:
                    in_net[-1] = True
            elif text == ")":
                if in_net and in_net[-1]:
                    in_net[-1] = False
                elif stack:
                    stack.pop()
                    in_net.pop()
            elif not stack:
                if HEADER.match(text):
                    header.append(text)
            else:
                match = RECORD.match(text)
                if match and stack == scope and in_net[-1]:
                    nets[match.group(1).replace("\\", "")] = match.group(2).strip()
    return header, nets, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--saif", required=True, help="net activity of the design instance")
    parser.add_argument("--scope", required=True, help="the design instance, as tb/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    try:
        design = gates.Netlist(arguments.netlist, gates.read_directions(arguments.models))
        header, nets, found = read_scoped(arguments.saif, scope)
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: FAIL, {error}")
    if not found or not nets:
        sys.exit(f"saif_pins: FAIL, {arguments.saif} has no net of {arguments.scope}")
    if not any(line.startswith("(DURATION") for line in header):
        sys.exit(f"saif_pins: FAIL, {arguments.saif} gives no DURATION")
    slashed = [name for name in design.pins if "/" in name] + [net for net in nets if "/" in net]
    if slashed:
        sys.exit(f"saif_pins: FAIL, {len(slashed)} names hold the hierarchy divider '/', as {slashed[0]}")

    # every port and every cell pin takes the activity of its net
    written = 0
    missing = []
    with open(arguments.out, "w") as stream:
        stream.write("(SAIFILE\n")
        for line in header:
            stream.write(line + "\n")
        for level, name in enumerate(scope):
            stream.write(f"{' ' * level}(INSTANCE {saif_name(name)}\n")
        indent = " " * len(scope)
        stream.write(f"{indent}(NET\n")
        for port in sorted(design.inputs | design.outputs):
            record = nets.get(port)
            if record is None:
                missing.append(port)
                continue
            stream.write(f"{indent} ({saif_name(port)} {record})\n")
            written += 1
        stream.write(f"{indent})\n")
        for name in sorted(design.pins):
            lines = []
            for pin, net in bit_pins(design.pins[name]):
                record = nets.get(net)
                if record is None:
                    missing.append(f"{name}/{pin}")
                    continue
                lines.append(f"{indent}  ({saif_name(pin)} {record})\n")
            if lines:
                stream.write(f"{indent}(INSTANCE {saif_name(name)}\n{indent} (NET\n")
                stream.writelines(lines)
                stream.write(f"{indent} )\n{indent})\n")
                written += len(lines)
        for level in reversed(range(len(scope))):
            stream.write(f"{' ' * level})\n")
        stream.write(")\n")

    print(f"saif_pins: {len(nets)} nets of {arguments.scope}, {written} pins written, "
          f"{len(missing)} pins on nets without activity")
    for name in missing[:8]:
        print(f"saif_pins: no activity for {name}")
    if written == 0:
        sys.exit("saif_pins: FAIL, no pin written")


if __name__ == "__main__":
    main()
