# Unit placement picture and report

import os
import re

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech, set_thread_count

import kit_path

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = kit_path.platform("unit_picture")

# Units in table order: key, legend, colour, name pattern
# Only registers, clock gates, ties and macros keep their hierarchical names after synthesis.
# Every other gate is given a unit through the netlist (see assign_gates).
STAGE_COLOURS = ["#440154", "#46327e", "#365c8d", "#277f8e", "#1fa187", "#4ac16d", "#a0da39", "#fde725"]
UNITS = [
    ("ingress", "ingress", "#e41a1c", r"^u_ingress\."),
    ("window", "window control", "#ff7f00", r"^u_window_ctrl\."),
    ("prior_ingress", "prior ingress", "#f781bf", r"^u_prior_ingress\."),
    ("bist", "BIST controller", "#17becf", r"^u_bist_ctrl\."),
    ("vector_collars", "vector collars", "#9467bd", r"^u_vector_buffer\."),
    ("rmatrix_collars", "R collars", "#bcbd22", r"^u_rmatrix_buffer\."),
    ("prior_collars", "prior collars", "#6baed6", r"^u_prior_buffer\."),
    ("head", "head", "#ff00ff", r"^u_head\."),
    *[(f"stage{s}", f"stage {s} (level {7 - s})", colour, rf"^stage\[{s}\]\.")
      for s, colour in enumerate(STAGE_COLOURS)],
    ("llr", "LLR unit", "#8c564b", r"^u_llr_unit\."),
    ("output", "output queue", "#1f3fff", r"^u_output_queue\."),
    ("top", "reset synchronizers", "#000000", r"^(u_reset_sync|u_bist_start_sync)\.|^[a-z]+_rst_n\$"),
    ("macros", "SRAM macros", "#d9d9d9", None),
    ("clock", "clock tree", "#303030", r"^(clkbuf_|clkload|macro_clock_(tap|drive)_)"),
    ("buffers", "repair and port buffers", "#a8a8a8",
     r"^(hold|rebuffer|load_slew|max_cap|max_length|fanout|split|wire|repeater|input|output)\d|^scan_(in|out)_buffer_"),
]
UNIT_INDEX = {key: index for index, (key, _, _, _) in enumerate(UNITS)}
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Scan, clock and scan-enable pins join registers of different units
SKIPPED_PINS = {"SI", "SE", "CLK", "clk"}

# Stage region: the east part of the core, in eight slices west to east
STAGE_SHARE = 0.35

# Read buses: head registers, collar read-data flops
BUSES = [
    ("vector", r"^u_head\.receive\[", r"^u_vector_buffer\..*\.u_sram\.rdata\["),
    ("R", r"^u_head\.rmatrix\[", r"^u_rmatrix_buffer\..*\.u_sram\.rdata\["),
    ("prior", r"^u_head\.prior\[", r"^u_prior_buffer\..*\.u_sram\.rdata\["),
]


