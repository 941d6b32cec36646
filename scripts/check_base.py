#!/usr/bin/env python3
"""Hold a metal-only change to its base layout.

Every component (cells, fill, taps, spares and macros) must keep its master,
place, orientation and status, the pins their shapes, and the special nets
(the grid and its straps) every wire, so that only the signal nets' metal and
vias differ. The nets that were routed again or added are counted.
"""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        sys.exit(f"{path}: no END DESIGN")
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = {}
        for statement in match.group(1).split(";\n"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if not statement.startswith("- "):
                sys.exit(f"{path}: unread {name} statement: {statement[:80]}")
            found[name][statement.split()[1]] = statement
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--change", required=True, help="DEF of the changed layout")
    args = parser.parse_args()
    base = sections(args.base)
    change = sections(args.change)

    problems = []
    for name, kind in (("COMPONENTS", "component"), ("PINS", "pin"), ("SPECIALNETS", "special net")):
        removed = sorted(set(base[name]) - set(change[name]))
        added = sorted(set(change[name]) - set(base[name]))
        differ = sorted(key for key in set(base[name]) & set(change[name]) if base[name][key] != change[name][key])
        for label, names in (("removed", removed), ("added", added), ("changed", differ)):
            if names:
                problems.append(f"{len(names)} {kind}s {label}, such as {names[0]}")
    routed = [key for key in set(base["NETS"]) & set(change["NETS"]) if base["NETS"][key] != change["NETS"][key]]
    new = sorted(set(change["NETS"]) - set(base["NETS"]))
    gone = sorted(set(base["NETS"]) - set(change["NETS"]))
    if problems:
        print("\n".join(f"FAIL {problem}" for problem in problems))
        sys.exit(1)
    print(f"base: {len(base['COMPONENTS'])} components, {len(base['PINS'])} pins and {len(base['SPECIALNETS'])} "
          f"special nets as in the base; {len(routed)} nets routed again, {len(new)} added, {len(gone)} removed")


if __name__ == "__main__":
    main()
