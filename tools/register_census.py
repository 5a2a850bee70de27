#!/usr/bin/env python3
# Register census: registers equal to another or constant from reset on

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "tallapoosa_sd"

# Copies placed on purpose, which stay whatever the census shows
COLLAR_MODULES = ("tsd_sram_256x64", "tsd_sram_128x64")
COLLAR_INPUTS = ("macro_ce", "macro_we", "macro_addr", "macro_wdata")
RESET_COPIES = ("ingress_rst_n", "prior_rst_n", "control_rst_n", "stage_rst_n", "output_rst_n", "bist_rst_n")
PORT_REGISTERS = {
    "tsd_output_queue": ("llr_valid", "llr_data", "llr_echo", "llr_last"),
    "tsd_skid_buffer": ("in_ready",),
    "tsd_bist_ctrl": ("done",),
    "tsd_sram_256x64": ("fail",),
    "tsd_sram_128x64": ("fail",),
}


def fail(message):
    print(f"register_census: FAIL, {message}", flush=True)
    sys.exit(1)


def export_commit(commit, folder):
    # Unpack the RTL, the file list and the SDC of a commit
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = folder / "source.tar"
    with open(archive, "wb") as out:
        result = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "constraints", "design.json"],
                                stdout=out)
    if result.returncode != 0:
        fail(f"git archive of {commit} gave exit {result.returncode}")
    with tarfile.open(archive) as tar:
        tar.extractall(folder)
    archive.unlink()
    return folder


def rtl_files(source):
    files = json.loads((source / "design.json").read_text())["files"]
    missing = [name for name in files if not (source / name).exists()]
    if not files or missing:
        fail(f"design.json in {source} lists missing files: {missing}")
    return files


