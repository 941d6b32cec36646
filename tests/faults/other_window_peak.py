#!/usr/bin/env python3
"""Deliberate test bug: the set pass's power report reads more than the partition pass's peak."""
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] = 999.0
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"{path}: power raised to 999 mW")
