#!/usr/bin/env python3
"""Draw a sample of one class of the fault list for the planted-fault bench."""

import argparse
import csv
import random
import re
import sys

from netlist import Netlist, cell_type


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True, help="faults.csv of the pattern set")
    parser.add_argument("--netlist", required=True, help="netlist that the fault list names")
    parser.add_argument("--output", required=True)
    parser.add_argument("--class", dest="fault_class", default="DT")
    parser.add_argument("--count", type=int, default=200, help="size of the sample at least")
    parser.add_argument("--spread", type=int, default=0, help="faults drawn over the units beyond the pin cover")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cover", action="store_true",
                        help="at least one fault on every pin of every cell type that the class holds, of every "
                             "reason, and of every pattern and pin name that credit pattern-shift faults")
    arguments = parser.parse_args()

    with open(arguments.faults) as listing:
        reader = csv.DictReader(listing)
        fields = reader.fieldnames
        rows = [row for row in reader if row["class"] == arguments.fault_class]
    if not rows:
        sys.exit(f"{arguments.faults} has no faults of class {arguments.fault_class}")
    netlist = Netlist(arguments.netlist)

    # Cell types are the kit's cells without their threshold voltage, so that
    # AND2x2 stands for the L and SL cells alike; port faults form one type.
    groups = {}
    for row in rows:
        if row["instance"] == "":
            kind, pin = "port", re.sub(r"\[\d+\]$", "", row["pin"])
        else:
            entry = netlist.instances.get(row["instance"])
            if entry is None:
                sys.exit(f"fault {row['fault']}: no instance {row['instance']} in {arguments.netlist}")
            kind, pin = cell_type(entry["cell"]), re.sub(r"\[\d+\]$", "", row["pin"])
        row["type"] = kind
        groups.setdefault((kind, pin), []).append(row)

    # A pattern-shift fault is credited by one pattern's serial load, capture
    # and unload, so each such pattern gets a fault of its own, and so does
    # each pin name, since a buffer of the scan enable tree reaches many flops.
    def reason_keys(row):
        if row["reason"] != "pattern-shift":
            return [(row["reason"], "", "")]
        pin = re.sub(r"\[\d+\]$", "", row["pin"])
        return [(row["reason"], "pattern", row["pattern"]), (row["reason"], "pin", pin)]

    reasons = {}
    for row in rows:
        for key in reason_keys(row):
            reasons.setdefault(key, []).append(row)

    generator = random.Random(arguments.seed)
    chosen = {}
    if arguments.cover:
        for key in sorted(groups):
            row = generator.choice(groups[key])
            chosen[row["fault"]] = row
        for key in sorted(reasons):
            if not any(key in reason_keys(row) for row in chosen.values()):
                row = generator.choice(reasons[key])
                chosen[row["fault"]] = row

    # the rest in turn from each unit
    wanted = max(arguments.count, len(chosen) + arguments.spread)
    units = {}
    for row in rows:
        if row["fault"] not in chosen:
            units.setdefault(row["unit"], []).append(row)
    for unit in units.values():
        generator.shuffle(unit)
    order = sorted(units)
    while len(chosen) < wanted and any(units.values()):
        for unit in order:
            if units[unit] and len(chosen) < wanted:
                row = units[unit].pop()
                chosen[row["fault"]] = row

    sample = sorted(chosen.values(), key=lambda row: int(row["fault"]))
    with open(arguments.output, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(sample)

    per_unit = {}
    for row in sample:
        per_unit[row["unit"]] = per_unit.get(row["unit"], 0) + 1
    kinds = {row["type"] for row in sample}
    pins = {(row["type"], re.sub(r"\[\d+\]$", "", row["pin"])) for row in sample}
    print(f"{len(sample)} of {len(rows)} {arguments.fault_class} faults, {len(pins)} of {len(groups)} cell pins, "
          f"{len(kinds)} cell types")
    print("by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(per_unit.items())))
    per_reason = {}
    for row in sample:
        per_reason[row["reason"]] = per_reason.get(row["reason"], 0) + 1
    print("by reason: " + ", ".join(f"{reason} {count}" for reason, count in sorted(per_reason.items())))


if __name__ == "__main__":
    main()
