# Cell models from Liberty

import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
STATE = re.compile(r"^\s*(ff|latch|statetable)\s*\(")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(")


def read_cells(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    depth = 0
    with opener(path, "rt") as text:
        for line in text:
            match = CELL.match(line)
            if match:
                name = match.group(1)
                cell = {"pins": {}, "ff": None, "other": None} if name in wanted and name not in cells else None
                if cell is not None:
                    cells[name] = cell
                depth = 1
                pin = None
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match and depth == 1:
                pin = cell["pins"].setdefault(match.group(1), {})
            match_state = STATE.match(line)
            if match_state and depth == 1:
                kind = match_state.group(1)
                if kind == "ff":
                    variables = re.findall(r"\w+", line.split("(", 1)[1].split(")", 1)[0])
                    cell["ff"] = {"state": variables[0], "inverse": variables[1] if len(variables) > 1 else None}
                    pin = cell["ff"]
                else:
                    cell["other"] = kind
            match = ATTRIBUTE.match(line)
            if match and pin is not None and depth == 2:
                pin[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                pin = None
            if depth <= 0:
                cell = None


def expression(function):
    if "'" in function or re.search(r"\w\s+\w", function):
        raise ValueError(f"unsupported function form: {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def model(name, cell):
    if cell["other"]:
        raise ValueError(f"{name} has a {cell['other']} group")
    pins = cell["pins"]
    inputs = sorted(pin for pin, fields in pins.items() if fields.get("direction") == "input")
    outputs = sorted(pin for pin, fields in pins.items() if fields.get("direction") == "output")
    ports = [f"output wire {pin}" for pin in outputs] + [f"input wire {pin}" for pin in inputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    flop = cell["ff"]
    if flop:
        clock = flop.get("clocked_on", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {flop['state']};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {flop['state']} <= {expression(flop['next_state'])};")
        if flop["inverse"]:
            lines.append(f"  wire {flop['inverse']} = ~{flop['state']};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells a netlist uses, from Liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a cell that has a model of its own")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Collect the cells in use
    wanted = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                wanted.add(match.group(1))
    wanted -= set(arguments.skip)
    print(f"liberty_models: {len(wanted)} cell types in {arguments.netlist}", flush=True)

    # Read the libraries
    cells = {}
    for path in arguments.liberty:
        read_cells(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"liberty_models: FAIL, no Liberty cell for {', '.join(missing)}")
        return 1

    # Write the models
    try:
        text = "\n\n".join(model(name, cells[name]) for name in sorted(cells))
    except ValueError as error:
        print(f"liberty_models: FAIL, {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write("// Cell models from Liberty\n\n" + text + "\n")
    flops = sum(1 for cell in cells.values() if cell["ff"])
    print(f"liberty_models: wrote {len(cells)} models, {flops} of them flops, to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
