#!/usr/bin/env python3
"""The flow's worst setup paths against sign-off's, endpoint by endpoint and component by component."""
import argparse
import os
import re
import statistics
import sys

CORNER = "ss_100C_1v60"
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^([v^]) (\S+) \((.+)\)$")
CLOCK_ROWS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
CHECKS = ("library setup time", "library recovery time", "clock gating setup time", "output external delay")
HEADINGS = ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Fanout", "---")

# components in the order of the table, each with the sign by which it adds to slack
COMPONENTS = [
    ("data arrival", None),
    ("data path", None),
    ("data net load", None),
    ("launch latency", -1),
    ("external input", -1),
    ("cell delays", -1),
    ("net delays", -1),
    ("capture latency", +1),
    ("crpr", +1),
    ("uncertainty", +1),
    ("check", +1),
]


class Unreadable(Exception):
    pass


def split_row(line):
    words = line.split()
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            break
    return values, " ".join(words[len(values):])


def read_path(block, start, where):
    path = {"start": start, "srams": set(), "stages": {}}
    edges = {}
    part = "launch"
    clock_time = None
    launch_time = None
    data = []
    has_nets = False
    for number, line in block:
        stripped = line.strip()
        if not stripped or stripped.startswith(HEADINGS) or stripped.startswith("("):
            continue
        values, text = split_row(line)
        if not values and text.endswith(" (net)"):
            has_nets = True
            continue
        edge = EDGE.match(text)
        pin = PIN.match(text)
        if text[:2] in ("^ ", "v ") and not pin:
            text = text[2:]

        if part == "launch":
            if edge and len(values) == 2 and "launch" not in edges:
                edges["launch"] = clock_time = values[1]
            elif text in CLOCK_ROWS and len(values) == 2:
                clock_time = values[1]
            elif text == "input external delay" and len(values) == 2 and launch_time is None:
                launch_time = clock_time
                path["external input"] = values[0]
            elif pin and len(values) in (3, 5) and launch_time is None:
                # a bound that ignores clock latency starts at the register's clock pin
                edges.setdefault("launch", 0.0)
                clock_time = values[-1]
                if pin.group(2).startswith(start + "/"):
                    launch_time = values[-1]
            elif pin and len(values) in (3, 5):
                data.append(("cell" if len(values) == 5 else "net", values[-2]))
                if len(values) == 5:
                    path["data net load"] = path.get("data net load", 0.0) + values[1]
                    path["stages"][pin.group(2)] = (values[1], values[-2])
                path["end"] = pin.group(2)
                if "sky130_sram_" in pin.group(3):
                    path["srams"].add(pin.group(3))
            elif text == "data arrival time" and len(values) == 1:
                path["data arrival"] = values[0]
                part = "capture"
            else:
                raise Unreadable(f"{where}:{number}: cannot read '{stripped}'")
        elif part == "capture":
            if (edge or text == "max_delay") and len(values) == 2 and "capture" not in edges:
                edges["capture"] = clock_time = values[1]
                if not edge:
                    path["uncertainty"] = 0.0
            elif text in CLOCK_ROWS and len(values) == 2:
                clock_time = values[1]
            elif pin and len(values) in (3, 5):
                clock_time = values[-1]
                if "sky130_sram_" in pin.group(3):
                    path["srams"].add(pin.group(3))
            elif text == "clock uncertainty" and len(values) == 2:
                path["uncertainty"] = values[0]
            elif text == "clock reconvergence pessimism" and len(values) == 2:
                path["crpr"] = values[0]
            elif text in CHECKS and len(values) == 2:
                path["check"] = path.get("check", 0.0) + values[0]
            elif text == "data required time" and len(values) == 1:
                path["required"] = values[0]
                part = "summary"
            else:
                raise Unreadable(f"{where}:{number}: cannot read '{stripped}'")
        else:
            if text in ("data required time", "data arrival time") and len(values) == 1:
                continue
            if text.startswith("slack (") and len(values) == 1:
                path["slack"] = values[0]
            else:
                raise Unreadable(f"{where}:{number}: cannot read '{stripped}'")

    if launch_time is None or "capture" not in edges or "end" not in path:
        raise Unreadable(f"{where}: the path from {start} has no launch clock, capture clock or endpoint")
    for key in ("slack", "required", "uncertainty"):
        if key not in path:
            raise Unreadable(f"{where}: the path to {path['end']} has no {key}")
    path.setdefault("crpr", 0.0)
    path.setdefault("check", 0.0)
    path.setdefault("external input", 0.0)
    path.setdefault("data net load", 0.0)
    path["launch latency"] = launch_time - edges["launch"]
    path["data path"] = path["data arrival"] - launch_time - path["external input"]
    path["capture latency"] = clock_time - edges["capture"]
    # without input pins a report folds each net's delay into the cell after it
    if has_nets:
        path["cell delays"] = sum(delay for kind, delay in data if kind == "cell")
        path["net delays"] = sum(delay for kind, delay in data if kind == "net")
    else:
        path["cell delays"] = path["net delays"] = None

    # the parts must give the times that the report prints, to its rounding
    required = edges["capture"] + path["capture latency"] + path["uncertainty"] + path["crpr"] + path["check"]
    if abs(required - path["required"]) > 0.0004 or abs(path["required"] - path["data arrival"] - path["slack"]) > 0.0002:
        raise Unreadable(f"{where}: the path to {path['end']} does not add up to its required time and slack")
    if has_nets:
        arrival = edges["launch"] + path["launch latency"] + path["external input"] + path["cell delays"] + path["net delays"]
        if abs(arrival - path["data arrival"]) > 0.0002 + 0.00005 * len(data):
            raise Unreadable(f"{where}: the path to {path['end']} does not add up to its arrival time")
    return path


