#!/usr/bin/env python3
"""Copies of a DEF for the drop-in check's self-test"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--move-pin", metavar="NAME", help="move this pin's placement along its edge")
parser.add_argument("--by", type=float, default=1.2, help="distance of the move (um)")
parser.add_argument("--note", help="append this comment line and change nothing else")
options = parser.parse_args()

text = open(options.source).read()

# Append a comment, for a copy that differs from its source in bytes alone
if options.note:
    text += f"# {options.note}\n"

# Move one pin
# The placement of a pin is its first PLACED or FIXED point after its name in the PINS section.
if options.move_pin:
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    section = text[start:end]
    found = re.search(r"\n\s*- " + re.escape(options.move_pin) + r" \+ NET .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                      section, re.S)
    if not found:
        sys.exit(f"edit_def: FAIL, no pin {options.move_pin} in {options.source}")
    x, y, orient = int(found.group(2)), int(found.group(3)), found.group(4)
    step = int(round(options.by * units))
    # North and south pins move along x, east and west pins along y
    if orient in ("N", "S", "FN", "FS"):
        x += step
    else:
        y += step
    moved = f"+ {found.group(1)} ( {x} {y} ) {orient}"
    placed = found.group(0)
    section = section.replace(placed, placed[:placed.rindex("+ ")] + moved, 1)
    text = text[:start] + section + text[end:]
    print(f"edit_def: {options.move_pin} moved by {options.by} um to ( {x} {y} )")

open(options.target, "w").write(text)
