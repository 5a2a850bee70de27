# Netlist copy with one gate swapped

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with its first instance of one cell made another cell")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--into", default="XNOR2x2_ASAP7_75t_R")
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        netlist = text.read()
    pattern = re.compile(rf"^(\s*){re.escape(arguments.cell)}(\s+)(\S+)", re.MULTILINE)
    match = pattern.search(netlist)
    if match is None:
        print(f"swap_gate: FAIL, no {arguments.cell} in {arguments.netlist}")
        return 1
    swapped = netlist[:match.start()] + f"{match.group(1)}{arguments.into}{match.group(2)}{match.group(3)}" \
        + netlist[match.end():]
    with open(arguments.out, "w") as out:
        out.write(swapped)
    print(f"swap_gate: {match.group(3)} is now {arguments.into} instead of {arguments.cell}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
