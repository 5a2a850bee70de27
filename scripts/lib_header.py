#!/usr/bin/env python3
# Timing model title

"""Puts a title comment on a timing model of the block in place of the
writer's: corner, generator, layout, and the SRAM derate as the views' SDC
sets it. Fails if that SDC derates no SRAM macro.
Usage: lib_header.py RAW_LIB VIEWS_SDC CORNER LAYOUT OUT_LIB"""

import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def macro_derates(path):
    """early and late cell derates of each macro library cell named in the SDC"""
    derates = {}
    pattern = re.compile(r"^set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells \{(fakeram\w*)/\w+\}\]")
    for line in open(path):
        match = pattern.match(line)
        if match:
            derates.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
    return derates


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    raw, sdc, corner, layout, out = sys.argv[1:]
    if corner not in CORNERS:
        print(f"lib_header: FAIL, unknown corner {corner}")
        return 1
    derates = macro_derates(sdc)
    pairs = {(values.get("early"), values.get("late")) for values in derates.values()}
    if not derates or len(pairs) != 1 or None in next(iter(pairs)):
        print(f"lib_header: FAIL, {sdc} gives no single early and late derate for the SRAM macros ({derates})")
        return 1
    early, late = next(iter(pairs))
    text = open(raw).read()
    text = re.sub(r"\A(/\*[^\n]*\*/\n)+", "", text)
    if not text.startswith("library"):
        print(f"lib_header: FAIL, {raw} does not start with a library group")
        return 1
    title = (
        f"/* Tallapoosa-SD timing model, {corner} corner ({CORNERS[corner]}), written by make handoff\n"
        f"   (tools/handoff.tcl, scripts/lib_header.py) from the layout {layout}.\n"
        f"   The SRAM macros ({', '.join(sorted(derates))}) are timed from their typical view alone,\n"
        f"   with cell derates of {early:.2f} early and {late:.2f} late. */\n")
    with open(out, "w") as lib:
        lib.write(title + text)
    print(f"lib_header: wrote {out}, {corner} corner, SRAM derate {early:.2f}/{late:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
