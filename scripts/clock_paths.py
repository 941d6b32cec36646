#!/usr/bin/env python3
"""Say which branches of a clock tree set its earliest and latest flops.

Reads the two tables of flow/clock_paths.tcl (PREFIX_cells.csv and
PREFIX_sinks.csv) of one layout, and of a second one with --against. For each
corner it gives the flops' skew, the flops at both ends with the chain of tree
cells above them, the gated groups and leaf clusters that hold the ends, and
the spread of the arrivals by the number of tree cells and gates on the way.
Against a second layout it gives the gated groups whose arrival moved most,
matched by the gate's instance name, which synthesis keeps.
"""
import argparse
import csv
import statistics
import sys


def load(prefix):
    cells = {}
    with open(prefix + "_cells.csv") as handle:
        for row in csv.DictReader(handle):
            cells[row["cell"]] = row
    sinks = []
    with open(prefix + "_sinks.csv") as handle:
        for row in csv.DictReader(handle):
            if row["master"].startswith(("fakeregfile", "DLL", "ICG")):
                continue
            sinks.append(row)
    if not cells or not sinks:
        sys.exit(f"{prefix}: no tree cells or no flops")
    return cells, sinks


def chain(cells, name):
    names = []
    while name != "-":
        names.append(name)
        name = cells[name]["parent"]
    return list(reversed(names))


def kind(cells, names):
    gates = sum(1 for name in names if cells[name]["master"].startswith("ICG"))
    return f"{len(names) - gates} buffers, {gates} gate" + ("s" if gates != 1 else "")


def describe(prefix, corner, ends):
    cells, sinks = load(prefix)
    key = f"{corner.lower()}_ps"
    values = sorted(sinks, key=lambda row: float(row[key]))
    low, high = float(values[0][key]), float(values[-1][key])
    print(f"{prefix} {corner}: {len(values)} flops, {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
    for label, rows in (("earliest", values[:ends]), ("latest", values[-ends:][::-1])):
        print(f"  {label}:")
        for row in rows:
            names = chain(cells, row["driver"])
            leaf = cells[row["driver"]]
            print(f"    {float(row[key]):7.1f}  {row['pin']}  leaf {leaf['master']} at ({leaf['x_um']}, {leaf['y_um']}), "
                  f"{leaf['sinks']} sinks over {leaf['wire_box_um']} um, {kind(cells, names)}, gate {row['gate']}")
            print("             " + " > ".join(f"{name}[{cells[name]['master'].split('_')[0]} {float(cells[name][key]):.0f}]"
                                              for name in names))

    # spread of arrivals by the path's structure
    groups = {}
    for row in sinks:
        names = chain(cells, row["driver"])
        groups.setdefault(kind(cells, names), []).append(float(row[key]))
    print("  by the cells on the way:")
    for label, arrivals in sorted(groups.items()):
        print(f"    {label:24s} {len(arrivals):6d} flops  {min(arrivals):7.1f} to {max(arrivals):7.1f} ps, mean {statistics.mean(arrivals):.1f}")

    # gated groups and leaf clusters at each end
    by_gate = {}
    by_leaf = {}
    for row in sinks:
        by_gate.setdefault(row["gate"], []).append(float(row[key]))
        by_leaf.setdefault(row["driver"], []).append(float(row[key]))
    for label, table in (("gated groups", by_gate), ("leaf clusters", by_leaf)):
        ordered = sorted(table.items(), key=lambda item: min(item[1]))
        print(f"  {label} ({len(table)}), earliest by their earliest flop:")
        for name, arrivals in ordered[:ends]:
            print(f"    {min(arrivals):7.1f} to {max(arrivals):7.1f}  {len(arrivals):5d} flops  {name}")
        ordered = sorted(table.items(), key=lambda item: -max(item[1]))
        print(f"  {label}, latest by their latest flop:")
        for name, arrivals in ordered[:ends]:
            print(f"    {min(arrivals):7.1f} to {max(arrivals):7.1f}  {len(arrivals):5d} flops  {name}")
    return by_gate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--against", help="a second layout's tables, to compare gated groups")
    parser.add_argument("--ends", type=int, default=8)
    args = parser.parse_args()
    for corner in ("SS", "FF"):
        first = describe(args.prefix, corner, args.ends)
        if args.against:
            second = describe(args.against, corner, args.ends)
            moved = []
            for gate in set(first) & set(second):
                moved.append((statistics.mean(second[gate]) - statistics.mean(first[gate]), gate,
                              min(first[gate]), max(first[gate]), min(second[gate]), max(second[gate])))
            moved.sort()
            print(f"  gated groups in both ({len(moved)}), mean arrival moved by {corner}, {args.prefix} then {args.against}:")
            for shift, gate, a0, a1, b0, b1 in moved[:args.ends] + moved[-args.ends:]:
                print(f"    {shift:+6.1f}  {a0:6.1f}-{a1:6.1f} > {b0:6.1f}-{b1:6.1f}  {gate}")
            only = sorted(set(first) ^ set(second))
            if only:
                print(f"  gated groups in one layout only: {len(only)}")


if __name__ == "__main__":
    main()
