#!/usr/bin/env python3
"""Deliberate test bug: one register file is moved north in the floorplan and placed DEFs."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("macro", help="instance name")
parser.add_argument("north_um", type=float)
parser.add_argument("defs", nargs="+", help="DEFs rewritten in place")
arguments = parser.parse_args()

# the DEF escapes the brackets of instance names
name = re.escape(arguments.macro).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
place = re.compile(r"(^\s*- %s \S+ \+ FIXED \( -?\d+ )(-?\d+)( \))" % name, re.M)

for path in arguments.defs:
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = round(arguments.north_um * units)
    text, moved = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
    if moved != 1:
        sys.exit(f"{path}: {arguments.macro} is placed {moved} times")
    open(path, "w").write(text)
    print(f"{path}: {arguments.macro} moved {arguments.north_um} um north")
