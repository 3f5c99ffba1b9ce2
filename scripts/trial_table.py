#!/usr/bin/env python3
"""The go or no-go table of revision C's candidates, from the trial timing of each (eco/revc_trial.tcl).

One row a candidate: the slack at each new flop's D, at the qualify flop's D, the worst of the stage
20 colour registers that the selects reach and of the REVISION flops, the worst transition on a
touched net or the qualify flop's output, the pins over a slew or capacitance limit in the whole
design, and the design's worst slack. The candidate chosen has the best worst slack of its own
endpoints among those with no pin over a limit; it is a go only where each new flop's D slack is
at least the margin given. A trial file that lacks a figure fails the table."""

import argparse
import re
import sys
from pathlib import Path


def fail(reason):
    print(f"trial table: FAIL, {reason}")
    sys.exit(1)


def read_trial(path):
    text = path.read_text()
    slacks = {}
    for end, slack in re.findall(r"^(\S+/D)\s+([+-]\d+\.\d+)\s+\d+\.\d+$", text, re.M):
        slacks[end] = float(slack)
    slews = [float(value) for value in re.findall(r"^\S+\s+.+?\s+\d+\.\d+\s+\d+\.\d+\s+(\d+\.\d+)$", text, re.M)]
    worst = re.search(r"^worst slack max (-?\d+\.\d+)", text, re.M)
    over = re.search(r"^pins over a limit: (\d+)$", text, re.M)
    if not slacks or not slews or not worst or not over:
        fail(f"{path} lacks a figure")
    return slacks, max(slews), int(over.group(1)), float(worst.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the trial folder, with candidates.txt and a folder a candidate")
    parser.add_argument("--structures", nargs="+", required=True, help="the register structures tried")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="the least D slack of a new flop, in ns, for a go")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    rows = []
    for structure in args.structures:
        for line in (folder / "candidates.txt").read_text().splitlines():
            number, description = line.split(" ", 1)
            rows.append(row(folder / f"{structure}-{number}", f"{structure}-{number}", description))
    emit(rows, args)


def row(candidate, number, description):
    """One candidate's figures from its folder."""
    slacks, slew, over, worst = read_trial(candidate / "trial.txt")
    held = dict(line.split() for line in (candidate / "spare_map.txt").read_text().splitlines() if line.strip())
    flops = {}
    for flop, register in held.items():
        match = re.search(r"(red|blue)_departs_s19$", register)
        if match and f"{flop}/D" in slacks:
            flops[match.group(1)] = slacks[f"{flop}/D"]
    if set(flops) != {"red", "blue"}:
        fail(f"candidate {number} lacks a new flop's slack")
    qualify = [value for end, value in slacks.items() if end.startswith("u_correct.qualify_s19")]
    stage20 = [value for end, value in slacks.items() if re.match(r"u_correct\.(red|blue)_s20", end)]
    revision = [value for end, value in slacks.items() if end.startswith("u_regs.read_hold")]
    if not qualify or not stage20 or not revision:
        fail(f"candidate {number} lacks an endpoint")
    own = min(list(flops.values()) + qualify + stage20 + revision)
    return (number, description, flops["red"], flops["blue"], qualify[0], min(stage20), min(revision),
            slew, over, worst, own)


def emit(rows, args):
    clean = [row for row in rows if row[8] == 0]
    best = max(clean or rows, key=lambda row: row[10])
    go = min(best[2], best[3]) >= args.margin and best[8] == 0
    lines = ["  candidate    red D   blue D  qualify D  stage 20  REVISION  worst slew  pins over  design worst",
             "-----------  ------  ------  ---------  --------  --------  ----------  ---------  ------------"]
    for row in rows:
        mark = " *" if row is best else "  "
        lines.append(f"{row[0]:>9}{mark}  {row[2]:+.3f}  {row[3]:+.3f}     {row[4]:+.3f}    {row[5]:+.3f}    {row[6]:+.3f}"
                     f"       {row[7]:.3f}  {row[8]:>9}        {row[9]:+.3f}")
    lines.append("")
    for row in rows:
        lines.append(f"{row[0]}: {row[1]}")
    lines.append("")
    lines.append(f"trial: candidate {best[0]} chosen (*), worst slack of its endpoints {best[10]:+.3f} ns, "
                 f"{best[8]} pins over a limit; {'GO' if go else 'NO-GO'} at a margin of {args.margin:.3f} ns on the new flops' D")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
