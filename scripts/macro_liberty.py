#!/usr/bin/env python3
import re
import sys

# Each register file is counted at a fixed power that the sign-off adds to its
# Liberty power, so the kit's internal power tables and leakage are dropped to
# avoid counting it twice. Every other line is kept as it stands.
GROUP = re.compile(r"^\s*internal_power\s*\(\s*\)\s*\{")
LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:")


def strip_power(lines):
    kept = []
    depth = 0
    groups = 0
    leakage = 0
    for line in lines:
        if depth == 0:
            if LEAKAGE.match(line):
                leakage += 1
                continue
            if not GROUP.match(line):
                kept.append(line)
                continue
            groups += 1
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ValueError("unbalanced braces in an internal_power group")
    if depth != 0:
        raise ValueError("an internal_power group is not closed")
    return kept, groups, leakage


def main(source, target):
    lines = open(source, newline="").read().splitlines(keepends=True)
    kept, groups, leakage = strip_power(lines)
    if groups == 0 or leakage == 0:
        print(f"{source}: no internal_power group or no cell_leakage_power found")
        return 1
    if any(GROUP.match(line) or LEAKAGE.match(line) for line in kept):
        print(f"{source}: power data left after stripping")
        return 1
    open(target, "w", newline="").write("".join(kept))
    print(f"{target}: {groups} internal_power groups and {leakage} leakage lines removed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
