import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
for port in arguments.port:
    name = re.escape(port)
    before = text

    # header, declaration and plain assignments
    text = re.sub(r",\s*\b" + name + r"\b(?=\s*[,)])", "", text, count=1)
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    if text == before:
        raise SystemExit(f"port {port} is not an output of the netlist")

    # A cell that drove a bit of the port keeps its load as a wire of its own.
    bits = sorted(set(re.findall(r"(?<![\\\w.])" + name + r"\[(\d+)\]", text)), key=int)
    text = re.sub(r"(?<![\\\w.])" + name + r"\[(\d+)\]", port + r"_removed_\1", text)
    declarations = "".join(f" wire {port}_removed_{bit};\n" for bit in bits)
    text = re.sub(r"(\);\n)", r"\1" + declarations.replace("\\", "\\\\"), text, count=1)
    if re.search(r"(?<![\\\w.])" + name + r"(?![\w\[])", text):
        raise SystemExit(f"port {port} is still read as a whole in the netlist")

open(arguments.output, "w").write(text)