def read_report(file_name):
    """The '# ' lines of a report and its paths by endpoint pin."""
    if not os.path.isfile(file_name):
        raise Unreadable(f"{file_name}: no such file")
    with open(file_name) as file:
        lines = list(enumerate(file.read().split("\n"), 1))
    header = [line[2:] for _, line in lines if line.startswith("# ")]
    paths = {}
    block = None
    for number, line in lines:
        if line.startswith("# "):
            continue
        if line.startswith("Startpoint: "):
            block, start = [], line.split()[1]
        elif block is None:
            if line.strip():
                raise Unreadable(f"{file_name}:{number}: cannot read '{line.strip()}' outside a path")
            continue
        block.append((number, line))
        if re.match(r"^\s+-?\d+\.\d+\s+slack \(", line):
            path = read_path(block, start, f"{file_name}:{block[0][0]}")
            if path["end"] in paths:
                raise Unreadable(f"{file_name}:{number}: a second path to {path['end']}")
            paths[path["end"]] = path
            block = None
    if block is not None:
        raise Unreadable(f"{file_name}: the last path has no slack, so the report was cut short")
    return header, paths


def read_derates(lines, where):
    """{(side, kind, object): factor} from set_timing_derate lines."""
    derates = {}
    for line in lines:
        if not line.startswith("set_timing_derate"):
            continue
        found = re.match(r"^set_timing_derate((?: -\w+)+) ([\d.]+)(?: \[get_lib_cells \{(?:\S+/)?(\S+)\}\])?$", line.strip())
        if not found:
            raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        flags = found.group(1).split()
        sides = [flag[1:] for flag in flags if flag in ("-early", "-late")]
        kinds = [flag[1:] for flag in flags if flag in ("-cell_delay", "-net_delay", "-cell_check")]
        if len(sides) != 1 or len(flags) != len(sides) + len(kinds):
            raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        for kind in kinds or ["cell_delay", "net_delay"]:
            derates[(sides[0], kind, found.group(3) or "design")] = round(float(found.group(2)), 4)
    if not derates:
        raise Unreadable(f"{where}: no set_timing_derate")
    return derates


def derate_text(derates, srams):
    words = [f"{side} {kind.replace('_delay', '')} {factor:.3f}"
             for (side, kind, target), factor in sorted(derates.items()) if target == "design"]
    words += [f"{side} {target} {factor:.3f}" for (side, kind, target), factor in sorted(derates.items())
              if any(target in sram for sram in srams)]
    return ", ".join(words)


def read_signoff_slacks(file_name):
    if not os.path.isfile(file_name):
        raise Unreadable(f"{file_name}: no such file")
    slacks = {}
    ended = False
    with open(file_name) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                raise Unreadable(f"{file_name}:{number}: cannot read a slack")
            slack = float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not ended or not slacks:
        raise Unreadable(f"{file_name}: no slacks, or the file was cut short")
    return slacks


def number(value, width=9):
    return " " * (width - 1) + "-" if value is None else f"{value:{width}.4f}"


