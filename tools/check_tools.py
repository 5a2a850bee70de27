#!/usr/bin/env python3
# Tool check

import shutil
import subprocess
import sys

TOOLS = {
    "gatesyn": ["gatesyn", "--version"],
    "laypnr": ["laypnr", "-version"],
    "poppy": ["poppy", "--version"],
    "eqcheck": ["eqcheck", "--version"],
    "openroad": ["openroad", "-version"],
    "verilator": ["verilator", "--version"],
    "signoff": ["signoff", "--version"],
}


def main():
    missing = []
    for name, command in TOOLS.items():
        if shutil.which(command[0]) is None:
            missing.append(name)
            print(f"tools: {name} missing")
            continue
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        lines = (result.stdout or result.stderr).strip().splitlines()
        print(f"tools: {name}: {lines[0] if lines else 'no version printed'}")
    if missing:
        print(f"tools: FAIL, missing {', '.join(missing)}")
        return 1
    print("tools: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
