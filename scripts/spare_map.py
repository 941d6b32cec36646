#!/usr/bin/env python3
"""Write the hand-off spare map: the placement stage's spare list, with the
patch cell that a metal-only change maps onto each spare it uses."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="the placement stage's spare list")
    parser.add_argument("--used", help="the spares that a metal-only change uses")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.spares) as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)
    if not fields or "instance" not in fields or not rows:
        sys.exit(f"{args.spares} is no spare list")
    used = {}
    if args.used:
        with open(args.used) as handle:
            for row in csv.DictReader(handle):
                if row["instance"] in used:
                    sys.exit(f"{args.used} names {row['instance']} twice")
                used[row["instance"]] = row["patch_cell"]
    unknown = sorted(set(used) - {row["instance"] for row in rows})
    if unknown:
        sys.exit(f"{args.used} names {unknown[0]}, which is no listed spare")

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields + ["used_by"], lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "used_by": used.get(row["instance"], "-")})
    print(f"{len(rows)} spares, {len(used)} in use")


if __name__ == "__main__":
    main()
