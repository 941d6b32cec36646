#!/usr/bin/env python3
"""Write the design description of a patched source copy.

The copy holds the patched rtl/ and tb/ folders. Every RTL and bench file of
the design is named from the copy; the rest of the description is unchanged.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", default=[], nargs=2, metavar=("OLD", "NEW"),
                        help="a bench run of the design replaced by one of the patched bench")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"{copied} is missing from the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for old, new in args.run:
        if old not in design["bench"]["plusargs"]:
            sys.exit(f"the design has no bench run {old}")
        design["bench"]["plusargs"][design["bench"]["plusargs"].index(old)] = new

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
