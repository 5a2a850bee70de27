#!/usr/bin/env python3
# Placed slack gate

"""Fails on negative setup slack of the placed design unless signoff/pending
lists it under the key placed_setup_slack. Usage: placed_slack.py REPORT"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KEY = "placed_setup_slack"
TARGET_PS = -36.0


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    report = Path(sys.argv[1])
    if not report.exists():
        print(f"placed_slack: FAIL, no report {report}")
        return 1
    found = re.findall(r"^worst setup slack (-?[0-9.]+) ps$", report.read_text(), re.M)
    if not found:
        print(f"placed_slack: FAIL, no worst setup slack line in {report}")
        return 1
    worst = min(float(value) for value in found)
    print(f"placed_slack: worst setup slack {worst:.1f} ps over {len(found)} modes (target {TARGET_PS:.0f} ps at placement)")
    if worst >= 0:
        print("placed_slack: PASS")
        return 0
    if KEY in pending_keys():
        print(f"placed_slack: OPEN, negative slack listed in signoff/pending under {KEY}")
        return 0
    print(f"placed_slack: FAIL, negative slack not listed in signoff/pending under {KEY}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
