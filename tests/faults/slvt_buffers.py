#!/usr/bin/env python3
"""Deliberate test bug: every LVT logic cell of a netlist (all but flip-flops, latches, clock gates and
physical cells) is swapped for its SLVT twin."""
import re
import sys

KEPT = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)")

path = sys.argv[1]
text = open(path).read()


def swap(match):
    if KEPT.match(match.group(2)):
        return match.group(0)
    return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL"


text, swapped = re.subn(r"^(\s*)(\w+?)_ASAP7_75t_L(?=\s)", swap, text, flags=re.M)
if not swapped:
    sys.exit(f"{path}: no LVT cell")
open(path, "w").write(text)
print(f"{path}: LVT logic cells now SLVT")
