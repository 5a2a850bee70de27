#!/usr/bin/env python3
# Abstract pin order

"""Rewrites the router's LEF abstract of the block with its pins in the order
of the interface's port table (buses from bit 0 upward), then the supplies.
Fails if a port of the table is missing from the abstract or the abstract has
a pin that the table lacks. The supply pins must be the M9 stripes of the
DEF's special nets: if the abstract has none, they are taken from the DEF.
Usage: lef_order.py RAW_LEF INTERFACE_RST DEF OUT_LEF LAYOUT"""

import re
import sys

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"


def port_table(path):
    """(name, direction, width) of each row of the interface's port table, in its order"""
    rows = []
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    if not section:
        raise ValueError(f"no Ports section in {path}")
    for line in section.group(1).splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(north|south|east|west)\s", line)
        if match:
            rows.append((match.group(1), match.group(2), int(match.group(3))))
    if not rows:
        raise ValueError(f"no port rows in the Ports table of {path}")
    return rows


def split_lef(text):
    """Head (up to the first pin), the pin blocks by name, and the tail (obstructions onward)"""
    lines = text.splitlines(keepends=True)
    head, pins, tail = [], {}, []
    index = 0
    while index < len(lines) and not re.match(r"^\s*PIN\s", lines[index]):
        head.append(lines[index])
        index += 1
    while index < len(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", lines[index])
        if not match:
            break
        name = match.group(1)
        block = []
        while index < len(lines):
            block.append(lines[index])
            index += 1
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", block[-1]):
                break
        else:
            raise ValueError(f"pin {name} has no END line")
        if name in pins:
            raise ValueError(f"pin {name} appears twice")
        pins[name] = "".join(block)
    tail = lines[index:]
    return head, pins, tail


def supply_stripes(path):
    """Rectangles in microns of each supply net's M9 stripes, read from the DEF's special nets"""
    stripes = {name: [] for name in SUPPLIES}
    units = None
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(rf"\b{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and net in stripes:
                width, x1, y1 = (int(value) for value in match.group(1, 2, 3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                half = width // 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                stripes[net].append(tuple(value / units for value in box))
    if units is None:
        raise ValueError(f"no UNITS line in {path}")
    return stripes


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def supply_block(name, boxes):
    lines = [f"  PIN {name}\n", "    DIRECTION INOUT ;\n", f"    USE {SUPPLIES[name]} ;\n", "    PORT\n",
             f"      LAYER {SUPPLY_LAYER} ;\n"]
    for box in sorted(boxes, key=lambda box: (-box[0], box[1])):
        lines.append("        RECT  " + " ".join(number(value) for value in box) + " ;\n")
    lines += ["    END\n", f"  END {name}\n"]
    return "".join(lines)


def pin_boxes(block, layer):
    """Rectangles of a pin block on one layer"""
    boxes = []
    current = None
    for line in block.splitlines():
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and current == layer:
            boxes.append(tuple(round(float(value), 4) for value in match.groups()))
    return boxes


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    raw, interface, def_path, out, layout = sys.argv[1:]
    try:
        rows = port_table(interface)
        head, pins, tail = split_lef(open(raw).read())
    except (OSError, ValueError) as error:
        print(f"lef_order: FAIL, {error}")
        return 1

    # Signal pins in the table's order
    ordered = []
    wanted = set()
    problems = []
    for name, direction, width in rows:
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            wanted.add(bit)
            block = pins.get(bit)
            if block is None:
                problems.append(f"port {bit} of the table is missing from the abstract")
                continue
            if f"DIRECTION {DIRECTIONS[direction]} ;" not in block:
                problems.append(f"pin {bit} is not DIRECTION {DIRECTIONS[direction]}")
            ordered.append(block)
    extra = sorted(set(pins) - wanted - set(SUPPLIES))
    for name in extra:
        problems.append(f"pin {name} of the abstract is not in the table")
    if problems:
        for problem in problems:
            print(f"lef_order: FAIL, {problem}")
        return 1

    # Supply pins: the abstract's own if they equal the DEF's M9 stripes, else the DEF's
    try:
        stripes = supply_stripes(def_path)
    except (OSError, ValueError) as error:
        print(f"lef_order: FAIL, {error}")
        return 1
    added = []
    for name in SUPPLIES:
        if not stripes[name]:
            print(f"lef_order: FAIL, the DEF has no {SUPPLY_LAYER} stripes of {name}")
            return 1
        block = pins.get(name)
        expected = sorted(tuple(round(value, 4) for value in box) for box in stripes[name])
        if block is None or not pin_boxes(block, SUPPLY_LAYER):
            ordered.append(supply_block(name, stripes[name]))
            added.append(name)
        elif sorted(pin_boxes(block, SUPPLY_LAYER)) != expected:
            print(f"lef_order: FAIL, the abstract's {name} pin differs from the DEF's {SUPPLY_LAYER} stripes")
            return 1
        else:
            ordered.append(block)

    # Own title in place of the writer's
    head = [line for line in head if not line.startswith("#")]
    title = (f"# Tallapoosa-SD abstract, written by make handoff (tools/handoff.tcl, scripts/lef_order.py) "
             f"from the layout {layout}\n")
    with open(out, "w") as lef:
        lef.write(title + "".join(head) + "".join(ordered) + "".join(tail))
    supplies = ", ".join(f"{name} {len(stripes[name])} stripes" for name in SUPPLIES)
    source = f"added from the DEF: {', '.join(added)}" if added else "the abstract's own, equal to the DEF's"
    print(f"lef_order: wrote {out}, {len(ordered) - len(SUPPLIES)} signal pins in table order, "
          f"{SUPPLY_LAYER} supplies ({supplies}) {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
