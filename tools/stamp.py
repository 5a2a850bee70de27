#!/usr/bin/env python3
# Input stamps

import argparse
import hashlib
import sys
from pathlib import Path


def digest(text, files):
    lines = [hashlib.sha256(text.encode()).hexdigest() + "  settings"]
    for name in files:
        path = Path(name)
        data = path.read_bytes() if path.is_file() else b"missing"
        lines.append(hashlib.sha256(data).hexdigest() + "  " + name)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compares or writes a stamp of sha256 sums over files and settings.")
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--text", default="", help="settings that count as an input")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()
    stamp = Path(args.stamp)
    text = digest(args.text, args.files)
    if args.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        return 0
    return 0 if stamp.is_file() and stamp.read_text() == text else 1


if __name__ == "__main__":
    sys.exit(main())
