#!/usr/bin/env python3
# Layout flow runner

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import kit_path

# Stage groups in flow order: their result prefixes and their inputs in the repository
# A group is redone when the sha256 sums of its inputs differ from its stamp; make gets -o for every
# source file, so that a date alone never starts a stage again.
STAGES = [
    ("synth", ["1_"], ["constraints/flow.sdc", "constraints/common.sdc", "flow/config.mk"]),
    ("floorplan", ["2_"], ["flow/plan.tcl", "flow/dont_use.tcl", "flow/pins.tcl", "flow/scan_swap.tcl",
                           "flow/macro_place.tcl", "flow/tapcell.tcl", "flow/pdn.tcl"]),
    ("place", ["3_"], ["flow/scan_stitch.tcl", "flow/place_guide.tcl", "flow/place_guide_remove.tcl"]),
    ("cts", ["4_"], ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/macro_clock.tcl", "flow/scan_restitch.tcl"]),
    ("route", ["5_"], ["flow/pre_global_route.tcl", "flow/eco.tcl", "tools/eco_hold.tcl"]),
    ("finish", ["6_"], ["flow/layer_rc.tcl"]),
]

# Variables of the flow whose files are read by date
# (every variable that a stage rule of the flow's Makefile lists among its prerequisites)
DATED = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES", "SLOW_LIB_FILES", "FAST_LIB_FILES",
         "FOOTPRINT", "FOOTPRINT_TCL", "SIG_MAP_FILE", "MACRO_PLACEMENT", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL",
         "PDN_TCL", "SDC_FILE", "IO_CONSTRAINTS", "FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL", "FILL_CONFIG",
         "KLAYOUT_TECH_FILE", "GDSOAS_FILES", "CDL_FILE"]

# Switches of the layout settings that a stage reads from the environment, with their defaults
SWITCHES = {"place": {"TSD_PLACE_GUIDE": "0"}}


def stamp_name(value):
    """A path as the stamp names it: relative to the checkout where it lies inside, else as given"""
    path = Path(value)
    if not path.is_absolute():
        return value
    for candidate in (Path(os.path.abspath(path)), path.resolve()):
        if candidate.is_relative_to(ROOT):
            return str(candidate.relative_to(ROOT))
    return value


def digest(paths, text):
    """sha256 over the text and the files' contents, file by file"""
    lines = [hashlib.sha256(text.encode()).hexdigest() + "  settings"]
    for path in paths:
        data = Path(path).read_bytes() if Path(path).is_file() else b"missing"
        lines.append(hashlib.sha256(data).hexdigest() + "  " + stamp_name(str(path)))
    return "\n".join(lines) + "\n"


def make_command(args, variables):
    command = ["make", "-f", str(kit_path.flow_home("orfs") / "Makefile"), f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    return command


def flow_variables(args):
    return {
        "WORK_HOME": str(Path(args.work).resolve()),
        "FLOW_VARIANT": "base",
        "TSD_ROOT": str(ROOT),
        "TSD_NETLIST": str(Path(args.netlist).resolve()),
        "OPENROAD_EXE": shutil.which("laypnr") or "laypnr",
        "OPENSTA_EXE": shutil.which("sta") or "sta",
        "YOSYS_EXE": shutil.which("yosys") or "yosys",
        "NUM_CORES": str(args.cores),
        "DONT_USE_CELLS": args.dont_use,
        "TSD_ECO_HOLD_TCL": str(ROOT / "tools/eco_hold.tcl"),
    }


def query(args, variables, names):
    """Values of flow variables, as the flow's own make sees them"""
    command = make_command(args, variables) + [f"print-{name}" for name in names]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    return values


def main():
    parser = argparse.ArgumentParser(description="Runs a target of the layout flow on laypnr.")
    parser.add_argument("target", help="flow target, such as place")
    parser.add_argument("--work", required=True, help="the flow's work folder")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--dont-use", required=True, help="cells barred in layout")
    args = parser.parse_args()

    variables = flow_variables(args)
    results = Path(args.work) / "results/asap7/tallapoosa_sd/base"
    results.mkdir(parents=True, exist_ok=True)

    # Netlist and constraints for the flow's first step
    netlist = results / "1_2_yosys.v"
    sdc = results / "1_2_yosys.sdc"
    if not netlist.exists() or netlist.read_bytes() != Path(args.netlist).read_bytes():
        print(f"orfs: new netlist {args.netlist}")
        shutil.copyfile(args.netlist, netlist)
    sdc_text = f"source {ROOT / 'constraints/flow.sdc'}\n"
    if not sdc.exists() or sdc.read_text() != sdc_text:
        sdc.write_text(sdc_text)

    # Stale stages: the first group whose inputs changed, and all after it
    # The stamps hold contents and checkout-relative names only, so a checkout laid at another path, with its
    # build folder back, redoes no stage. Tools count by name, and the thread count not at all.
    named = dict(variables, WORK_HOME=args.work, TSD_NETLIST=args.netlist)
    settings = " ".join(f"{k}={Path(v).name if k.endswith('_EXE') else stamp_name(v)}"
                        for k, v in named.items() if k not in ("NUM_CORES",))
    stale = False
    for name, prefixes, inputs in STAGES:
        paths = [ROOT / path for path in inputs]
        if name == "synth":
            paths = [netlist] + paths
        stamp = results / f".stamp_{name}"
        switches = " ".join(f"{key}={os.environ.get(key) or default}" for key, default in SWITCHES.get(name, {}).items())
        text = digest(paths, settings if name == "synth" else switches)
        if not stale and (not stamp.exists() or stamp.read_text() != text):
            stale = True
            print(f"orfs: inputs of {name} changed; {name} and later stages are redone")
        if stale:
            for result in results.iterdir():
                if any(result.name.startswith(prefix) for prefix in prefixes) and result.name not in ("1_2_yosys.v", "1_2_yosys.sdc"):
                    result.unlink()
            stamp.write_text(text)
    if not stale:
        print("orfs: no stage input changed")

    # Source files that make would otherwise judge by date
    old = [netlist, sdc]
    for files in query(args, variables, DATED).values():
        old += [Path(f) for f in files if Path(f).is_file()]
    command = make_command(args, variables)
    for path in old:
        command += ["-o", str(Path(path).resolve())]

    # Keep the GDS merge to its files
    # The flow gives the merge the phony check-klayout as a prerequisite, which made every call merge again. A missing
    # klayout still fails the merge itself.
    command += ["-o", "check-klayout"]
    command.append(args.target)
    print(f"orfs: make {args.target} with {args.cores} cores")
    sys.stdout.flush()
    return subprocess.run(command, cwd=ROOT).returncode


if __name__ == "__main__":
    sys.exit(main())
