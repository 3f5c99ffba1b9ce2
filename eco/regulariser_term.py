#!/usr/bin/env python3
"""Writes revision B's regulariser term as a netlist of library cells for the ECO."""

import argparse

LIB = "sky130_fd_sc_hd__"

# delays at ss_100C_1v60 with one or two loads, in ns, from the slow library
DELAY = {
    "and2": 0.30,
    "fa_sum": 1.00,
    "fa_carry": 0.72,
    "ha_sum": 0.55,
    "ha_carry": 0.40,
    "xnor2": 0.45,
    "or2": 0.45,
    "inv": 0.12,
    "a21o": 0.45,
    "a221o": 0.60,
    "maj3": 0.67,
    "xor3": 1.10,
}


class Netlist:
    def __init__(self):
        self.cells = []
        self.nets = []
        self.counter = 0

    def net(self, stem):
        self.counter += 1
        name = f"{stem}_{self.counter}"
        self.nets.append(name)
        return name

    def cell(self, master, stem, pins):
        self.counter += 1
        self.cells.append((LIB + master, f"{stem}_{self.counter}", pins))

    def full_adder(self, bits):
        (ta, a), (tb, b), (tc, c) = bits
        late = max(ta, tb, tc)
        total = self.net("sum")
        carry = self.net("carry")
        self.cell("fa_2", "fa", [("A", a), ("B", b), ("CIN", c), ("COUT", carry), ("SUM", total)])
        return (late + DELAY["fa_sum"], total), (late + DELAY["fa_carry"], carry)

    def half_adder(self, bits):
        (ta, a), (tb, b) = bits
        late = max(ta, tb)
        total = self.net("sum")
        carry = self.net("carry")
        self.cell("ha_2", "ha", [("A", a), ("B", b), ("COUT", carry), ("SUM", total)])
        return (late + DELAY["ha_sum"], total), (late + DELAY["ha_carry"], carry)

    # a + b + 1: the sum is the XNOR and the carry the OR
    def full_adder_one(self, bits):
        (ta, a), (tb, b) = bits
        late = max(ta, tb)
        total = self.net("sum")
        carry = self.net("carry")
        self.cell("xnor2_1", "xnor", [("A", a), ("B", b), ("Y", total)])
        self.cell("or2_1", "or", [("A", a), ("B", b), ("X", carry)])
        return (late + DELAY["xnor2"], total), (late + DELAY["or2"], carry)

    # a full adder of a majority gate and an XOR, whose carry is faster than the adder cell's
    def split_adder(self, bits):
        (ta, a), (tb, b), (tc, c) = bits
        late = max(ta, tb, tc)
        total = self.net("sum")
        carry = self.net("carry")
        self.cell("maj3_2", "majority", [("A", a), ("B", b), ("C", c), ("X", carry)])
        self.cell("xor3_1", "xor", [("A", a), ("B", b), ("C", c), ("X", total)])
        return (late + DELAY["xor3"], total), (late + DELAY["maj3"], carry)

    # a + 1
    def half_adder_one(self, bit):
        ta, a = bit
        total = self.net("sum")
        self.cell("inv_1", "inv", [("A", a), ("Y", total)])
        return (ta + DELAY["inv"], total), (ta, a)


def ripple(netlist, columns, first, last, carry, split=False):
    """Adds columns first..last of at most two bits each and a carry in, which is None, a bit, or 1.
    Returns the sum bits and the carry out of the last column."""
    sums = []
    for column in range(first, last + 1):
        bits = sorted(columns[column])
        if carry == 1:
            if len(bits) == 2:
                total, carry = netlist.full_adder_one(bits)
            else:
                total, carry = netlist.half_adder_one(bits[0])
        elif carry is None:
            if len(bits) == 2:
                total, carry = netlist.half_adder(bits)
            else:
                total, carry = bits[0], None
        else:
            if len(bits) == 2 and split:
                total, carry = netlist.split_adder(bits + [carry])
            elif len(bits) == 2:
                total, carry = netlist.full_adder(bits + [carry])
            else:
                total, carry = netlist.half_adder(bits + [carry])
        sums.append(total)
    return sums, carry


