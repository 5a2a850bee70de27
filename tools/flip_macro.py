#!/usr/bin/env python3
# Flipped macro copy of a DEF

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: flip_macro.py PLACED.def FLIPPED.def", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    pattern = r"(- u_prior_buffer\.row\\\[0\\\]\.word\\\[1\\\]\.u_sram\.u_macro fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \)) FN"
    flipped, count = re.subn(pattern, r"\1 N", text, count=1)
    if not count:
        print("flip_macro.py: u_prior_buffer.row[0].word[1] is not placed MY in " + sys.argv[1], file=sys.stderr)
        return 1
    open(sys.argv[2], "w").write(flipped)
    print("flip_macro.py: u_prior_buffer.row[0].word[1] turned from MY to R0 in " + sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
