#!/usr/bin/env python3
"""Place the spare-cell islands on the floorplan.

Each region of the strip gets its own number of rows of islands, evenly
spread over the core's height, and columns at its own pitch. An island
that falls within the clearance of a register file (its keep-out and the
channels that its pins face) or of the core's edge moves to the nearest free
point, at most a pitch away and clear of the islands placed before it, or
is dropped with a note. The table is
written for flow/spares.tcl, which the placement stage reads.
"""
import argparse
import re
import sys

ISLAND_WIDTH_UM = 10.0
ISLAND_HEIGHT_UM = 0.54


def read_floorplan(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef = {}
    macros = []
    core = None
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        box = (x, y, x + count * step, y)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
    if core is None:
        sys.exit(f"{path}: no rows")
    core = (core[0] / units, core[1] / units, core[2] / units, core[3] / units + 0.27)
    for match in re.finditer(r"^\s*- (\S+) (fakeregfile_\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    if not macros:
        sys.exit(f"{path}: no register files placed")
    return core, macros


def macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {name}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"{lef_path}: no size for {name}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="floorplan DEF with the register files placed")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help="the register file's LEF")
    parser.add_argument("--region", action="append", required=True,
                        help="NAME:WEST_UM:EAST_UM:PITCH_UM:ROWS:UNIT[:CLOCKS], west to east; CLOCKS is "
                             "clk_core (the default) or clk_core+hclk, which puts the flip-flops of the "
                             "islands of odd column plus row on hclk, a checkerboard")
    parser.add_argument("--clearance", type=float, default=6.0, help="from a register file's box, um")
    parser.add_argument("--edge", type=float, default=5.0, help="from the core's edge, um")
    parser.add_argument("--source", required=True)
    args = parser.parse_args()

    core, macros = read_floorplan(args.floorplan)
    boxes = []
    for name, cell, x, y in macros:
        width, height = macro_size(args.lef, cell)
        boxes.append((x, y, x + width, y + height))

    def free(x, y):
        left, right = x - ISLAND_WIDTH_UM / 2, x + ISLAND_WIDTH_UM / 2
        bottom, top = y - ISLAND_HEIGHT_UM / 2, y + ISLAND_HEIGHT_UM / 2
        if left < core[0] + args.edge or right > core[2] - args.edge:
            return False
        if bottom < core[1] + args.edge or top > core[3] - args.edge:
            return False
        for _, other_x, other_y, *rest in islands:
            if abs(other_x - x) < ISLAND_WIDTH_UM + 1.0 and abs(other_y - y) < ISLAND_HEIGHT_UM + 1.0:
                return False
        for x0, y0, x1, y1 in boxes:
            if right > x0 - args.clearance and left < x1 + args.clearance and \
                    top > y0 - args.clearance and bottom < y1 + args.clearance:
                return False
        return True

    islands = []
    notes = []
    height = core[3] - core[1]
    for spec in args.region:
        fields = spec.split(":")
        clocks = fields.pop() if len(fields) == 7 else "clk_core"
        try:
            name, west, east, pitch, rows, unit = fields
            west, east, pitch, rows = float(west), float(east), float(pitch), int(rows)
        except ValueError:
            sys.exit(f"unread region {spec}")
        if clocks not in ("clk_core", "clk_core+hclk"):
            sys.exit(f"region {name}: unknown clocks {clocks}")
        columns = max(1, round((east - west) / pitch))
        for column in range(columns):
            for row in range(rows):
                x = west + (column + 0.5) * (east - west) / columns
                y = core[1] + (row + 0.5) * height / rows
                place = None
                for step in range(0, int(pitch) + 1):
                    for dx, dy in sorted({(a, b) for a in range(-step, step + 1) for b in range(-step, step + 1)
                                          if max(abs(a), abs(b)) == step}, key=lambda d: (abs(d[0]) + abs(d[1]), d)):
                        if west <= x + dx <= east and free(x + dx, y + dy):
                            place = (x + dx, y + dy)
                            break
                    if place:
                        break
                if place is None:
                    notes.append(f"{name} column {column} row {row} at ({x:.1f}, {y:.1f}) has no free point within {pitch:.0f} um")
                    continue
                clock = "hclk" if clocks == "clk_core+hclk" and (column + row) % 2 == 1 else "clk_core"
                islands.append((len(islands), place[0], place[1], name, unit, pitch, clock))

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/spare_islands.py from {args.source}. Do not edit.\n")
        out.write("island,x_um,y_um,region,unit,pitch_um,clock\n")
        for index, x, y, region, unit, pitch, clock in islands:
            out.write(f"{index},{x:.2f},{y:.2f},{region},{unit},{pitch:g},{clock}\n")
    for note in notes:
        print(note)
    print(f"{len(islands)} islands")


if __name__ == "__main__":
    main()