# REG = min(EPS + LOWLIGHT_GAIN * SG[16:7], 65535). The 40 partial products and EPS are reduced
# to two rows by full adders, earliest bits first, and the rows are added by a ripple below the
# select column and, above it, by two ripples for either carry in, of which the carry selects one.
def build(select_column, split_low, sg_arrival, gain_arrival, eps_arrival):
    netlist = Netlist()
    columns = [[] for _ in range(17)]

    # partial products and EPS
    for i in range(4):
        for j in range(10):
            product = netlist.net("product")
            netlist.cell("and2_1", "and", [("A", f"gain[{i}]"), ("B", f"sg[{j}]"), ("X", product)])
            columns[i + j].append((max(gain_arrival, sg_arrival) + DELAY["and2"], product))
    for bit in range(16):
        columns[bit].append((eps_arrival, f"eps[{bit}]"))

    # reduction to two rows, the earliest three bits of a column first
    for column in range(16):
        bits = sorted(columns[column])
        while len(bits) > 2:
            total, carry = netlist.full_adder(bits[:3])
            bits = sorted(bits[3:] + [total])
            columns[column + 1].append(carry)
        columns[column] = bits

    # the two rows' sum: a ripple below the select column, both carries above it
    low, carry = ripple(netlist, columns, 0, select_column - 1, None, split_low)
    high_zero, overflow_zero = ripple(netlist, columns, select_column, 15, None)
    high_one, overflow_one = ripple(netlist, columns, select_column, 15, 1)
    select_time, select = carry

    # Overflow with the carry in at 0 implies it with the carry in at 1, so one AND-OR selects it.
    overflow = netlist.net("overflow")
    netlist.cell("a21o_2", "overflow", [("A1", select), ("A2", overflow_one[1]), ("B1", overflow_zero[1]),
                                         ("X", overflow)])
    overflow_time = max(select_time, overflow_one[0], overflow_zero[0]) + DELAY["a21o"]

    # saturation, merged with the selection above the select column, and the register
    select_low = netlist.net("select_low")
    netlist.cell("inv_2", "select_inverse", [("A", select), ("Y", select_low)])
    outputs = []
    for time, total in low:
        saturated = netlist.net("saturated")
        netlist.cell("or2_1", "saturate", [("A", total), ("B", overflow), ("X", saturated)])
        outputs.append(saturated)
        worst = max(time, overflow_time) + DELAY["or2"]
    for (time_zero, zero), (time_one, one) in zip(high_zero, high_one):
        saturated = netlist.net("saturated")
        netlist.cell("a221o_1", "select", [("A1", select), ("A2", one), ("B1", select_low), ("B2", zero),
                                             ("C1", overflow), ("X", saturated)])
        outputs.append(saturated)
        worst = max(worst, max(time_zero, time_one, select_time + DELAY["inv"], overflow_time) + DELAY["a221o"])
    for bit, saturated in enumerate(outputs):
        netlist.cells.append((LIB + "dfxtp_1", f"regulariser[{bit}]$_DFF_P_",
                              [("CLK", "clk"), ("D", saturated), ("Q", f"regulariser[{bit}]")]))
    return netlist, worst


def write(netlist, path):
    with open(path, "w") as out:
        out.write("// generated by eco/regulariser_term.py\n")
        out.write("module regulariser_term(clk, eps, gain, sg, regulariser);\n")
        out.write("  input clk;\n  input [15:0] eps;\n  input [3:0] gain;\n  input [9:0] sg;\n")
        out.write("  output [15:0] regulariser;\n")
        for net in netlist.nets:
            out.write(f"  wire {net};\n")
        for master, name, pins in netlist.cells:
            escaped = f"\\{name} " if "[" in name else name
            connections = ", ".join(f".{pin}({net})" for pin, net in pins)
            out.write(f"  {master} {escaped} ({connections});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    # Column 9 balances the ripple below it against the two above it. The low ripple's carries
    # come from majority gates, which are faster than the full adder's own carry.
    parser.add_argument("--select-column", type=int, default=9)
    parser.add_argument("--no-split-low", dest="split_low", action="store_false")
    # arrivals after the regulariser's clock edge at ss_100C_1v60 in the routed layout of revision
    # A: clock-to-output of SG's scan flops with the skew between the trees, and for the gain also
    # the later clock of the register file's gate; EPS as it reaches the regulariser
    parser.add_argument("--sg-arrival", type=float, default=1.2)
    parser.add_argument("--gain-arrival", type=float, default=1.6)
    parser.add_argument("--eps-arrival", type=float, default=1.5)
    args = parser.parse_args()
    netlist, worst = build(args.select_column, args.split_low, args.sg_arrival, args.gain_arrival, args.eps_arrival)
    write(netlist, args.out)
    gates = sum(1 for master, name, pins in netlist.cells if not master.endswith("dfxtp_1"))
    print(f"regulariser term: {gates} gates, estimated {worst:.2f} ns from the registers")


if __name__ == "__main__":
    main()