def synthesize(source, files, policy, out, threads):
    # One synthesis under the policy, in the source folder so that its SDC is read
    out.mkdir(parents=True, exist_ok=True)
    log = out / "synth.log"
    command = ["gatesyn", str(ROOT / "tools/register_census.tcl"), "-policy", policy, "-out", str(out.resolve()),
               "-threads", str(threads), "--"] + files
    print(f"register_census: synthesis under policy {policy}, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as text:
        status = subprocess.run(command, cwd=source, stdout=text, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (out / "registers.tsv").exists():
        tail = log.read_text().splitlines()[-5:]
        fail(f"synthesis under policy {policy} gave exit {status}: " + " | ".join(tail))
    print(f"register_census: policy {policy} took {time.time() - start:.0f} s", flush=True)


def read_record(path):
    # source, fate, instance, pin, polarity, detail for each register bit
    record = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("kept", "merged", "removed"):
            fail(f"{path}:{number}: unparsed line: {line}")
        if fields[0] in record:
            fail(f"{path}:{number}: {fields[0]} appears twice")
        record[fields[0]] = fields
    if not record:
        fail(f"{path} holds no register")
    return record


def module_tree(source, files):
    # Child module of each instance name, by the module that instantiates it
    pattern = re.compile(r"\b(tsd_\w+|fakeram\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.S)
    children = collections.defaultdict(dict)
    for name in files:
        text = re.sub(r"//[^\n]*", "", (source / name).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            for match in pattern.finditer(module.group(2)):
                children[module.group(1)][match.group(2)] = match.group(1)
    return children


def owner(path, children):
    # Module that declares a register, from its hierarchical name
    module = TOP
    for part in path.split(".")[:-1]:
        instance = re.sub(r"\[\d+\]$", "", part)
        if instance.startswith("u_"):
            if instance not in children[module]:
                fail(f"no module instantiates {instance} in {module} (register {path})")
            module = children[module][instance]
    return module


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def indexes_of(name):
    return [int(value) for value in re.findall(r"\[(\d+)\]", name)]


def ranges(values):
    # 0,1,2,5 as 0:2,5
    values = sorted(set(values))
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if value is not None:
            start = previous = value
    return ",".join(parts)


def spell(names):
    # One pattern with the indexes that its names take, position by position
    pattern = pattern_of(names[0])
    columns = list(zip(*(indexes_of(name) for name in names)))
    for column in columns:
        pattern = pattern.replace("[*]", "[" + ranges(column) + "]", 1)
    return pattern


def spell_all(names):
    groups = collections.defaultdict(list)
    for name in names:
        groups[pattern_of(name)].append(name)
    return ", ".join(spell(sorted(group)) for group in groups.values())


def mark(module, path):
    name = re.sub(r"\[\d+\]", "", path.split(".")[-1])
    if module == TOP and name in RESET_COPIES:
        return "kept", "reset copy per region"
    if module in COLLAR_MODULES and name in COLLAR_INPUTS:
        return "kept", "collar input flop, one set per macro"
    if name in PORT_REGISTERS.get(module, ()):
        return "kept", "port register"
    if module in COLLAR_MODULES:
        return "collar", "collar register, not an input flop"
    return "remove", "-"


def census(keep, free, children):
    # Bits that keep holds as cells and free does not, with what free joined them to
    missing = sorted(name for name in keep if name not in free)
    if missing:
        fail(f"{len(missing)} registers of the keep record are not in the free record, such as {missing[0]}")
    rows = []
    for name, fields in keep.items():
        if fields[1] != "kept" or free[name][1] == "kept":
            continue
        fate, detail = free[name][1], free[name][5]
        if fate == "merged":
            partner = free.get(detail)
            if partner is None or partner[1] != "kept":
                fail(f"{name} is joined to {detail}, which the free record does not keep")
            relation = "equal" if free[name][4] == partner[4] else "complement"
            equals = detail
        elif fate == "removed" and re.fullmatch(r"constant [01]", detail):
            relation, equals = detail, ""
        else:
            relation, equals = f"{fate}: {detail}", ""
        module = owner(name, children)
        rows.append((module, name, relation, equals))
    return rows


def entries_of(rows):
    # Group the bits by module, register pattern, relation and partner pattern
    groups = collections.defaultdict(list)
    for module, name, relation, equals in rows:
        groups[(module, pattern_of(name), relation, pattern_of(equals) if equals else "")].append((name, equals))
    order = {"kept": 0, "collar": 1, "remove": 2}
    entries = []
    for (module, _, relation, _), bits in groups.items():
        names = [name for name, _ in bits]
        partners = [equals for _, equals in bits if equals]
        state, reason = mark(module, names[0])
        if relation.startswith("constant"):
            equals = relation
        elif partners:
            # Long lists of partner bits are left to census_bits.tsv
            partner = spell(sorted(set(partners)))
            if len(partner) > 70:
                partner = re.sub(r"\[[0-9:,]+\]$", "[*]", partner)
            equals = ("" if relation == "equal" else "not ") + partner
        else:
            equals = relation
        entries.append({"module": module, "register": spell(sorted(names)), "bits": len(names),
                        "equals": equals, "state": state, "reason": reason})
    entries.sort(key=lambda entry: (order[entry["state"]], entry["module"], entry["register"], entry["equals"]))
    for number, entry in enumerate(entries, 1):
        entry["id"] = f"C{number:02d}"
    return entries


def table(entries):
    lines = []
    headings = ("Entry", "Module", "Register", "Bits", "Equals", "Mark")
    cells = [headings] + [(entry["id"], entry["module"], entry["register"], str(entry["bits"]), entry["equals"],
                           entry["reason"] if entry["state"] != "remove" else "to remove")
                          for entry in entries]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    for row in cells:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="census of registers equal to another or constant from reset on")
    parser.add_argument("--commit", help="take the RTL of this commit instead of the working tree")
    parser.add_argument("--out", default="build/census")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--summary", help="also write the grouped table to this file")
    arguments = parser.parse_args()

    label = arguments.commit or "worktree"
    out = (ROOT / arguments.out / label).resolve()
    source = export_commit(arguments.commit, out / "source") if arguments.commit else ROOT
    files = rtl_files(source)
    if arguments.commit:
        revision = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", arguments.commit],
                                  capture_output=True, text=True).stdout.strip()
    else:
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "rtl", "design.json"],
                               capture_output=True, text=True).stdout.strip()
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True).stdout.strip()
        revision = head + (" with uncommitted RTL changes" if dirty else "")

    # Two syntheses, with and without the keep policy
    for policy in ("keep", "free"):
        synthesize(source, files, policy, out / policy, arguments.threads)
    keep = read_record(out / "keep" / "registers.tsv")
    free = read_record(out / "free" / "registers.tsv")
    children = module_tree(source, files)
    rows = census(keep, free, children)
    entries = entries_of(rows)

    # Figures
    total = len(keep)
    kept_keep = sum(1 for fields in keep.values() if fields[1] == "kept")
    kept_free = sum(1 for fields in free.values() if fields[1] == "kept")
    unread = total - kept_keep
    free_only = sorted(name for name in keep if keep[name][1] != "kept" and free[name][1] == "kept")
    if kept_keep - kept_free != len(rows) - len(free_only):
        fail(f"the two records differ by {kept_keep - kept_free} cells, but {len(rows)} bits were classed "
             f"and {len(free_only)} are held only under free")
    by_state = collections.Counter()
    for entry in entries:
        by_state[entry["state"]] += entry["bits"]
    others = [name for _, name, relation, _ in rows if relation not in ("equal", "complement", "constant 0", "constant 1")]

    summary = [
        f"Register census of the RTL at {revision}, K = 8",
        "",
        "Generated by tools/register_census.py" + (f" --commit {arguments.commit}" if arguments.commit else "")
        + " (make register-census" + (f" CENSUS_COMMIT={arguments.commit}" if arguments.commit else "") + "); do not edit.",
        "Method: the flattened RTL is synthesized twice by tools/register_census.tcl, with the keep policy of",
        "tools/synth.tcl and with the free policy, which joins registers that are equal or complementary from",
        "reset on and drops constant ones. A bit that keep holds as a cell and free does not is counted, with",
        "the partner or the constant that the free synthesis records for it. Bits that the keep policy drops",
        "because nothing reads them are not counted.",
        "",
        f"Register bits in the RTL record:            {total:6d}",
        f"Cells under the keep policy:                {kept_keep:6d}",
        f"Cells under the free policy:                {kept_free:6d}",
        f"Unread under the keep policy:               {unread:6d}",
        f"  of which the free policy holds as cells:  {len(free_only):6d}" + (f" ({spell_all(free_only)})" if free_only else ""),
        f"Equal, complementary or constant bits:      {len(rows):6d}",
        f"  kept on purpose (reset copies, collar input flops, port registers): {by_state['kept']:5d}",
        f"  collar registers that are not input flops:                          {by_state['collar']:5d}",
        f"  to remove:                                                          {by_state['remove']:5d}",
        "",
        "Equals names the register that a bit equals, or with 'not' the one whose complement it holds;",
        "index lists such as [1:7] give the bits of a group, and the partner's indexes run over the same group.",
        "",
    ] + table(entries)
    bits_lines = ["# register\tmodule\trelation\tpartner"] + [f"{name}\t{module}\t{relation}\t{equals or '-'}"
                                                          for module, name, relation, equals in sorted(rows)]
    (out / "census.txt").write_text("\n".join(summary) + "\n")
    (out / "census_bits.tsv").write_text("\n".join(bits_lines) + "\n")
    (out / "census.json").write_text(json.dumps(entries, indent=1) + "\n")
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(summary) + "\n")

    print("\n".join(summary[9:18]))
    print(f"register_census: {len(entries)} entries in {out}/census.txt, every bit in {out}/census_bits.tsv")
    if others:
        fail(f"{len(others)} bits have a fate that is neither a join nor a constant, such as {others[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
