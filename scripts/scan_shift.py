# Scan shift simulation of the final netlist

import argparse
import os
import random
import re
import subprocess
import sys
import time

import kit_path

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 24
MARGIN = 400
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/tsd_fault_pkg.sv",
          "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_128x64.sv"]
OWN_MODELS = ["ICGx1_ASAP7_75t_R", "fakeram_256x64", "fakeram7_128x64"]
SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s")


def liberty_files():
    lib_dir = kit_path.platform("scan_shift") / "lib" / "NLDM"
    files = []
    for vt in ("L", "R", "SL"):
        files += [f"{lib_dir}/asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"]
    return files


def run(step, command, log):
    print(f"scan_shift: {step}, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    print(f"scan_shift: {step} took {time.time() - start:.0f} s", flush=True)
    if status != 0:
        with open(log) as text:
            print("".join(text.readlines()[-15:]), end="")
        raise RuntimeError(f"{step} failed with exit {status}")


def stitched_lengths(netlist):
    # Apply the stitching rule: the flops split evenly, the first chains taking one more
    with open(netlist) as text:
        flops = sum(1 for line in text if SCAN_FLOP.match(line))
    return flops, [flops // CHAINS + (chain < flops % CHAINS) for chain in range(CHAINS)]


def measure(sent, seen):
    # Find the delay and inversion under which scan_out repeats scan_in
    cycles = len(sent)
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(cycles - MARGIN // 2):
        for inverted, source in ((False, sent), (True, flipped)):
            if seen[delay:] == source[:cycles - delay]:
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    netlist = os.path.abspath(arguments.netlist)
    os.makedirs(work, exist_ok=True)

    # Count the scan flops
    flops, expected = stitched_lengths(netlist)
    if flops < CHAINS:
        print(f"scan_shift: FAIL, {flops} scan flops in {netlist}")
        return 1
    cycles = max(expected) * 2 + MARGIN
    print(f"scan_shift: {flops} scan flops, chains of {min(expected)} to {max(expected)}, {cycles} cycles", flush=True)

    # Write the patterns, a different pseudo-random sequence on each chain
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(arguments.seed * 1000 + chain)
        streams.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    pattern_file = os.path.join(work, "patterns.mem")
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    # Build and run the simulation
    try:
        models = os.path.join(work, "cells.v")
        run("cell models", [sys.executable, "scripts/liberty_models.py", "--netlist", netlist, "--out", models]
            + [option for cell in OWN_MODELS for option in ("--skip", cell)] + liberty_files(),
            os.path.join(work, "models.log"))
        run("simulation build", ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "--timescale", "1ns/1ps",
                                 "-j", str(arguments.threads), "--top-module", "scan_shift_bench",
                                 "-Mdir", os.path.join(work, "obj"), "-o", "bench", models] + MODELS
            + [netlist, "scripts/scan_shift.sv"], os.path.join(work, "build.log"))
        out_file = os.path.join(work, "scan_out.txt")
        if os.path.exists(out_file):
            os.remove(out_file)
        run("shift", [os.path.join(work, "obj", "bench"), f"+patterns={pattern_file}", f"+out={out_file}",
                      f"+cycles={cycles}"], os.path.join(work, "shift.log"))
    except RuntimeError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    with open(out_file) as text:
        words = text.read().split()
    if len(words) != cycles or any(len(word) != CHAINS or set(word) - set("01") for word in words):
        print(f"scan_shift: FAIL, {out_file} holds {len(words)} words, not {cycles} of {CHAINS} known bits")
        return 1

    # Compare each chain's output with its input
    failures = 0
    for chain in range(CHAINS):
        seen = "".join(word[CHAINS - 1 - chain] for word in words)
        length, inverted = measure(streams[chain], seen)
        odd = expected[chain] % 2 == 1
        if length is None:
            verdict = "FAIL, scan_out never repeats scan_in"
        elif length != expected[chain]:
            verdict = f"FAIL, measured length {length}"
        elif inverted != odd:
            verdict = f"FAIL, {'inverted' if inverted else 'not inverted'} after {length} flops"
        else:
            verdict = f"ok, {'inverted' if inverted else 'not inverted'}"
        failures += not verdict.startswith("ok")
        print(f"scan_shift: chain {chain:2d} stitched {expected[chain]} measured {length}: {verdict}")

    if failures:
        print(f"scan_shift: FAIL, {failures} of {CHAINS} chains")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains, {flops} flops, every scan_out as expected after its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
