#!/usr/bin/env python3
"""Deliberate test bug: every LVT buffer and inverter of a netlist is swapped for its SLVT twin."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, swapped = re.subn(r"^(\s*(?:BUF|INV|HB)\w*_ASAP7_75t_)L(?=\s)", r"\1SL", text, flags=re.M)
if not swapped:
    sys.exit(f"{path}: no LVT buffer or inverter")
open(path, "w").write(text)
print(f"{path}: {swapped} buffers and inverters now SLVT")
