# Equivalence of a netlist and the RTL, by eqcheck

import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import kit_path

BUDGET_RSS_GB = 16


def liberty_files():
    lib_dir = kit_path.platform("eqcheck") / "lib" / "NLDM"
    files = []
    for vt in ("L", "R", "SL"):
        files += [f"{lib_dir}/asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"]
    return files + [f"{lib_dir}/fakeram_256x64.lib", f"{lib_dir}/fakeram7_128x64.lib"]


def link(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def drop_output(source, target, port):
    # Copy the netlist with an output port turned into a plain wire
    with open(source) as text:
        netlist = text.read()
    header_end = netlist.index(");")
    header = netlist[:header_end + 2]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    if port not in names:
        raise ValueError(f"{source} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    header = header[:header.index("(") + 1] + kept + ");"
    body = netlist[header_end + 2:]
    body, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
    if count != 1:
        raise ValueError(f"{source} does not declare the output {port}")
    with open(target, "w") as out:
        out.write(header + body)


def write_job(path, reference, netlist, stages, constants, resets, reset_cycles, threads, budget, paired):
    quoted = ", ".join(f"'{file}'" for file in liberty_files())
    lines = [
        "input_paths:",
        f"  - ['{reference}', '{reference}.boxes']",
        f"  - ['{netlist}', '{reference}.boxes']",
        "verilog_design1_top: 'tallapoosa_sd'",
        "verilog_design2_top: 'tallapoosa_sd'",
        f"liberty_files: [{quoted}]",
    ]
    if paired:
        # Against the synthesized netlist every register keeps its name, so they are paired one to one. The scan
        # chains read flops that the golden's controls pass through (a synchronizer's first stage among them),
        # which the control rule takes for a new reader of a reset; with scan_en held low they are never read.
        lines += ["registers: paired", "control_rule: off", "clock: ['clk']"]
    else:
        lines += [
            "mode: replace",
            # The reference holds x where a unique case has no default; the netlist may give any value there.
            "golden_x: dont_care",
            "coarse_cells: true",
            "clock: ['clk']",
            f"hints: ['{stages}']",
        ]
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"budget_rss_gb: {BUDGET_RSS_GB}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants) + "}")
    if resets:
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in resets) + "}")
        lines.append(f"reset_cycles: {reset_cycles}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of tallapoosa_sd equal to its reference")
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference", required=True, help="gatesyn's reference; its .boxes file lies beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the stages folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--drop-output", help="an output that the reference lacks")
    parser.add_argument("--reset", action="append", default=[], help="NAME=0|1, a reset input and its active level")
    parser.add_argument("--reset-cycles", type=int, default=8, help="cycles for which the reset is held")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--paired", action="store_true",
                        help="the reference is the synthesized netlist: registers one to one, the dropped output off both")
    parser.add_argument("--boxes", help="the macros' boxes file, if not the reference's own")
    arguments = parser.parse_args()

    # Prepare the inputs one folder below a real working folder
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    if arguments.paired and arguments.drop_output:
        drop_output(arguments.reference, os.path.join(inputs, "reference.v"), arguments.drop_output)
    else:
        link(arguments.reference, os.path.join(inputs, "reference.v"))
    link(arguments.boxes or arguments.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"), copy_function=link)
    netlist = os.path.join(inputs, "netlist.v")
    if arguments.drop_output:
        drop_output(arguments.netlist, netlist, arguments.drop_output)
    else:
        link(arguments.netlist, netlist)
    constants = [tuple(item.split("=", 1)) for item in arguments.constant]
    resets = [tuple(item.split("=", 1)) for item in arguments.reset]
    write_job(os.path.join(work, "job.yaml"), "in/reference.v", "in/netlist.v", "in/stages",
              constants, resets, arguments.reset_cycles, arguments.threads, arguments.budget, arguments.paired)

    # Run the check
    print(f"eqcheck {arguments.name}: {arguments.netlist} against {arguments.reference}, "
          f"{arguments.threads} threads, budget {arguments.budget} s, in {work}", flush=True)
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        process = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "Verdict" in line or "error" in line.lower():
                print(f"eqcheck {arguments.name}: {line.rstrip()}", flush=True)
        status = process.wait()
    seconds = time.time() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"eqcheck {arguments.name}: exit {status}, {seconds:.0f} s, peak {peak_gb:.1f} GB", flush=True)

    # Only exit 0 is a proof; 1 is a difference, 2 no answer, 3 to 5 a refused or broken run
    if status == 0:
        print(f"eqcheck {arguments.name}: PASS")
    else:
        print(f"eqcheck {arguments.name}: FAIL, see {work}/run.log")
    return status


if __name__ == "__main__":
    sys.exit(main())
