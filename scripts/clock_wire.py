"""Clock wire of a routed DEF by layer: the length of every routed segment of
the nets marked USE CLOCK, in um and as a share of the whole."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not units or not nets:
    sys.exit(f"{arguments.def_file}: no units or no NETS section")
scale = int(units.group(1))

segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
length = collections.Counter()
clock_nets = 0
for statement in nets.group(1).split(";\n"):
    if "+ USE CLOCK" not in statement:
        continue
    clock_nets += 1
    for layer, x1, y1, x2, y2 in segment.findall(statement):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        length[layer] += abs(x2 - x1) + abs(y2 - y1)
total = sum(length.values())
if not clock_nets or not total:
    sys.exit(f"{arguments.def_file}: no routed clock nets")
for layer in sorted(length, key=lambda name: int(name[1:])):
    print(f"{layer}: {length[layer] / scale:9.1f} um {100.0 * length[layer] / total:5.1f}%")
print(f"clock wire: {clock_nets} nets, {total / scale:.1f} um")
