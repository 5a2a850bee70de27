#!/usr/bin/env python3
# Routed design gate

"""Holds the routed design to the layout targets: slack of every mode at both
corners, constraint gaps and router DRC violations. A miss passes only where
signoff/pending lists it. Usage: routed_gate.py TIMING_REPORT DRC_REPORT..."""

import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "tallapoosa_sd"
MODES = ["func", "bist", "shift"]
CORNERS = ["slow", "fast"]

# The synchronizers' first stages are timed by set_max_delay alone, which check_setup does not count.
SYNCHRONIZER_ENDPOINTS = ["u_reset_sync.stage1*/D", "u_bist_start_sync.stage1*/D"]


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def matches(name, pattern):
    """Name match in which * is the only wildcard, as in the sign-off configuration"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def listed(key, keys):
    return any(matches(key, pattern) for pattern in keys)


def configured():
    """Ports that the sign-off configuration allows as unread, and its asynchronous inputs"""
    config = tomllib.loads((ROOT / "signoff" / f"{DESIGN}.toml").read_text())
    unread = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            unread += entry.get("names", [])
    asynchronous = []
    for entry in config.get("crossing", []):
        asynchronous += entry.get("from", [])
    return unread, asynchronous


def sections(text):
    """(mode, corner) -> the lines of its part of the timing report"""
    found = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"^# Routed design at the (\w+) corner, (\w+)\.sdc", line)
        if match:
            current = (match.group(2), match.group(1))
            found[current] = []
        elif current:
            found[current].append(line)
    return found


def number(lines, pattern):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match.group(1)
    return None


def drc_count(path):
    """Violations in a router DRC report; None if it can't be read"""
    if not path.exists():
        return None
    return len(re.findall(r"^violation type", path.read_text(), re.M))


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    report = Path(sys.argv[1])
    keys = pending_keys()
    unread, asynchronous = configured()
    # Each kind of check_setup warning and the names that it may list
    allowed = {
        "unconstrained endpoints": unread + SYNCHRONIZER_ENDPOINTS,
        "input ports missing set_input_delay": asynchronous,
    }
    failures = []
    opened = []

    def judge(name, passed, detail, key=None):
        if passed:
            print(f"  PASS  {name:<22} {detail}")
        elif key and listed(key, keys):
            print(f"  OPEN  {name:<22} {detail} (signoff/pending lists {key})")
            opened.append(name)
        else:
            print(f"  FAIL  {name:<22} {detail}")
            failures.append(name)

    print(f"routed_gate: {report}")
    if not report.exists():
        print(f"routed_gate: FAIL, no timing report {report}")
        return 1
    found = sections(report.read_text())
    for mode in MODES:
        for corner in CORNERS:
            lines = found.get((mode, corner))
            if lines is None:
                judge(f"{mode}/{corner}", False, "no part of the report for this mode and corner")
                continue
            setup = number(lines, r"^worst setup slack (\S+) ps$")
            hold = number(lines, r"^worst hold slack (\S+) ps$")
            count = number(lines, r"^check_setup warnings (\d+)$")
            if None in (setup, hold, count):
                judge(f"{mode}/{corner}", False, "a slack or check_setup line is missing or unparsed")
                continue
            for kind, value in (("setup", setup), ("hold", hold)):
                try:
                    slack = float(value)
                except ValueError:
                    judge(f"{kind}/{mode}/{corner}", False, f"slack '{value}' is not a number")
                    continue
                judge(f"{kind}/{mode}/{corner}", slack >= 0, f"worst slack {slack:.1f} ps",
                      f"{DESIGN}:slack:{kind}/{mode}/{corner}")
            warnings = [line[len("check_setup: "):] for line in lines if line.startswith("check_setup: ")]
            faults = []
            excused = 0
            if len(warnings) != int(count):
                faults.append(f"{count} warnings announced, {len(warnings)} found")
            for warning in warnings:
                match = re.match(r"^There (?:are|is) \d+ (.+?)\.(?: (.*))?$", warning)
                kind = match.group(1) if match else ""
                kind = re.sub(r"^(unconstrained endpoint|input port)(?!s)", r"\1s", kind)
                names = (match.group(2) or "").split() if match else []
                if kind not in allowed or not names:
                    faults.append(warning)
                    continue
                stray = [name for name in names if not any(matches(name, pattern) for pattern in allowed[kind])]
                if stray:
                    faults.append(f"{kind}: {stray[0]} and {len(stray) - 1} more")
                else:
                    excused += len(names)
            judge(f"constrained/{mode}/{corner}", not faults,
                  f"{excused} allowed gaps (reserved inputs, asynchronous inputs, synchronizer first stages)"
                  + (f", {len(faults)} faults such as '{faults[0]}'" if faults else ""))

    for path in (Path(name) for name in sys.argv[2:]):
        count = drc_count(path)
        judge(f"drc/{path.name}", count == 0, "report missing" if count is None else f"{count} violations",
              "router_drc")

    if failures:
        print(f"routed_gate: FAIL, {len(failures)} items: {', '.join(failures)}")
        return 1
    if opened:
        print(f"routed_gate: OPEN, {len(opened)} items listed in signoff/pending")
        return 0
    print("routed_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
