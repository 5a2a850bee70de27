#!/usr/bin/env python3
# Census of enable registers

# Yosys, not synthesis: the synthesis register record names no flop's load-enable net or the logic behind it.

import argparse
import collections
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import kit_path

ROOT = Path(__file__).resolve().parent.parent
LIB_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF"]
MIN_BITS = 8
RESET_COPY = re.compile(r"(^|\.)(\w+_rst_n|reset_sync_n)$")
WORD_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
PASS_CELLS = ("INV", "BUF", "HB")

STUBS = """\
module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK); endmodule
module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
module fakeram7_128x64(output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
"""


def fail(message):
    print(f"enable_census: FAIL, {message}")
    sys.exit(1)


def yosys_script(out, files, k):
    libs = [f"{out}/lib/{group}.lib" for group in LIB_GROUPS]
    return f"""\
read_liberty -lib {' '.join(libs)}
read_verilog -lib <<EOT
{STUBS}EOT
read_slang --no-implicit-memories -DTSD_K={k} --top tallapoosa_sd {' '.join(files)}
hierarchy -top tallapoosa_sd
proc
flatten
delete t:$check
opt_clean
tee -q -o {out}/registers.txt select -list t:$dff
opt_dff
opt_clean
opt_expr
opt_merge t:$*dff* %n
opt_clean
write_json {out}/words.json
techmap
opt_expr
opt_clean
abc {' '.join('-liberty ' + lib for lib in libs)} -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
write_json {out}/mapped.json
"""


def unpack_libs(out):
    (out / "lib").mkdir(parents=True, exist_ok=True)
    kit_lib = kit_path.platform("enable_census") / "lib" / "NLDM"
    for group in LIB_GROUPS:
        found = sorted(kit_lib.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib.gz"))
        if len(found) != 1:
            fail(f"expected one {group} RVT SS library in {kit_lib}, found {len(found)}")
        target = out / "lib" / f"{group}.lib"
        if not target.exists():
            with open(target, "wb") as handle:
                subprocess.run(["zcat", str(found[0])], stdout=handle, check=True)


def register_names(register_list, nets):
    # Proc names a flop after the element or member that it drives, and the
    # netlist keeps the whole variable, so each name is cut back to a wire.
    names = set()
    for line in register_list.read_text().splitlines():
        if "/$driver$" not in line:
            continue
        name = line.strip().split("/$driver$", 1)[1]
        while name not in nets:
            shorter = re.sub(r"(\[\d+\]|\.\w+)$", "", name)
            if shorter == name:
                break
            name = shorter
        if name in nets:
            names.add(name)
    return names


class Netlist:
    def __init__(self, path, registers_file):
        module = json.loads(path.read_text())["modules"]["tallapoosa_sd"]
        self.cells = module["cells"]
        nets = module["netnames"]
        self.clock = module["ports"]["clk"]["bits"][0]
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = name

        # name every bit by the register that drives it, else by a public wire
        registers = register_names(registers_file, nets)
        self.register_of = {}
        self.wire_of = {}
        for name, net in sorted(nets.items(), key=lambda item: len(item[0])):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                if name in registers and bit not in self.register_of:
                    self.register_of[bit] = (name, index)
                if not name.startswith("$") and bit not in self.wire_of:
                    self.wire_of[bit] = (name, index, len(net["bits"]))

        # index the drivers and the clock gates
        self.driver = {}
        self.gate_of = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name
            if cell["type"] == "ICGx1_ASAP7_75t_R":
                self.gate_of[cell["connections"]["GCLK"][0]] = name
        self.cone_memo = {}

    def wire_name(self, bit):
        if bit not in self.wire_of:
            return "(unnamed)"
        name, index, width = self.wire_of[bit]
        return name if width == 1 else f"{name}[{index}]"

    def source_name(self, bit):
        if bit in self.register_of:
            return self.register_of[bit][0]
        if bit in self.wire_of:
            return self.wire_of[bit][0]
        return f"net {bit}"

    def is_flop(self, cell):
        kind = cell["type"]
        return kind in WORD_FLOPS or (kind.startswith("$_") and "DFF" in kind)

    def clock_of(self, cell):
        pins = cell["connections"]
        return (pins.get("C") or pins.get("CLK"))[0]

    def through_buffers(self, bit):
        # skip inverters and buffers, and count the inversions
        inverted = False
        while bit in self.driver:
            cell = self.cells[self.driver[bit]]
            if not cell["type"].startswith(PASS_CELLS):
                break
            if cell["type"].startswith("INV"):
                inverted = not inverted
            bit = next(bits[0] for pin, bits in cell["connections"].items()
                       if cell["port_directions"].get(pin) == "input")
        return bit, inverted

    def cone(self, bit, count_levels):
        # levels of logic above flops, ports and macros, inverters and buffers not counted
        key = (bit, count_levels)
        if not isinstance(bit, int):
            return 0, frozenset()
        if key in self.cone_memo:
            return self.cone_memo[key]
        self.cone_memo[key] = (0, frozenset())
        if bit in self.inputs:
            result = (0, frozenset([f"port {self.inputs[bit]}"]))
        elif bit not in self.driver:
            result = (0, frozenset())
        else:
            cell = self.cells[self.driver[bit]]
            kind = cell["type"]
            if self.is_flop(cell):
                result = (0, frozenset([self.source_name(bit)]))
            elif kind.startswith(("ICG", "fakeram")):
                result = (0, frozenset([f"macro {self.driver[bit]}"]))
            else:
                if count_levels and kind.startswith("$") and not kind.startswith(PASS_CELLS):
                    fail(f"unmapped cell {self.driver[bit]} of type {kind} in an enable cone")
                level = 0 if kind.startswith(PASS_CELLS) else 1
                depth, sources = 0, set()
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) != "input":
                        continue
                    for input_bit in bits:
                        sub_depth, sub_sources = self.cone(input_bit, count_levels)
                        depth = max(depth, sub_depth)
                        sources |= sub_sources
                result = (depth + level, frozenset(sources))
        self.cone_memo[key] = result
        return result


