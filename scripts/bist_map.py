#!/usr/bin/env python3
# BIST macro map

"""Writes the map from each bist_fail bit to its macro instance, read from the
macros in a DEF. Fails unless the 34 indexes 0 to 33 each name one macro.
Usage: bist_map.py DEF CSV"""

import re
import sys

# Index of each buffer's macros, as the specification numbers them
PATTERNS = [
    (r"u_vector_buffer\.bank\[(\d)\]\.row\[(\d)\]\.word\[(\d)\]\.u_sram\.u_macro",
     lambda bank, row, word: 8 * bank + 2 * row + word, "vectors"),
    (r"u_rmatrix_buffer\.bank\[(\d)\]\.word\[(\d)\]\.u_sram\.u_macro",
     lambda bank, word: 16 + 3 * bank + word, "R matrices"),
    (r"u_prior_buffer\.row\[(\d)\]\.word\[(\d)\]\.u_sram\.u_macro",
     lambda row, word: 22 + 3 * row + word, "priors"),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        print(f"bist_map: FAIL, no COMPONENTS section in {sys.argv[1]}")
        return 1
    entries = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(fakeram\S*)", components.group(1), re.M):
        plain = name.replace("\\", "")
        for pattern, index_of, buffer in PATTERNS:
            match = re.fullmatch(pattern, plain)
            if match:
                index = index_of(*(int(value) for value in match.groups()))
                if index in entries:
                    print(f"bist_map: FAIL, index {index} names {entries[index][0]} and {plain}")
                    return 1
                entries[index] = (plain, master, buffer)
                break
        else:
            print(f"bist_map: FAIL, macro {plain} has no BIST index")
            return 1
    if sorted(entries) != list(range(34)):
        print(f"bist_map: FAIL, {len(entries)} macros, indexes {sorted(entries)}")
        return 1
    with open(sys.argv[2], "w") as out:
        out.write("bist_fail_bit,buffer,macro,instance\n")
        for index in range(34):
            plain, master, buffer = entries[index]
            out.write(f"{index},{buffer},{master},{plain}\n")
    print(f"bist_map: wrote {sys.argv[2]}, 34 macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
