#!/usr/bin/env python3
# Timing model title

"""Puts a title comment on a timing model of the block in place of the
writer's: corner, modes, generator, layout, the clock and case analysis of the
mode that it was written in, the asynchronous inputs, and the SRAM derate, all
as the views' SDC sets them. Fails if that SDC lacks any of them, or if the
model has an arc on an asynchronous input. OTHER_MODES are the modes whose
models this one was found to bound.
Usage: lib_header.py RAW_LIB VIEWS_SDC MODE CORNER LAYOUT OUT_LIB [OTHER_MODES...]"""

import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "bist", "shift")


def macro_derates(text):
    """early and late cell derates of each macro library cell named in the SDC"""
    derates = {}
    pattern = re.compile(r"^set_timing_derate -cell_delay -(early|late) (\S+) \[get_lib_cells \{(fakeram\w*)/\w+\}\]", re.M)
    for match in pattern.finditer(text):
        derates.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
    return derates


def asynchronous_bound(text):
    """ports and value of the SDC's maximum delay that ignores the clock latency"""
    joined = text.replace("\\\n", "")
    match = re.search(r"^set_max_delay -ignore_clock_latency\s+-from (.*) ([\d.]+)$", joined, re.M)
    if not match:
        return [], None
    return sorted(re.findall(r"get_ports \{([^}]+)\}", match.group(1))), float(match.group(2))


def main():
    if len(sys.argv) < 7:
        print(__doc__)
        return 2
    raw, sdc, mode, corner, layout, out = sys.argv[1:7]
    others = sys.argv[7:]
    if corner not in CORNERS or mode not in MODES or not set(others) <= set(MODES) - {mode}:
        print(f"lib_header: FAIL, unknown mode or corner in {mode} {corner} {' '.join(others)}")
        return 1
    constraints = open(sdc).read()

    # SRAM derate
    derates = macro_derates(constraints)
    pairs = {(values.get("early"), values.get("late")) for values in derates.values()}
    if not derates or len(pairs) != 1 or None in next(iter(pairs)):
        print(f"lib_header: FAIL, {sdc} gives no single early and late derate for the SRAM macros ({derates})")
        return 1
    early, late = next(iter(pairs))

    # Clock, case analysis and asynchronous inputs of the mode
    period = re.search(r"^create_clock -name clk -period ([\d.]+) ", constraints, re.M)
    cases = re.findall(r"^set_case_analysis (\d) \[get_ports \{(\w+)\}\]", constraints, re.M)
    ports, bound = asynchronous_bound(constraints)
    if not period or not cases or not ports:
        print(f"lib_header: FAIL, {sdc} lacks the clock, the case analysis or the asynchronous inputs")
        return 1

    # Title in place of the writer's
    text = open(raw).read()
    text = re.sub(r"\A(/\*[^\n]*\*/\n)+", "", text)
    if not text.startswith("library"):
        print(f"lib_header: FAIL, {raw} does not start with a library group")
        return 1
    for port in ports:
        start = text.find(f'pin("{port}")')
        end = text.find("\n    }", start)
        if start < 0 or "timing()" in text[start:end]:
            print(f"lib_header: FAIL, {raw} has no pin {port}, or an arc on it")
            return 1
    modes = [mode] + others
    served = f"the {', '.join(modes[:-1])} and {modes[-1]} modes" if others else f"the {mode} mode"
    written = ", ".join(f"{port} {value}" for value, port in sorted(cases, key=lambda case: case[1]))
    title = (
        f"/* Tallapoosa-SD timing model, {corner} corner ({CORNERS[corner]}), for {served}, written by make handoff\n"
        f"   (tools/handoff.tcl, scripts/lib_header.py) from the layout {layout}.\n"
        f"   Written in {mode} mode (clk at {float(period.group(1)):g} ps, {written}).\n")
    if others:
        title += (
            f"   Its arcs bound those of the models written in {' and '.join(others)} mode (readback/model_bound.py),\n"
            f"   so it serves every mode.\n")
    title += (
        f"   {' and '.join(ports)} have no arc: they are asynchronous, and the block bounds the path\n"
        f"   from each of these pins to its synchronizer's first stage to {bound:g} ps.\n"
        f"   The SRAM macros ({', '.join(sorted(derates))}) are timed from their typical view alone,\n"
        f"   with cell derates of {early:.2f} early and {late:.2f} late. */\n")
    with open(out, "w") as lib:
        lib.write(title + text)
    print(f"lib_header: wrote {out}, {corner} corner, for {served}, SRAM derate {early:.2f}/{late:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
