#!/usr/bin/env python3
import argparse
import re
import sys

# Verilator 5.046 runs a sequential UDP as a blocking update, so a process on the same clock edge,
# such as an SRAM model's input register, can take a flop's new Q (run r37). The kit's three
# edge-triggered flop UDPs are replaced by modules of the same names and ports that update with
# nonblocking assignments; every other definition is kept as it is.
FLOPS = {
    "sky130_fd_sc_hd__udp_dff$P": ("Q, D, CLK", "input D, CLK;",
                                   "always @(posedge CLK) Q <= D;"),
    "sky130_fd_sc_hd__udp_dff$PR": ("Q, D, CLK, RESET", "input D, CLK, RESET;",
                                    "always @(posedge CLK or posedge RESET) Q <= RESET ? 1'b0 : D;"),
    "sky130_fd_sc_hd__udp_dff$PS": ("Q, D, CLK, SET", "input D, CLK, SET;",
                                    "always @(posedge CLK or posedge SET) Q <= SET ? 1'b1 : D;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--primitives", required=True, help="the kit's primitives.v")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.primitives).read()
    for name, (ports, inputs, body) in FLOPS.items():
        module = f"module {name} ({ports});\n    output reg Q;\n    {inputs}\n    {body}\nendmodule"
        text, count = re.subn(rf"primitive {re.escape(name)} \(.*?endprimitive", lambda _: module, text, flags=re.S)
        if count != 1:
            sys.exit(f"verilator primitives: FAIL, {count} definitions of {name} in {arguments.primitives}")
    with open(arguments.out, "w") as output:
        output.write(f"// written by scripts/verilator_primitives.py from {arguments.primitives}\n")
        output.write(text)
    print(f"verilator primitives: {len(FLOPS)} flop UDPs replaced, {arguments.out}")


if __name__ == "__main__":
    main()
