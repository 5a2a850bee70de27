#!/usr/bin/env python3
"""Workload power by class"""

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    ("macro_stated", "macros, stated power"),
    ("macro_clock", "macros, clock-pin energy"),
    ("macro_other", "macros, other Liberty power"),
    ("flops", "flops"),
    ("clock_buffers", "clock buffers"),
    ("clock_gates", "clock gates"),
    ("logic", "logic"),
    ("inverters", "inverters"),
    ("buffers", "buffers"),
    ("physical", "fill, decap and taps"),
]
MACRO_CLASSES = ("macro_stated", "macro_clock", "macro_other")

# cell families of the kit's standard cells, by the name before _ASAP7_75t_
FLOPS = re.compile(r"(SDF[HL]|DFF\w+|ASYNC_DFFH|DHL|DLL)x\d+")
GATES = re.compile(r"ICGx\w+")
INVERTERS = re.compile(r"INVx(p33|p67|\d+)|CKINVDCx\w+")
BUFFERS = re.compile(r"(BUFx\d+f?|HB\dxp67)")
LOGIC = re.compile(r"(AND\d|OR\d|NAND\d|NOR\d|XOR\d|XNOR\d|AO\d+|OA\d+|AOI\d+|OAI\d+|MAJI?|FA|HA|"
                   r"A2O1A1I|A2O1A1O1I|O2A1O1I|TIEHI|TIELO)x\w+")
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|DECAPx\d+|TAPCELL|TAPCELL_WITH_FILLER)")
STANDARD = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)")


class Refused(Exception):
    pass


# Included files add up, with paths from the project's root, as sign-off reads them.
def read_config(path):
    config = tomllib.loads(path.read_text())
    stated = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include")
    for name in [included] if isinstance(included, str) else included or []:
        for cell, milliwatts in read_config(Path(name)).items():
            if cell in stated:
                raise Refused(f"power.macro_mw.{cell} is given twice")
            stated[cell] = milliwatts
    return stated


