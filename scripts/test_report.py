#!/usr/bin/env python3
"""Coverage report of the stuck-at fault list, by class and by unit, held to the test plan's targets."""

import argparse
import collections
import csv
import sys
import tomllib

CLASSES = ("DT", "PD", "UD", "AU", "ND")
NAMES = {"DT": "detected", "PD": "possibly detected", "UD": "undetectable", "AU": "ATPG untestable",
         "ND": "not detected"}


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("faults", help="fault list of the test generator")
    parser.add_argument("--summary", required=True, help="the generator's summary")
    parser.add_argument("--targets", required=True, help="the test plan's targets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report-only", action="store_true", help="write the report and hold the list's counts, not the targets")
    args = parser.parse_args()

    targets = tomllib.load(open(args.targets, "rb"))
    summary = {}
    for line in open(args.summary):
        words = line.split()
        if words:
            summary[words[0]] = words[1:]
    try:
        total = int(summary["faults"][0])
        collapsed_total = int(summary["faults"][2])
        pattern_count = int(summary["patterns"][0])
        shifts = int(summary["shifts"][0])
    except (KeyError, IndexError, ValueError):
        sys.exit(f"{args.summary}: no fault, pattern or shift count")

    errors = []
    rows = {}
    with open(args.faults) as source:
        for row in csv.DictReader(source):
            fault = int(row["fault"])
            if fault in rows:
                errors.append(f"fault {fault} listed twice")
            rows[fault] = row
    if sorted(rows) != list(range(total)):
        errors.append(f"{len(rows)} faults listed, expected ids 0 to {total - 1}")

    counts = {"collapsed": collections.Counter(), "uncollapsed": collections.Counter()}
    reasons = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    representatives = 0
    for fault, row in rows.items():
        cls = row["class"]
        if cls not in CLASSES:
            errors.append(f"fault {fault}: class {cls}")
            continue
        rep = int(row["equivalent"])
        if rep not in rows or rows[rep]["class"] != cls or int(rows[rep]["equivalent"]) != rep:
            errors.append(f"fault {fault}: its representative {rep} differs")
        if cls == "DT":
            try:
                pattern, chain, shift = int(row["pattern"]), int(row["chain"]), int(row["shift"])
            except ValueError:
                errors.append(f"fault {fault}: detected with no pattern and bit")
            else:
                if not 0 <= pattern <= pattern_count or not 0 <= chain < 16 or not 0 <= shift < shifts:
                    errors.append(f"fault {fault}: pattern {pattern}, chain {chain}, shift {shift} out of range")
        counts["uncollapsed"][cls] += 1
        if rep == fault:
            representatives += 1
            counts["collapsed"][cls] += 1
            reasons[(cls, row["reason"])] += 1
            units[row["unit"]][cls] += 1
    if representatives != collapsed_total:
        errors.append(f"{representatives} representatives, the generator counted {collapsed_total}")
    for kind, count in counts.items():
        if sum(count.values()) != (collapsed_total if kind == "collapsed" else total):
            errors.append(f"{kind} classes add up to {sum(count.values())}")

    lines = ["Stuck-at coverage", "", f"Faults: {total:,} ({collapsed_total:,} collapsed by equivalence).",
             f"Patterns: {pattern_count:,} captures after the chain test; {shifts} shifts a load.",
             f"Test time at 10 ns: {(pattern_count + 3) * (shifts + 2) * 10e-9 * 1e3:.2f} ms "
             f"({pattern_count + 3} loads of {shifts} shifts, and the captures).", ""]
    figures = {}
    for kind in ("collapsed", "uncollapsed"):
        count = counts[kind]
        whole = collapsed_total if kind == "collapsed" else total
        test = percent(count["DT"], whole - count["UD"])
        fault = percent(count["DT"], whole)
        figures[kind] = (test, fault, percent(count["ND"], whole))
        lines.append(f"{kind.capitalize()}: test coverage {test:.2f}%, fault coverage {fault:.2f}%, "
                     f"not detected {percent(count['ND'], whole):.3f}%")
        for cls in CLASSES:
            lines.append(f"  {cls} {NAMES[cls]:18} {count[cls]:9,} {percent(count[cls], whole):7.2f}%")
        lines.append("")
    lines.append("Collapsed faults by class and reason")
    for (cls, reason), count in sorted(reasons.items()):
        lines.append(f"  {cls} {reason or '-':28} {count:9,}")
    lines += ["", "Collapsed faults by unit", "  " + f"{'unit':28}" + "".join(f"{cls:>9}" for cls in CLASSES) +
              f"{'test cov':>10}"]
    for unit in sorted(units):
        count = units[unit]
        whole = sum(count.values())
        lines.append(f"  {unit:28}" + "".join(f"{count[cls]:9,}" for cls in CLASSES) +
                     f"{percent(count['DT'], whole - count['UD']):9.2f}%")

    test, fault, undetected = figures[targets.get("basis", "collapsed")]
    missed = []
    if test < targets["test_coverage_min"]:
        missed.append(f"test coverage {test:.2f}% below the plan's {targets['test_coverage_min']}%")
    if undetected > targets["not_detected_max"]:
        missed.append(f"not detected {undetected:.3f}% above the plan's {targets['not_detected_max']}%")
    if not args.report_only:
        errors += missed
    lines.append("")
    lines.append(f"Targets ({targets.get('basis', 'collapsed')}): test coverage >= {targets['test_coverage_min']}%, "
                 f"not detected <= {targets['not_detected_max']}%")
    lines.append("Result: " + ("pass" if not errors and not missed else "FAIL"))
    lines += [f"  {error}" for error in (errors + missed)[:20]]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    if errors:
        for error in errors[:20]:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
