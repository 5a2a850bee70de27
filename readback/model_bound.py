#!/usr/bin/env python3
# Model bound across modes

"""Checks that one timing model of the block bounds the models of other modes
at the same corner, arc by arc and table entry by table entry: every arc of
another mode is in it, its setup, hold, pulse width, period and late delays
and slews and its latest clock tree path are no smaller, its early delays and
slews and its earliest clock tree path no larger, and its pin capacitances
are equal. In shift the falling clock reaches the latest register up to
0.3 ps earlier than in func (run R20), so the tree paths are bounded, not
equal. Values may fall short by 0.01 ps
(0.01 fF), the models' own resolution, and the widest such shortfall is printed.
Usage: model_bound.py MODEL OTHER_MODEL..."""

import re
import sys

TOLERANCE = 0.01 + 1e-9
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("[^"]*"|[{}();:,]|[^\s{}();:,"]+)', re.S)
LARGER = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period", "max_clock_tree_path"}
SMALLER = {"min_clock_tree_path"}


def tokens(text):
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


def parse(items, at):
    """Statements up to the closing brace: (name, args, value, body) each"""
    statements = []
    while at < len(items) and items[at] != "}":
        name = items[at]
        at += 1
        if items[at] == ":":
            end = items.index(";", at)
            statements.append((name, [], " ".join(items[at + 1:end]).strip('"'), None))
            at = end + 1
            continue
        if items[at] != "(":
            raise ValueError(f"unexpected {items[at]!r} after {name}")
        end = items.index(")", at)
        args = [item.strip('"') for item in items[at + 1:end] if item != ","]
        at = end + 1
        if at < len(items) and items[at] == "{":
            body, at = parse(items, at + 1)
            statements.append((name, args, None, body))
            at += 1
        else:
            statements.append((name, args, None, None))
            if at < len(items) and items[at] == ";":
                at += 1
    return statements, at


def floats(args):
    return [float(value) for arg in args for value in arg.split(",")]


def model(path):
    """(library name, templates, {pin: (capacitance, {arc key: {table: (indices, values)}})})"""
    statements, _ = parse(tokens(open(path).read()), 0)
    (library,) = [statement for statement in statements if statement[0] == "library"]
    templates = {}
    pins = {}
    for name, args, _, body in library[3]:
        if name == "lu_table_template":
            templates[args[0]] = tuple(tuple(floats(index[1])) for index in body if index[0].startswith("index_"))
    for name, args, _, body in library[3]:
        if name != "cell":
            continue
        groups = [statement for statement in body if statement[0] == "pin"]
        for bus in (statement for statement in body if statement[0] == "bus"):
            groups += [statement for statement in bus[3] if statement[0] == "pin"]
        for _, pin_args, _, pin_body in groups:
            capacitance = next((float(value) for key, _, value, _ in pin_body if key == "capacitance"), None)
            arcs = {}
            for key, _, _, timing in pin_body:
                if key != "timing":
                    continue
                attributes = {item[0]: item[2] for item in timing if item[2] is not None}
                arc = (attributes.get("related_pin", ""), attributes["timing_type"],
                       "early" if "sdf_cond" in attributes else "late")
                tables = {}
                for table, table_args, _, table_body in timing:
                    if table_body is None:
                        continue
                    values = [floats(item[1]) for item in table_body if item[0] == "values"]
                    tables[table] = (templates.get(table_args[0], ()), [value for row in values for value in row])
                if arc in arcs:
                    raise ValueError(f"pin {pin_args[0]} has two {arc} arcs")
                arcs[arc] = tables
            pins[pin_args[0]] = (capacitance, arcs)
    return library[1][0], pins


def compare(bound, other):
    """Faults, entries compared, the widest margin and shortfall of the bound (value, pin, arc), extra arcs"""
    faults = []
    entries = 0
    widest = (0.0, "", "")
    short = (0.0, "", "")
    short_entries = {}
    extra = 0
    for pin, (capacitance, arcs) in other.items():
        if pin not in bound:
            faults.append(f"{pin} is missing")
            continue
        bound_capacitance, bound_arcs = bound[pin]
        if capacitance is not None and (bound_capacitance is None or abs(bound_capacitance - capacitance) > TOLERANCE):
            faults.append(f"{pin} capacitance {bound_capacitance} against {capacitance}")
        extra += len(set(bound_arcs) - set(arcs))
        for arc, tables in arcs.items():
            if arc not in bound_arcs:
                faults.append(f"{pin} has no {arc[1]} ({arc[2]}) arc")
                continue
            related, timing_type, kind = arc
            for table, (indices, values) in tables.items():
                if table not in bound_arcs[arc]:
                    faults.append(f"{pin} {timing_type} has no {table}")
                    continue
                bound_indices, bound_values = bound_arcs[arc][table]
                if bound_indices != indices or len(bound_values) != len(values):
                    faults.append(f"{pin} {timing_type} {table} has other indices")
                    continue
                for bound_value, value in zip(bound_values, values):
                    entries += 1
                    if timing_type in SMALLER:
                        margin = value - bound_value
                    elif timing_type in LARGER or kind == "late":
                        margin = bound_value - value
                    else:
                        margin = value - bound_value
                    where = f"{timing_type} ({kind}) {table}"
                    if margin < -TOLERANCE:
                        short_entries.setdefault((pin, where), []).append(-margin)
                    elif margin < short[0]:
                        short = (margin, pin, where)
                    elif margin > widest[0]:
                        widest = (margin, pin, where)
    for (pin, where), shortfalls in short_entries.items():
        faults.append(f"{pin} {where}: {len(shortfalls)} entries up to {max(shortfalls):.2f} short")
    return faults, entries, widest, short, extra


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        name, bound = model(sys.argv[1])
        others = [model(path) for path in sys.argv[2:]]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model_bound: FAIL, a model does not read: {error}")
        return 1
    failed = False
    for other_name, other in others:
        faults, entries, widest, short, extra = compare(bound, other)
        arcs = sum(len(arcs) for _, arcs in other.values())
        if faults or not entries:
            failed = True
            print(f"model_bound: FAIL, {name} does not bound {other_name} ({entries} entries compared):")
            for fault in faults[:10]:
                print(f"model_bound:   {fault}")
            continue
        margin, pin, arc = widest
        larger = f"widest margin {margin:.2f} ({pin} {arc})" if pin else "equal throughout"
        shortfall = f"shortfall {-short[0]:.2f} ({short[1]} {short[2]})" if short[1] else "no shortfall"
        print(f"model_bound: {name} bounds {other_name}: {arcs} arcs, {entries} table entries, "
              f"{extra} arcs of its own more, {larger}, {shortfall}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