def difference(first, second):
    return None if first is None or second is None else first - second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow/path_compare.tcl's paths on the flow's own SPEF")
    parser.add_argument("signoff_spef", help="its paths to the same endpoints on the sign-off run's SPEF")
    parser.add_argument("signoff", help="the sign-off run's folder (timing/func/CORNER, parasitics/)")
    args = parser.parse_args()

    try:
        timing = os.path.join(args.signoff, "timing", "func", CORNER)
        flow_header, flow_paths = read_report(args.flow)
        spef_header, spef_paths = read_report(args.signoff_spef)
        run_slacks = read_signoff_slacks(os.path.join(timing, "sta.tsv"))
        _, run_paths = read_report(os.path.join(timing, "setup.rpt"))
        with open(os.path.join(timing, "effective.sdc")) as file:
            run_sdc = file.read().split("\n")

        ends = [line.split()[1] for line in flow_header if line.startswith("endpoint ")]
        if not ends:
            raise Unreadable(f"{args.flow}: no endpoints")
        spef = os.path.join(args.signoff, "parasitics", f"{CORNER}.spef")
        named = [line.split("parasitics ", 1)[1] for line in spef_header if "parasitics " in line]
        if not named or not os.path.exists(named[0]) or not os.path.samefile(named[0], spef):
            raise Unreadable(f"{args.signoff_spef} was not timed on {spef}")
        flow_derates = read_derates([line[4:] for line in flow_header if line.startswith("sdc ")], args.flow)
        spef_derates = read_derates([line[4:] for line in spef_header if line.startswith("sdc ")], args.signoff_spef)
        run_derates = read_derates(run_sdc, os.path.join(timing, "effective.sdc"))

        gaps = {name: [] for name, _ in COMPONENTS}
        slack_gaps, residuals, shared_loads = [], [], []
        for end in ends:
            for paths, where in ((flow_paths, args.flow), (spef_paths, args.signoff_spef)):
                if end not in paths:
                    raise Unreadable(f"{where}: no path to {end}")
            if end not in run_slacks:
                raise Unreadable(f"{timing}/sta.tsv: no setup slack at {end}")
            flow, other, run = flow_paths[end], spef_paths[end], run_paths.get(end, {})
            run_slack = run_slacks[end]

            print(end)
            starts = sorted({flow["start"], other["start"]} | ({run["start"]} if run else set()))
            print(f"  from {' or '.join(starts)}; sign-off's full path {'in' if run else 'not in'} setup.rpt")
            print(f"  {'':16}{'flow':>9}{'sign-off':>10}{'flow -':>9}{'sign-off':>10}{'SPEF -':>9}")
            print(f"  {'':16}{'':>9}{'SPEF':>10}{'SPEF':>9}{'run':>10}{'run':>9}")
            rows = [("slack", flow["slack"], other["slack"], run_slack)]
            rows += [(name, flow[name], other[name], run.get(name)) for name, _ in COMPONENTS]
            for name, first, second, third in rows:
                print(f"  {name:16}{number(first)}{number(second, 10)}{number(difference(first, second))}"
                      f"{number(third, 10)}{number(difference(second, third))}")
            shared = [pin for pin in flow["stages"] if pin in other["stages"]]
            loads = [sum(path["stages"][pin][0] for pin in shared) for path in (flow, other)]
            delays = [sum(path["stages"][pin][1] for pin in shared) for path in (flow, other)]
            print(f"  {len(shared)} of {len(flow['stages'])} stages shared: load {loads[0]:.1f} against {loads[1]:.1f} fF,"
                  f" delay {delays[0]:.4f} against {delays[1]:.4f} ns")
            shared_loads.append(loads[0] / loads[1] - 1 if loads[1] else 0.0)
            flow_text = derate_text(flow_derates, flow["srams"])
            run_text = derate_text(run_derates, other["srams"])
            print(f"  derates, flow: {flow_text}")
            print(f"  derates, sign-off: {'the same' if flow_text == run_text else run_text}")
            print()

            slack_gaps.append(flow["slack"] - other["slack"])
            residuals.append(other["slack"] - run_slack)
            for name, sign in COMPONENTS:
                gaps[name].append((sign or 1) * (flow[name] - other[name]))

        mean_gap = statistics.mean(slack_gaps)
        print(f"over {len(ends)} endpoints, the flow against its timer on the sign-off run's SPEF")
        print(f"  {'':16}{'mean':>9}{'largest':>9}")
        print(f"  {'slack':16}{mean_gap:9.4f}{max(slack_gaps, key=abs):9.4f}")
        for name, sign in COMPONENTS:
            values = gaps[name]
            line = f"  {name:16}{statistics.mean(values):9.4f}{max(values, key=abs):9.4f}"
            if sign is not None and mean_gap:
                line += f"   {100 * statistics.mean(values) / mean_gap:5.1f}% of the slack difference"
            print(line + (" (fF)" if name == "data net load" else ""))
        print(f"  load on the stages that both paths share: {100 * statistics.mean(shared_loads):+.1f}% in the flow")
        print(f"  that timer against the sign-off run: slack mean {statistics.mean(residuals):.4f},"
              f" largest {max(residuals, key=abs):.4f} ns")
        same = flow_derates == run_derates and flow_derates == spef_derates
        print(f"  derates: {'the same' if same else 'different'} in the flow's and the sign-off run's constraints")
    except (Unreadable, OSError, ValueError, IndexError) as problem:
        sys.exit(f"path_compare: {problem}")


if __name__ == "__main__":
    main()
