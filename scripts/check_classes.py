#!/usr/bin/env python3
"""Hold the test generator's fault classes to worked-out answers."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expected", help="instance, pin, stuck, class and reason (empty for any)")
    parser.add_argument("faults", help="fault list of the test generator")
    args = parser.parse_args()

    found = {}
    with open(args.faults) as source:
        for row in csv.DictReader(source):
            found[(row["instance"], row["pin"], row["stuck"])] = (row["class"], row["reason"])
    errors = 0
    checked = 0
    with open(args.expected) as source:
        for row in csv.DictReader(source):
            key = (row["instance"], row["pin"], row["stuck"])
            checked += 1
            if key not in found:
                print(f"{'/'.join(key[:2])} stuck-at {key[2]}: not in the fault list")
                errors += 1
                continue
            cls, reason = found[key]
            if cls != row["class"] or (row["reason"] and reason != row["reason"]):
                print(f"{'/'.join(key[:2])} stuck-at {key[2]}: {cls} {reason}, expected {row['class']} {row['reason']}")
                errors += 1
    if errors or not checked:
        sys.exit(f"{errors} of {checked} faults differ from {args.expected}")
    print(f"{checked} faults as expected")


if __name__ == "__main__":
    main()
