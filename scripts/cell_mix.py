#!/usr/bin/env python3
"""Counts the standard cells of a netlist by threshold voltage and holds SLVT to its share."""
import collections
import re
import sys

SLVT_SHARE_MAX = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R|SRAM)\s+\S", re.M)


def main(path):
    counts = collections.Counter()
    for name, flavour in CELL.findall(open(path).read()):
        if not PHYSICAL.match(name):
            counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        print(f"{path}: no standard cells found")
        return 1
    share = counts["SL"] / total
    print(f"{path}: {total} cells, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%), "
          f"RVT {counts['R']}, other {counts['SRAM']}")
    if share > SLVT_SHARE_MAX:
        print(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE_MAX:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