# Leave through os._exit, because sys.exit inside openroad prints a traceback
def fail(message):
    print(f"unit_picture: FAIL, {message}", flush=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


# Inputs
# TSD_SPEF=placement times a placed DEF on wires estimated from the placement, with an ideal clock.
# TSD_WIRES names a file of global-route lengths, one 'grt: NET LENGTH PINS' line a net, for a DEF without wires.
settings = {}
for name in ("TSD_DEF", "TSD_SPEF", "TSD_PICTURE", "TSD_REPORT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    settings[name] = os.environ[name]
placed = settings["TSD_SPEF"] == "placement"
wires_file = os.environ.get("TSD_WIRES")
for path in [settings["TSD_DEF"]] + ([] if placed else [settings["TSD_SPEF"]]) + ([wires_file] if wires_file else []):
    if not os.path.isfile(path):
        fail(f"no file {path}")
def_file = settings["TSD_DEF"]
threads = int(os.environ.get("TSD_THREADS", "2"))
set_thread_count(threads)
print(f"unit_picture: {def_file}, {threads} threads", flush=True)

# Libraries and layout
tech = Tech()
design = Design(tech)
# Skip the kit's warnings on timing groups of output pins, hundreds of lines that change nothing here
design.evalTclString("suppress_message STA 1212")
tech.readLef(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                        ("SIMPLE", "211120"), ("SEQ", "220123")):
        library = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_{date}.lib"
        tech.readLiberty(library + ".gz" if os.path.exists(library + ".gz") else library)
for macro in ("fakeram_256x64", "fakeram7_128x64"):
    tech.readLef(f"{PLATFORM}/lef/{macro}.lef")
    tech.readLiberty(f"{PLATFORM}/lib/NLDM/{macro}.lib")
try:
    design.readDef(def_file)
except Exception as error:
    fail(f"cannot read {def_file}: {error}")
block = design.getBlock()
if block is None or not len(block.getInsts()):
    fail(f"{def_file} holds no placed cells")
dbu = float(block.getDbUnitsPerMicron())
core = block.getCoreArea()
die = block.getDieArea()
core_x = core.xMin() / dbu
core_y = core.yMin() / dbu
core_width = core.dx() / dbu
core_height = core.dy() / dbu
die_box = (die.xMin() / dbu - core_x, die.yMin() / dbu - core_y, die.xMax() / dbu - core_x, die.yMax() / dbu - core_y)
print(f"unit_picture: {plain(block.getName())}, {len(block.getInsts())} instances, "
      f"core {core_width:.2f} x {core_height:.2f} um", flush=True)

# Net lengths: the global routes if given, else the drawn wires, else the pins' half perimeter on a placed DEF
route_lengths = {}
if wires_file:
    with open(wires_file) as wires:
        for line in wires:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "grt:":
                route_lengths[plain(fields[1])] = float(fields[2])
    if not route_lengths:
        fail(f"no 'grt:' lines in {wires_file}")
    wire_kind = "global-route"
elif placed:
    wire_kind = "half-perimeter"
else:
    wire_kind = "routed"
print(f"unit_picture: {wire_kind} lengths of the nets", flush=True)


def half_perimeter(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if boxes else 0.0


# Length of a net in um, or None where it has no route
def net_length(net):
    if wires_file:
        return route_lengths.get(plain(net.getName()))
    if placed:
        return half_perimeter(net)
    wire = net.getWire()
    return None if wire is None else wire.getLength() / dbu


# Floorplan plan
design.evalTclString(f"source {ROOT}/flow/plan.tcl")
ingress_strip = float(design.evalTclString("set ::plan(ingress_strip)"))
south_band = float(design.evalTclString("set ::plan(south_band)"))
macro_width = float(design.evalTclString("set ::plan(macro_width)"))
macro_west = float(design.evalTclString("plan_column_x 0"))
macro_east = float(design.evalTclString("plan_macro_east"))
channels = []
for pair in range(4):
    west = float(design.evalTclString(f"plan_column_x {2 * pair}")) + macro_width
    channels.append((west, float(design.evalTclString(f"plan_column_x {2 * pair + 1}"))))
stage_west = core_width * (1.0 - STAGE_SHARE)
stage_width = core_width * STAGE_SHARE / 8


def column(x0, x1):
    return (x0, 0.0, x1, core_height)


# Planned places, in core um
PLAN = {
    "ingress": ("west strip", [column(0.0, ingress_strip)]),
    "bist": ("south band under the macros", [(macro_west, 0.0, macro_east, south_band)]),
    "vector_collars": ("channels of the vector pairs", [column(*channels[0]), column(*channels[1])]),
    "rmatrix_collars": ("channel of the third pair", [column(*channels[2])]),
    "prior_collars": ("channels of the third and fourth pairs", [column(*channels[2]), column(*channels[3])]),
    "macros": ("macro columns", [(macro_west, south_band, macro_east, core_height)]),
    "head": ("east face of the macros", [column(macro_east, stage_west)]),
    "llr": ("east edge", [column(core_width - stage_width, core_width)]),
    "output": ("east edge", [column(core_width - stage_width, core_width)]),
}
for s in range(8):
    PLAN[f"stage{s}"] = (f"slice {s + 1} of 8 in the east {round(100 * STAGE_SHARE)}%",
                         [column(stage_west + s * stage_width, stage_west + (s + 1) * stage_width)])

# Cells by name
patterns = [(UNIT_INDEX[key], re.compile(pattern)) for key, _, _, pattern in UNITS if pattern]
cells = {}
anonymous = []
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if PHYSICAL.match(master.getName()):
        continue
    name = plain(inst.getName())
    box = inst.getBBox()
    cell = {"inst": inst, "name": name, "unit": None, "register": design.isSequential(master),
            "box": (box.xMin() / dbu - core_x, box.yMin() / dbu - core_y,
                    box.xMax() / dbu - core_x, box.yMax() / dbu - core_y),
            "area": master.getWidth() * master.getHeight() / (dbu * dbu)}
    cells[inst.getId()] = cell
    for index, pattern in patterns:
        if pattern.search(name):
            cell["unit"] = index
            break
    else:
        if ANONYMOUS.match(name):
            anonymous.append(inst.getId())
        else:
            unknown.append(name)
    # A macro stands for its buffer in the netlist, so the gates in front of it join its collars
    cell["owner"] = cell["unit"]
    if master.isBlock():
        cell["unit"] = UNIT_INDEX["macros"]
if unknown:
    fail(f"{len(unknown)} cells of no known unit or buffer prefix, such as {unknown[0]}")
print(f"unit_picture: {len(cells) - len(anonymous)} cells placed by name, "
      f"{len(anonymous)} gates without a hierarchical name", flush=True)

# Netlist graph over signal nets
# Repair buffers are passed through, so that a gate behind one still finds its registers.
transparent = set(anonymous)
transparent.update(cell_id for cell_id, cell in cells.items() if cell["unit"] == UNIT_INDEX["buffers"])
fanout = {cell_id: [] for cell_id in transparent}
fanin = {cell_id: [] for cell_id in transparent}
endpoint_units = dict.fromkeys(transparent, 0)
startpoint_units = dict.fromkeys(transparent, 0)
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    drivers = []
    loads = []
    for iterm in net.getITerms():
        cell_id = iterm.getInst().getId()
        if cell_id not in cells or iterm.getMTerm().getName() in SKIPPED_PINS:
            continue
        if iterm.isOutputSignal():
            drivers.append(cell_id)
        elif iterm.isInputSignal():
            loads.append(cell_id)
    for driver in drivers:
        for load in loads:
            if driver in transparent:
                if load in transparent:
                    fanout[driver].append(load)
                else:
                    endpoint_units[driver] |= 1 << cells[load]["owner"]
            if load in transparent:
                if driver in transparent:
                    fanin[load].append(driver)
                else:
                    startpoint_units[load] |= 1 << cells[driver]["owner"]


# Units reached through a cone of transparent cells, one bit per unit
def cone_units(direct, edges):
    reached = {}
    for start in direct:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                mask = direct[node]
                for neighbour in edges[node]:
                    mask |= reached.get(neighbour) or 0
                reached[node] = mask
                continue
            if node in reached:
                continue
            reached[node] = None
            stack.append((node, True))
            stack.extend((neighbour, False) for neighbour in edges[node] if neighbour not in reached)
    return reached


def single(mask):
    return mask and mask & (mask - 1) == 0


# Give each anonymous gate the unit of the registers it feeds
# A gate that feeds several units takes the one among them that also drives it, else the unit most
# of its neighbouring gates were given, else the first of them in table order. A gate that feeds
# only ports takes the unit that drives it.
def assign_gates():
    forward = cone_units(endpoint_units, fanout)
    backward = cone_units(startpoint_units, fanin)
    shared = []
    for cell_id in anonymous:
        ahead = forward[cell_id] or 0
        behind = backward[cell_id] or 0
        for mask in (ahead, ahead & behind, 0 if ahead else behind):
            if single(mask):
                cells[cell_id]["unit"] = mask.bit_length() - 1
                break
        else:
            shared.append(cell_id)
    print(f"unit_picture: {len(shared)} gates feed several units", flush=True)
    for _ in range(8):
        pending = []
        for cell_id in shared:
            votes = {}
            for neighbour in fanout[cell_id] + fanin[cell_id]:
                index = cells[neighbour]["unit"]
                if index is not None and index != UNIT_INDEX["buffers"]:
                    votes[index] = votes.get(index, 0) + 1
            if votes:
                cells[cell_id]["unit"] = max(votes, key=votes.get)
            else:
                pending.append(cell_id)
        if len(pending) == len(shared):
            break
        shared = pending
    for cell_id in shared:
        ahead = forward[cell_id] or 0
        behind = backward[cell_id] or 0
        mask = (ahead & behind) or ahead or behind
        if mask:
            cells[cell_id]["unit"] = (mask & -mask).bit_length() - 1
    return sum(cells[cell_id]["unit"] is None for cell_id in shared)


unplaced = assign_gates()
if unplaced:
    fail(f"{unplaced} gates reach no unit through the netlist")
for cell_id in anonymous:
    cells[cell_id]["owner"] = cells[cell_id]["unit"]

# Unit figures
members = [[] for _ in UNITS]
for cell in cells.values():
    members[cell["unit"]].append(cell)
# A placed design has no clock tree yet
optional = {"clock"} if placed else set()
empty = [UNITS[index][1] for index, group in enumerate(members) if not group and UNITS[index][0] not in optional]
if empty:
    fail(f"no cells in {', '.join(empty)}")


def centre(cell):
    x0, y0, x1, y1 = cell["box"]
    return (x0 + x1) / 2, (y0 + y1) / 2


def centroid(group):
    points = [centre(cell) for cell in group]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def share(group, boxes):
    inside = 0
    for cell in group:
        x, y = centre(cell)
        inside += any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)
    return inside / len(group)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


figures = {}
for index, (key, legend, _, _) in enumerate(UNITS):
    group = members[index]
    if not group:
        continue
    registers = [cell for cell in group if cell["register"]]
    planned = PLAN.get(key)
    figures[key] = {
        "legend": legend,
        "cells": len(group),
        "area": sum(cell["area"] for cell in group),
        "box": (min(cell["box"][0] for cell in group), min(cell["box"][1] for cell in group),
                max(cell["box"][2] for cell in group), max(cell["box"][3] for cell in group)),
        "centroid": centroid(group),
        "plan": planned[0] if planned else "(none)",
        "share": share(group, planned[1]) if planned else None,
        "registers": len(registers),
        "register_centroid": centroid(registers) if registers else None,
        "register_share": share(registers, planned[1]) if planned and registers else None,
    }


def signal_iterms(inst, output):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.getMTerm().getName() in SKIPPED_PINS:
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            yield iterm


# Trace one read bus: collar flops, the gates between, the nets and their length
def trace_bus(head_pattern, source_pattern):
    head_pattern = re.compile(head_pattern)
    source_pattern = re.compile(source_pattern)
    targets = [cell for cell in members[UNIT_INDEX["head"]] if head_pattern.search(cell["name"])]
    behind = set()
    seen_nets = {}
    pending = [iterm.getNet() for cell in targets for iterm in signal_iterms(cell["inst"], False)]
    sources = {}
    while pending:
        net = pending.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets[net.getId()] = net
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            cell_id = iterm.getInst().getId()
            if cell_id in transparent:
                if cell_id not in behind:
                    behind.add(cell_id)
                    pending.extend(i.getNet() for i in signal_iterms(iterm.getInst(), False))
            elif cell_id in cells and source_pattern.search(cells[cell_id]["name"]):
                sources[cell_id] = cells[cell_id]
    ahead = set()
    pending = [iterm.getNet() for cell in sources.values() for iterm in signal_iterms(cell["inst"], True)]
    visited = set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            cell_id = iterm.getInst().getId()
            if iterm.isInputSignal() and cell_id in transparent and cell_id not in ahead:
                ahead.add(cell_id)
                pending.extend(i.getNet() for i in signal_iterms(iterm.getInst(), True))
    between = behind & ahead
    nets = []
    for net in seen_nets.values():
        drivers = [i.getInst().getId() for i in net.getITerms() if i.isOutputSignal()]
        if any(driver in between or driver in sources for driver in drivers):
            nets.append(net)
    lengths = [length for length in map(net_length, nets) if length is not None]
    return {"targets": targets, "sources": list(sources.values()), "gates": len(between),
            "nets": len(nets), "routed": len(lengths), "length": sum(lengths)}


# Wire of the nets from some cells, through repair buffers, to the cells of other units
def onward_wire(start_cells, targets):
    reached = {}
    counted = []

    def reaches(net):
        if net.getId() in reached:
            return reached[net.getId()]
        reached[net.getId()] = False
        hit = False
        for iterm in net.getITerms():
            cell = cells.get(iterm.getInst().getId())
            if cell is None or not iterm.isInputSignal() or iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            if cell["unit"] == UNIT_INDEX["buffers"]:
                for output in signal_iterms(cell["inst"], True):
                    if reaches(output.getNet()):
                        hit = True
            elif cell["owner"] in targets:
                hit = True
        reached[net.getId()] = hit
        if hit:
            counted.append(net)
        return hit

    for cell in start_cells:
        for iterm in signal_iterms(cell["inst"], True):
            reaches(iterm.getNet())
    length = sum(length for length in map(net_length, counted) if length is not None)
    return len(counted), length


buses = []
for name, head_pattern, source_pattern in BUSES:
    bus = trace_bus(head_pattern, source_pattern)
    if not bus["targets"] or not bus["sources"]:
        fail(f"the {name} bus has no head registers or no collar flops behind them")
    bus["name"] = name
    bus["head_centroid"] = centroid(bus["targets"])
    bus["source_centroid"] = centroid(bus["sources"])
    bus["distance"] = manhattan(bus["head_centroid"], bus["source_centroid"])
    bus["onward"] = onward_wire(bus["targets"], {UNIT_INDEX["stage0"]})
    buses.append(bus)
chain = ["head"] + [f"stage{s}" for s in range(8)] + ["llr", "output"]
links = []
for from_key, to_key in zip(chain, chain[1:]):
    links.append({"from": from_key, "to": to_key,
                  "wire": onward_wire(members[UNIT_INDEX[from_key]], {UNIT_INDEX[to_key]}),
                  "distance": manhattan(figures[from_key]["centroid"], figures[to_key]["centroid"]),
                  "register_distance": manhattan(figures[from_key]["register_centroid"],
                                                 figures[to_key]["register_centroid"])})
print("unit_picture: traced the read buses and the links between units", flush=True)

# Timing at the slow corner
# The wires are read before the SDC, because its port budgets take the mean clock arrival.
if placed:
    design.evalTclString(f"read_sdc {ROOT}/constraints/func.sdc")
    design.evalTclString(f"source {PLATFORM}/setRC.tcl")
    design.evalTclString("estimate_parasitics -placement")
    timing_kind = "on wires estimated from the placement, ideal clock"
else:
    design.evalTclString(f"read_spef {settings['TSD_SPEF']}")
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {ROOT}/constraints/func.sdc")
    design.evalTclString("set_propagated_clock [all_clocks]")
    timing_kind = f"on the wires of {os.path.basename(settings['TSD_SPEF'])}"
design.evalTclString(r"""
proc unit_cells {pattern regex} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $regex [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
proc unit_worst_path {from to} {
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  # Take every step between two pins of different instances, or to a port, as wire
  set wire 0.0
  set previous {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set owner [string range $name 0 [string last / $name]]
    set arrival [get_property $point arrival]
    if {$previous ne {} && ($owner eq {} || $owner ne $previous_owner)} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
    set previous_owner $owner
  }
  join [list [get_property $path slack] $wire [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]] "\n"
}
""")


def tcl_cells(regex):
    glob = re.sub(r"\\?[\[\]]", "?", regex.lstrip("^").split("\\.")[0]) + "*"
    return f"[unit_cells {{{glob}}} {{{regex}}}]"


# Worst setup path between two sets, each a Tcl expression: slack, wire delay, start, end
def worst_path(from_objects, to_objects):
    result = design.evalTclString(f"unit_worst_path {from_objects or '{}'} {to_objects or '{}'}")
    if not result:
        fail(f"no timed path from {from_objects} to {to_objects}")
    slack, wire, start, end = result.split("\n")
    return float(slack), float(wire), plain(start), plain(end)


def unit_regex(key):
    return [pattern for name, _, _, pattern in UNITS if name == key][0]


worst = float(design.evalTclString("sta::worst_slack_cmd max")) * 1e12
for bus in buses:
    head_cells = tcl_cells([pattern for name, pattern, _ in BUSES if name == bus["name"]][0])
    bus["into"] = worst_path(None, head_cells)
    bus["out"] = worst_path(head_cells, tcl_cells(unit_regex("stage0")))
for link in links:
    link["path"] = worst_path(tcl_cells(unit_regex(link["from"])), tcl_cells(unit_regex(link["to"])))
PORTS = [
    ("ingress", "from the qr_ inputs", "[get_ports {qr_valid qr_data*}]", None),
    ("prior_ingress", "from the pri_ inputs", "[get_ports {pri_valid pri_first pri_tag* pri_data*}]", None),
    ("output", "from llr_ready", "[get_ports llr_ready]", None),
    ("output", "to the llr_ outputs", None, "[get_ports {llr_valid llr_last llr_echo llr_data*}]"),
    ("bist", "to bist_done", None, "[get_ports bist_done]"),
]
ports = [(key, text, worst_path(from_objects, to_objects)) for key, text, from_objects, to_objects in PORTS]
print("unit_picture: timed the buses, the links and the ports", flush=True)


# Report
def point(value):
    return f"({value[0]:5.1f},{value[1]:5.1f})"


def percent(value):
    return "-" if value is None else f"{100 * value:.0f}%"


lines = [
    f"Units of {def_file}",
    "Coordinates in um from the core's lower left corner. Share is the part of the unit's cells, or of its",
    "registers, whose centre lies in its planned place. Registers keep their hierarchical names; the other",
    "gates count with the unit of the registers they feed, so a buffer's read multiplexer counts with the head.",
    "",
    f"{'unit':<24}{'cells':>6}{'area um2':>10}  {'bounding box':<27}{'centroid':<15}{'share':>6}"
    f"{'registers':>11}  {'centroid':<14}{'share':>6}  planned place",
]
for key, figure in figures.items():
    register_centroid = point(figure["register_centroid"]) if figure["register_centroid"] else "-"
    lines.append(f"{figure['legend']:<24}{figure['cells']:>6}{figure['area']:>10.0f}  "
                 f"{point(figure['box'][:2])}-{point(figure['box'][2:])} {point(figure['centroid'])}"
                 f"{percent(figure['share']):>6}{figure['registers']:>11}  {register_centroid:<14}"
                 f"{percent(figure['register_share']):>6}  {figure['plan']}")
lines += [
    "",
    "Read buses from the collars' read-data flops to the head's registers, and on to stage 0",
    f"Wire is the {wire_kind} length of the nets between; onward wire that of the nets from the head's",
    f"registers to stage 0. Slack is the worst setup slack in func at the slow corner {timing_kind},",
    "wire delay the part of that path spent in nets.",
    f"{'bus':<7}{'bits':>5}{'collar flops':>13}  {'their centroid':<15}{'head centroid':<15}{'distance um':>12}"
    f"{'gates':>6}{'nets':>6}{'wire um':>9}{'onward um':>10}{'into ps':>9}{'wire ps':>8}{'onward ps':>10}{'wire ps':>8}",
]
for bus in buses:
    lines.append(f"{bus['name']:<7}{len(bus['targets']):>5}{len(bus['sources']):>13}  {point(bus['source_centroid']):<15}"
                 f"{point(bus['head_centroid']):<15}{bus['distance']:>12.1f}{bus['gates']:>6}{bus['nets']:>6}"
                 f"{bus['length']:>9.0f}{bus['onward'][1]:>10.0f}{bus['into'][0]:>9.1f}{bus['into'][1]:>8.1f}"
                 f"{bus['out'][0]:>10.1f}{bus['out'][1]:>8.1f}")
for bus in buses:
    if bus["routed"] < bus["nets"]:
        lines.append(f"{bus['name']}: {bus['nets'] - bus['routed']} of {bus['nets']} nets have no route")
    lines.append(f"{bus['name']}: worst into the head {bus['into'][2]} -> {bus['into'][3]}")
    lines.append(f"{bus['name']}: worst to stage 0 {bus['out'][2]} -> {bus['out'][3]}")
lines += [
    "",
    f"Unit to unit along the pipeline (worst setup slack of the whole design {worst:.1f} ps)",
    f"{'from':<20}{'to':<20}{'centroids um':>13}{'registers um':>13}{'nets':>6}{'wire um':>9}"
    f"{'slack ps':>10}{'wire ps':>8}  worst path",
]
for link in links:
    nets, length = link["wire"]
    slack, wire, start, end = link["path"]
    lines.append(f"{figures[link['from']]['legend']:<20}{figures[link['to']]['legend']:<20}{link['distance']:>13.1f}"
                 f"{link['register_distance']:>13.1f}{nets:>6}{length:>9.0f}{slack:>10.1f}{wire:>8.1f}  {start} -> {end}")
lines.append(f"Payload wire: {sum(bus['length'] for bus in buses):.0f} um on the read buses, "
             f"{sum(link['wire'][1] for link in links):.0f} um from the head to the output queue")
lines += [
    "",
    "Port paths of the units that the plan puts beside their pins",
    f"{'unit':<20}{'paths':<22}{'slack ps':>9}{'wire ps':>8}  worst path",
]
for key, text, (slack, wire, start, end) in ports:
    lines.append(f"{figures[key]['legend']:<20}{text:<22}{slack:>9.1f}{wire:>8.1f}  {start} -> {end}")
with open(settings["TSD_REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)


# Picture: cells by unit, macros, planned places and a legend
def colour(text):
    return int(text.lstrip("#"), 16)


view = klay.LayoutView()
view_index = view.create_layout(True)
layout = view.cellview(view_index).layout()
layout.dbu = 0.001
top = layout.create_cell("units")
view.select_cell(top.cell_index(), view_index)


def add_layer(number, fill, frame, hollow=False, width=0, dashed=False):
    node = klay.LayerPropertiesNode()
    node.source = f"{number}/0@{view_index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    if dashed:
        node.line_style = 4
    view.insert_layer(view.end_layers(), node)
    return top.shapes(layout.layer(number, 0))


plan_shapes = add_layer(100, 0, 0x000000, hollow=True, width=1, dashed=True)
text_shapes = add_layer(101, 0, 0x000000, hollow=True)
unit_shapes = []
for index, (key, _, fill, _) in enumerate(UNITS):
    frame = 0x707070 if key == "macros" else colour(fill)
    unit_shapes.append(add_layer(index, colour(fill), frame, width=1 if key == "macros" else 0))
outline_shapes = add_layer(102, 0, 0x000000, hollow=True, width=1)

for cell in cells.values():
    unit_shapes[cell["unit"]].insert(kdb.DBox(*cell["box"]))
outline_shapes.insert(kdb.DBox(*die_box))
outline_shapes.insert(kdb.DBox(0, 0, core_width, core_height))
for key in ("ingress", "bist", "head"):
    for box in PLAN[key][1]:
        plan_shapes.insert(kdb.DBox(*box))
for s in range(8):
    plan_shapes.insert(kdb.DBox(*PLAN[f"stage{s}"][1][0]))
    text_shapes.insert(kdb.DText(str(7 - s), kdb.DTrans(kdb.DVector(stage_west + (s + 0.4) * stage_width,
                                                                      die_box[3] + 2))))

legend_x = die_box[2] + 6
legend_y = die_box[3] - 8
for index, (key, legend, fill, _) in enumerate(UNITS):
    y = legend_y - index * 9.6
    unit_shapes[index].insert(kdb.DBox(legend_x, y, legend_x + 6, y + 6))
    text_shapes.insert(kdb.DText(legend, kdb.DTrans(kdb.DVector(legend_x + 9, y + 0.5))))
text_shapes.insert(kdb.DText("level", kdb.DTrans(kdb.DVector(stage_west - 18, die_box[3] + 2))))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.set_config("bitmap-oversampling", "3")
view.max_hier()
frame = kdb.DBox(die_box[0] - 3, die_box[1] - 3, legend_x + 104, die_box[3] + 12)
width = 1000
height = round(width * frame.height() / frame.width())
if os.path.exists(settings["TSD_PICTURE"]):
    os.remove(settings["TSD_PICTURE"])
view.save_image_with_options(settings["TSD_PICTURE"], width, height, 0, 3, 0, frame, False)
if not os.path.isfile(settings["TSD_PICTURE"]):
    fail(f"no picture written to {settings['TSD_PICTURE']}")
print(f"unit_picture: wrote {settings['TSD_PICTURE']} and {settings['TSD_REPORT']}", flush=True)
print("unit_picture: done", flush=True)
