#!/usr/bin/env python3
"""Deliberate test bug: two neighbouring flops of a chain change places in the chain record."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record", help="scan_chains.csv, rewritten in place")
parser.add_argument("chain", type=int)
parser.add_argument("position", type=int, help="where the search for two neighbouring flops starts")
arguments = parser.parse_args()

with open(arguments.record, newline="") as handle:
    reader = csv.DictReader(handle)
    fields = reader.fieldnames
    rows = list(reader)

chain = sorted((row for row in rows if int(row["chain"]) == arguments.chain), key=lambda row: int(row["position"]))
pairs = [(first, second) for first, second in zip(chain, chain[1:])
         if int(first["position"]) >= arguments.position and first["output"] == second["output"] == "QN"]
if not pairs:
    sys.exit(f"chain {arguments.chain} has no two neighbouring flops from position {arguments.position} on")
first, second = pairs[0]
first["instance"], second["instance"] = second["instance"], first["instance"]

with open(arguments.record, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"chain {arguments.chain}: positions {first['position']} and {second['position']} swapped")
