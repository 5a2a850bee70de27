#!/usr/bin/env python3
# RTL file list

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    design = ROOT / "design.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        rtl = sorted((ROOT / "rtl").glob("*.sv"))
        files = [str(path.relative_to(ROOT)) for path in rtl]
        files.sort(key=lambda name: (name != "rtl/tsd_pkg.sv", not name.endswith("_pkg.sv")))
    if not files:
        print("rtl_files.py: no RTL files", file=sys.stderr)
        return 1
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
