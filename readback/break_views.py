#!/usr/bin/env python3
# Broken views for the read-back's own test

"""Writes a copy of a view with one fault, for the read-back to refuse.
  break_views.py drop-arc LIB PIN TIMING_TYPE OUT         the model without one timing group of a pin
  break_views.py move-arc LIB PIN TIMING_TYPE PS OUT      the same group with PS added to every value
  break_views.py copy-arc LIB PIN TIMING_TYPE TO_PIN OUT  the same group copied onto another pin
  break_views.py move-pin LEF PIN OUT                     the abstract with one pin on the opposite edge"""

import re
import sys

OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def find_arc(text, path, pin, timing_type):
    """start and end of the pin group, and the match of its timing group, within the text"""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin} in {path}")
    end = text.find('\n    pin("', start + 1)
    match = re.search(r"\n      timing\(\) \{\n(?:(?!\n      \}).)*?timing_type : " + timing_type + r";.*?\n      \}",
                      text[start:end], re.S)
    if not match:
        raise ValueError(f"pin {pin} has no {timing_type} arc")
    return start, end, match


def drop_arc(path, pin, timing_type, out):
    text = open(path).read()
    start, end, match = find_arc(text, path, pin, timing_type)
    block = text[start:end]
    block = block[:match.start()] + block[match.end():]
    open(out, "w").write(text[:start] + block + text[end:])
    print(f"break_views: wrote {out}, {pin} without its {timing_type} arc")


def move_arc(path, pin, timing_type, shift, out):
    text = open(path).read()
    start, end, match = find_arc(text, path, pin, timing_type)

    def moved(values):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + float(shift):g}", values.group(1))
        return f"values({numbers})"

    arc = re.sub(r"values\(([^)]*)\)", moved, match.group(0))
    block = text[start:end]
    block = block[:match.start()] + arc + block[match.end():]
    open(out, "w").write(text[:start] + block + text[end:])
    print(f"break_views: wrote {out}, {pin}'s {timing_type} arc moved by {float(shift):+g} ps")


def copy_arc(path, pin, timing_type, to_pin, out):
    text = open(path).read()
    arc = find_arc(text, path, pin, timing_type)[2].group(0)
    start = text.find(f'pin("{to_pin}")')
    if start < 0:
        raise ValueError(f"no pin {to_pin} in {path}")
    end = text.find('\n    }', start)
    open(out, "w").write(text[:end] + arc + text[end:])
    print(f"break_views: wrote {out}, {pin}'s {timing_type} arc also on {to_pin}")


def move_pin(path, pin, out):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"no pin {pin} in {path}")

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        if x1 == 0:
            edge, box = "west", (width - x2, y1, width - x1, y2)
        elif x2 == width:
            edge, box = "east", (width - x2, y1, width - x1, y2)
        elif y1 == 0:
            edge, box = "south", (x1, height - y2, x2, height - y1)
        else:
            edge, box = "north", (x1, height - y2, x2, height - y1)
        moved.edges.append(edge)
        return "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;"

    moved.edges = []
    block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, match.group(0))
    open(out, "w").write(text[:match.start()] + block + text[match.end():])
    edge = moved.edges[0]
    print(f"break_views: wrote {out}, {pin} moved from the {edge} to the {OPPOSITE[edge]} edge")


def main():
    try:
        if len(sys.argv) == 6 and sys.argv[1] == "drop-arc":
            drop_arc(*sys.argv[2:])
        elif len(sys.argv) == 7 and sys.argv[1] == "move-arc":
            move_arc(*sys.argv[2:])
        elif len(sys.argv) == 7 and sys.argv[1] == "copy-arc":
            copy_arc(*sys.argv[2:])
        elif len(sys.argv) == 5 and sys.argv[1] == "move-pin":
            move_pin(*sys.argv[2:])
        else:
            print(__doc__)
            return 2
    except (OSError, ValueError) as error:
        print(f"break_views: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