def read_instances(path):
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise Refused(f"{path}: the last line has no line end, so the file is cut short")
    if lines[0].split("\t") != HEADER:
        raise Refused(f"{path}:1: header is not {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in power):
                raise ValueError
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line: {line[:120]}")
        if fields[0] in instances:
            raise Refused(f"{path}:{number}: instance {fields[0]} appears twice")
        if abs(sum(power[:3]) - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
            raise Refused(f"{path}:{number}: total is not the sum of its parts: {line[:120]}")
        instances[fields[0]] = (fields[1], power)
    if not instances:
        raise Refused(f"{path}: no instance")
    return instances


def read_def_masters(path, hashes):
    data = path.read_bytes()
    if hashlib.sha256(data).hexdigest() not in hashes:
        raise Refused(f"{path} is not the DEF that the sign-off run read")
    text = data.decode()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Refused(f"{path}: no COMPONENTS section")
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    if len(masters) != int(section.group(1)):
        raise Refused(f"{path}: {len(masters)} components read, the section states {section.group(1)}")
    return masters


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    for line in path.read_text().splitlines():
        words = line.split(" ", 2)
        if words[0] == "GROUP":
            if len(words) != 3 or words[1] not in groups:
                raise Refused(f"{path}: unparsed group line: {line[:120]}")
            groups[words[1]].add(words[2])
    if not groups["sequential"] or not groups["clock"]:
        raise Refused(f"{path}: no sequential or no clock group")
    return groups


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    raise Refused("unbalanced braces in a Liberty file")


def clock_pin_energy(folder):
    energies = {}
    for path in sorted(folder.glob("macro*.lib")):
        text = path.read_text()
        if 'voltage_unit : "1V"' not in text or not re.search(r"capacitive_load_unit\s*\(1,\s*pf\)", text):
            raise Refused(f"{path}: units are not 1 V and 1 pF, so energies are not in pJ")
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        pins = [block(text, match.start()) for match in re.finditer(r"\bpin\s*\(\s*\"?\w+\"?\s*\)", text)]
        clocks = [pin for pin in pins if re.search(r"\bclock\s*:\s*true", pin)]
        if len(clocks) != 1:
            raise Refused(f"{path}: {len(clocks)} clock pins, not one")
        name = re.match(r"pin\s*\(\s*\"?(\w+)", clocks[0]).group(1)
        energy = []
        for edge in ("rise_power", "fall_power"):
            tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", clocks[0])
            values = {float(value) for table in tables for value in table.split(",")}
            if len(tables) != 1 or len(values) != 1:
                raise Refused(f"{path}: {cell}/{name} {edge} is not one constant table")
            energy.append(values.pop() * 1e-12)
        energies[cell] = (name, energy)
    return energies


def toggle_rates(path, pins):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with path.open() as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in pins:
                    rates[name] = float(match.group(2))
    missing = sorted(set(pins) - set(rates))
    if missing:
        raise Refused(f"{path}: no activity for {len(missing)} macro clock pins, first {missing[0]}")
    return rates


def classify(name, cell, groups, macros):
    if cell in macros:
        return "macro"
    standard = STANDARD.fullmatch(cell)
    if not standard:
        raise Refused(f"unknown cell {cell} ({name})")
    family = standard.group(1)
    on_clock = name in groups["clock"]
    sequential = name in groups["sequential"]
    if PHYSICAL.fullmatch(family):
        kind = "physical"
    elif FLOPS.fullmatch(family):
        kind = "flops"
    elif GATES.fullmatch(family):
        kind = "clock_gates"
    elif INVERTERS.fullmatch(family) or BUFFERS.fullmatch(family):
        kind = "clock_buffers" if on_clock else "inverters" if INVERTERS.fullmatch(family) else "buffers"
    elif LOGIC.fullmatch(family):
        kind = "logic"
    else:
        raise Refused(f"unknown cell {cell} ({name})")

    # check the family against sign-off's group
    if sequential != (kind == "flops"):
        raise Refused(f"{name} ({cell}) is {'' if sequential else 'not '}in the sequential group")
    if on_clock != (kind in ("clock_buffers", "clock_gates")):
        raise Refused(f"{name} ({cell}) is {'' if on_clock else 'not '}on the clock network")
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder of a whole run, e.g. build/signoff/full")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="the final DEF that the run read; default RUN/../../flow/results/final.def")
    parser.add_argument("--config", type=Path, default=Path("signoff/tallapoosa_sd.toml"),
                        help="sign-off configuration that gives power.macro_mw")
    args = parser.parse_args()
    run = args.run
    def_path = args.def_path or run.parent.parent / "flow/results/final.def"
    try:
        return report(run, def_path, args.config)
    except (Refused, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_classes: FAIL, {error}")
        return 1


def report(run, def_path, config):
    # read the run
    print(f"power_classes: reading {run}")
    summary = json.loads((run / "report.json").read_text())
    power_mw = summary["figures"]["power_mw"]
    stated = read_config(config)
    instances = read_instances(run / "power/instances.tsv")
    print(f"power_classes: {len(instances)} instances in power/instances.tsv, sign-off's power_mw {power_mw:.3f}")
    groups = read_groups(run / "power/clocks.log")
    energies = clock_pin_energy(run / "power")

    # classify every instance by its cell and its sign-off group
    macros = {name: cell for name, (cell, _) in instances.items() if cell in stated or cell in energies}
    for cell in set(macros.values()):
        if cell not in stated or cell not in energies:
            raise Refused(f"macro {cell} has no power.macro_mw or no Liberty clock energy")
    macro_cells = set(macros.values())
    kinds = {name: classify(name, cell, groups, macro_cells) for name, (cell, _) in instances.items()}

    # check every instance of the DEF and its master
    masters = read_def_masters(def_path, set(summary["inputs"].values()))
    missing = sorted(set(masters) - set(instances))
    extra = sorted(set(instances) - set(masters))
    if missing or extra:
        raise Refused(f"instances.tsv lacks {len(missing)} instances of the DEF and has {len(extra)} that it lacks, "
                      f"first {(missing + extra)[0]}")
    for name, (cell, _) in instances.items():
        if masters[name] != cell:
            raise Refused(f"{name} is {cell} in instances.tsv but {masters[name]} in the DEF")
    for group, names in groups.items():
        if names - set(instances):
            raise Refused(f"{len(names - set(instances))} instances of the {group} group are not in instances.tsv")

    # read the toggle rates of the macro clock pins
    pins = {f"{name}.{energies[cell][0]}": name for name, cell in macros.items()}
    rates = toggle_rates(run / "activity/activity.tcl", pins)

    # sum each class in mW: internal, switching, leakage, total, and count the instances
    sums = {key: [0.0, 0.0, 0.0, 0.0, 0] for key, _ in CLASSES}

    def add(key, parts, total=None):
        for index, value in enumerate(parts):
            sums[key][index] += value * 1e3
        sums[key][3] += (sum(parts) if total is None else total) * 1e3
        sums[key][4] += 1

    for name, (cell, power) in instances.items():
        kind = kinds[name]
        if kind != "macro":
            add(kind, power[:3])
            continue

        # The macro model charges its clock energy on every edge, whatever the chip enable.
        rise, fall = energies[cell][1]
        clock = rates[f"{name}.{energies[cell][0]}"] / 2 * (rise + fall)
        if clock > power[0] * (1 + 1e-6):
            raise Refused(f"{name}: clock-pin energy {clock * 1e3:.4f} mW over its internal power "
                          f"{power[0] * 1e3:.4f} mW")
        add("macro_clock", [clock, 0.0, 0.0])
        add("macro_other", [power[0] - clock, power[1], power[2]])
        add("macro_stated", [0.0, 0.0, 0.0], stated[cell] * 1e-3)

    # print the table
    print(f"{'class':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for key, title in CLASSES:
        internal, switching, leakage, total, count = sums[key]
        parts = f"{'':29s}" if key == "macro_stated" else f"{internal:9.3f} {switching:9.3f} {leakage:9.3f}"
        print(f"{title:30s} {count:7d} {parts} {total:9.3f}")
    macros_mw = sum(sums[key][3] for key in MACRO_CLASSES)
    cells_mw = sum(sums[key][3] for key, _ in CLASSES if key not in MACRO_CLASSES)
    total_mw = macros_mw + cells_mw
    print(f"{'macros':30s} {'':39s} {macros_mw:9.3f}")
    print(f"{'standard cells':30s} {'':39s} {cells_mw:9.3f}")
    print(f"{'total':30s} {'':39s} {total_mw:9.3f}")

    # check the sum against sign-off's figure
    if abs(total_mw - power_mw) > 0.001:
        raise Refused(f"the classes add up to {total_mw:.4f} mW, sign-off's power_mw is {power_mw:.4f} mW")
    print(f"power_classes: PASS, {len(instances)} instances in {len(CLASSES)} classes, "
          f"total {total_mw:.3f} mW equal to power_mw {power_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
