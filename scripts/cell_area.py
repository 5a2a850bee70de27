#!/usr/bin/env python3
"""Cell area by class"""

# Reads a DEF or a structural Verilog netlist and the kit's LEF sizes, and prints the area of the
# standard logic cells (every cell but taps, fillers and decaps), taps, fillers and decaps, and macros.
import argparse
import re
import sys
from pathlib import Path

import kit_path

LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_128x64.lef"]


def lef_sizes():
    sizes = {}
    lef_folder = kit_path.platform("cell_area") / "lef"
    for name in LEFS:
        macro = None
        for line in (lef_folder / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def masters_of_def(path):
    text = Path(path).read_text()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return re.findall(r"^\s*- \S+ (\S+)", body, re.M)


def masters_of_verilog(path, sizes):
    masters = []
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", Path(path).read_text(), re.M):
        if match.group(1) in sizes:
            masters.append(match.group(1))
    return masters


def kind(master):
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a DEF or a structural Verilog netlist")
    args = parser.parse_args()
    sizes = lef_sizes()
    if args.design.endswith(".def"):
        masters = masters_of_def(args.design)
    else:
        masters = masters_of_verilog(args.design, sizes)
    if not masters:
        print(f"cell_area: FAIL, no cell read from {args.design}")
        return 1
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        print(f"cell_area: FAIL, no LEF size for {', '.join(unknown[:5])}")
        return 1
    areas = {}
    counts = {}
    for master in masters:
        areas[kind(master)] = areas.get(kind(master), 0.0) + sizes[master]
        counts[kind(master)] = counts.get(kind(master), 0) + 1
    for name in ("logic", "taps", "fill and decap", "macros"):
        print(f"{name:15s} {counts.get(name, 0):8d} cells {areas.get(name, 0.0):10.1f} um2")
    print(f"{'logic and macros':15s} {'':14s} {areas.get('logic', 0.0) + areas.get('macros', 0.0):10.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