def module_of(cell):
    match = re.search(r"(\w+)\.sv:", cell["attributes"].get("src", ""))
    return match.group(1) if match else "?"


def source_class(depth, sources):
    if any(source.startswith("port ") for source in sources):
        return "port"
    if any(source.startswith("macro ") for source in sources):
        return "macro"
    if depth == 0:
        return "flop"
    if depth == 1:
        return "one gate"
    return f"deeper ({depth})"


def describe(sources, limit=4):
    names = sorted(sources, key=lambda name: (not name.startswith("port "), name))
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/census")
    parser.add_argument("--summary", default=None)
    parser.add_argument("--k", default="8")
    parser.add_argument("--root", default=".", help="folder of design.json and the RTL, inside the checkout")
    parser.add_argument("--label", default="the checkout")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    design = ROOT / args.root / "design.json"
    if not design.exists():
        fail(f"no {design}")
    files = [str(Path(args.root) / name) for name in json.loads(design.read_text())["files"]]

    # elaborate, find the enables and map the logic
    print(f"enable_census: reading {len(files)} RTL files at K={args.k} into Yosys, about two minutes")
    unpack_libs(out)
    script = out / "census.ys"
    script.write_text(yosys_script(out.relative_to(ROOT), files, args.k))
    log = out / "yosys.log"
    run = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        print(run.stdout[-2000:])
        fail(f"yosys exited with {run.returncode}, see {log}")
    words = Netlist(out / "words.json", out / "registers.txt")
    mapped = Netlist(out / "mapped.json", out / "registers.txt")
    print(f"enable_census: {len(words.cells)} word-level and {len(mapped.cells)} mapped cells, tracing every flop")

    # take each mapped flop's enable levels, by the register bit that it drives
    mapped_enable = {}
    for cell in mapped.cells.values():
        if mapped.is_flop(cell) and "E" in cell["connections"]:
            q_bit = cell["connections"]["Q"][0]
            if q_bit in mapped.register_of:
                enable, _ = mapped.through_buffers(cell["connections"]["E"][0])
                mapped_enable[mapped.register_of[q_bit]] = mapped.cone(enable, True)

    # sort every word-level flop bit by its clock and enable
    totals = collections.Counter()
    gated_bits = collections.Counter()
    groups = collections.defaultdict(lambda: {"bits": [], "resets": collections.Counter()})
    unnamed = 0
    for name, cell in words.cells.items():
        if not words.is_flop(cell):
            continue
        if cell["type"] not in WORD_FLOPS:
            fail(f"flop {name} of type {cell['type']} is not one that the census sorts")
        clock = words.clock_of(cell)
        width = len(cell["connections"]["Q"])
        if clock in words.gate_of:
            totals["gated"] += width
            gated_bits[words.gate_of[clock]] += width
            continue
        if clock != words.clock:
            fail(f"flop {name} runs on {words.wire_name(clock)}, neither clk nor a clock gate")
        if "EN" not in cell["connections"]:
            totals["free plain"] += width
            continue
        totals["free enable"] += width
        polarity = int(cell["parameters"]["EN_POLARITY"], 2) == 1
        group = groups[(cell["connections"]["EN"][0], polarity)]
        for q_bit in cell["connections"]["Q"]:
            if q_bit not in words.register_of:
                unnamed += 1
            group["bits"].append((q_bit, module_of(cell)))
        if cell["type"] in ("$sdffe", "$sdffce"):
            rule = "over the enable" if cell["type"] == "$sdffe" else "with the enable"
            group["resets"][(rule, cell["connections"]["SRST"][0])] += width
    if unnamed:
        print(f"enable_census: note, {unnamed} enable flop bits carry no register name of the RTL")

    # describe each group
    rows = []
    for (enable, polarity), group in groups.items():
        registers = collections.Counter()
        modules = collections.Counter()
        depth, sources, missing = 0, set(), 0
        for bit, module in group["bits"]:
            registers[words.source_name(bit)] += 1
            modules[module] += 1
            key = words.register_of.get(bit)
            if key in mapped_enable:
                depth = max(depth, mapped_enable[key][0])
                sources |= mapped_enable[key][1]
            else:
                missing += 1
        if missing == len(group["bits"]):
            _, sources = words.cone(enable, False)
            depth = None
        resets = []
        for (rule, bit), count in sorted(group["resets"].items(), key=lambda item: -item[1]):
            _, reset_sources = words.cone(bit, False)
            what = "reset" if any(RESET_COPY.search(source) for source in reset_sources) else "data"
            resets.append(f"{count} bits {what} {rule}")
        rows.append({
            "enable": ("" if polarity else "!") + words.wire_name(enable),
            "bits": len(group["bits"]),
            "registers": registers,
            "modules": modules,
            "class": "unmapped" if depth is None else source_class(depth, sources),
            "sources": describe(sources),
            "resets": resets,
        })
    rows.sort(key=lambda row: (-row["bits"], row["enable"]))

    # report
    big = [row for row in rows if row["bits"] >= MIN_BITS]
    head = [
        "Enable registers of the RTL on the free clock",
        "",
        f"Generated by scripts/enable_census.py (Yosys {yosys_version()}) at K={args.k} from the RTL of",
        f"{args.label}, with the command",
        f"  scripts/enable_census.py {shlex.join(sys.argv[1:])}",
        "",
        "Method: read_slang without memory inference, proc, flatten, assertions deleted, opt_clean,",
        "opt_dff (enable and synchronous reset taken from each flop's feedback mux) and opt_merge on",
        "the logic alone, so that equal enables share a net and no flop is merged. Flops are grouped",
        "by that net. The logic is then mapped by techmap and abc onto the kit's RVT cells at the slow",
        "corner, and the source of each enable is the mapped cone above its flops: 'flop' is a flop",
        "output, 'one gate' one cell after flops, 'deeper (N)' N cells, 'port' any cone that reaches",
        "an input port; inverters and buffers are not counted. The levels are those of abc's mapping,",
        "which can take two cells where one complex cell would do. A reset 'over the enable' loads",
        "the flop while its enable is low; 'data' marks a constant load that opt_dff takes for a",
        "reset but that no reset copy drives.",
        "",
        "Flop bits",
        "",
        f"  behind the {len(words.gate_of)} clock gates      {totals['gated']:6d}",
        f"  free clock, no enable          {totals['free plain']:6d}",
        f"  free clock, own enable         {totals['free enable']:6d}  in {len(rows)} groups",
        f"    in groups of {MIN_BITS} bits or more   {sum(row['bits'] for row in big):6d}  in {len(big)} groups",
        f"  all                            {sum(totals.values()):6d}",
        "",
    ]

    table = [f"Groups of {MIN_BITS} bits or more", ""]
    table.append(f"{'bits':>5}  {'enable':<36} {'source':<11} registers (bits)")
    for row in big:
        registers = ", ".join(f"{name} ({count})" for name, count in sorted(row["registers"].items()))
        table.append(f"{row['bits']:5d}  {row['enable'][:36]:<36} {row['class']:<11} {registers}")
        table.append(f"{'':5}  {'':36} module {', '.join(sorted(row['modules']))}; from {row['sources']}")
        if row["resets"]:
            table.append(f"{'':5}  {'':36} {'; '.join(row['resets'])}")
    table.append("")

    rest = [f"Groups under {MIN_BITS} bits", ""]
    for row in rows:
        if row["bits"] >= MIN_BITS:
            continue
        registers = ", ".join(f"{name} ({count})" for name, count in sorted(row["registers"].items()))
        reset = f"; {'; '.join(row['resets'])}" if row["resets"] else ""
        rest.append(f"{row['bits']:5d}  {row['enable'][:36]:<36} {row['class']:<11} {registers}{reset}")
    rest.append("")

    # trace each clock gate's enable in the mapped netlist
    gates = ["Clock gates: bits behind each, and the source of its enable", ""]
    gate_classes = collections.Counter()
    mapped_gates = {name: cell for name, cell in mapped.cells.items() if cell["type"] == "ICGx1_ASAP7_75t_R"}
    for gate, count in sorted(gated_bits.items()):
        cell = mapped_gates.get(gate)
        if cell is None:
            fail(f"clock gate {gate} is missing from the mapped netlist")
        enable, _ = mapped.through_buffers(cell["connections"]["ENA"][0])
        depth, sources = mapped.cone(enable, True)
        kind = source_class(depth, sources)
        gate_classes[kind] += 1
        gates.append(f"{count:6d}  {gate:<48} {kind:<11} from {describe(sources)}")
    gates.append("")
    head.insert(head.index("Flop bits") - 1, "")
    head.insert(head.index("Flop bits") - 1, "Clock gate enables: " + ", ".join(
        f"{count} {kind}" for kind, count in sorted(gate_classes.items())) + ".")

    report = out / "enable_census.txt"
    report.write_text("\n".join(head + table + rest + gates))
    for line in head[-6:-1]:
        print(f"enable_census: {line}")
    print(f"enable_census: report in {report.relative_to(ROOT)}")
    if args.summary:
        (ROOT / args.summary).write_text("\n".join(head + table))
        print(f"enable_census: summary in {args.summary}")
    return 0


def yosys_version():
    run = subprocess.run(["yosys", "-V"], stdout=subprocess.PIPE, text=True)
    match = re.search(r"Yosys (\S+)", run.stdout)
    return match.group(1) if match else "unknown"


if __name__ == "__main__":
    sys.exit(main())
