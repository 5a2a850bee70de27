#!/usr/bin/env python3
# Read-back top generator

"""Writes the read-back top: two copies of the block (west and east) from the
pins of its LEF abstract, with an ASAP7 register on every port of each copy.
An input of the block is driven by a register whose D is a top input, and an
output of the block feeds a register whose QN is a top output. The clock goes
straight to both copies and every register.
Usage: make_top.py LEF OUT_V"""

import re
import sys

BLOCK = "tallapoosa_sd"
CLOCK = "clk"
REGISTER = "DFFHQNx1_ASAP7_75t_R"
COPIES = ["west", "east"]


def lef_pins(path):
    """(name, direction) of each signal pin of the block, in the LEF's order"""
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", open(path).read(), re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (INPUT|OUTPUT|INOUT)", body)
        if not direction or direction.group(1) == "INOUT":
            raise ValueError(f"pin {name} has no INPUT or OUTPUT direction")
        pins.append((name, direction.group(1).lower()))
    return pins


def flat(name):
    return re.sub(r"\[(\d+)\]$", r"_\1", name)


def buses(pins):
    """Ports of the block as {base: (direction, [bits] or None)}, in pin order"""
    grouped = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, (direction, []))
        if bit is not None:
            entry[1].append(bit)
    return grouped


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        pins = lef_pins(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"make_top: FAIL, {error}")
        return 1
    if (CLOCK, "input") not in pins:
        print(f"make_top: FAIL, the LEF has no input {CLOCK}")
        return 1
    signals = [(name, direction) for name, direction in pins if name != CLOCK]
    ports = [CLOCK]
    lines = []

    # Top ports
    declarations = [f"  input {CLOCK};"]
    for copy in COPIES:
        for name, direction in signals:
            if direction == "input":
                ports.append(f"{copy}_d_{flat(name)}")
                declarations.append(f"  input {copy}_d_{flat(name)};")
            else:
                ports.append(f"{copy}_q_{flat(name)}")
                declarations.append(f"  output {copy}_q_{flat(name)};")

    # Registers and the block of each copy
    for copy in COPIES:
        lines.append("")
        for name, direction in signals:
            lines.append(f"  wire {copy}_{flat(name)};")
        for name, direction in signals:
            net = f"{copy}_{flat(name)}"
            if direction == "input":
                lines.append(f"  {REGISTER} {copy}_in_{flat(name)} (.CLK({CLOCK}), .D({copy}_d_{flat(name)}), .QN({net}));")
            else:
                lines.append(f"  {REGISTER} {copy}_out_{flat(name)} (.CLK({CLOCK}), .D({net}), .QN({copy}_q_{flat(name)}));")
        connections = []
        for base, (direction, bits) in buses(pins).items():
            if not bits:
                net = CLOCK if base == CLOCK else f"{copy}_{base}"
                connections.append(f".{base}({net})")
            else:
                if sorted(bits) != list(range(len(bits))):
                    print(f"make_top: FAIL, bus {base} has bits {sorted(bits)}")
                    return 1
                nets = ", ".join(f"{copy}_{base}_{bit}" for bit in reversed(range(len(bits))))
                connections.append(f".{base}({{{nets}}})")
        lines.append(f"  {BLOCK} {copy} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines.append("  );")

    with open(sys.argv[2], "w") as out:
        out.write("// Read-back top of the block, written by readback/make_top.py from the block's LEF\n")
        out.write("module readback_top (\n    " + ",\n    ".join(ports) + "\n);\n")
        out.write("\n".join(declarations) + "\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")
    print(f"make_top: wrote {sys.argv[2]}, {len(COPIES)} copies, {len(COPIES) * len(signals)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
