#!/usr/bin/env python3
"""Coverage report of the stuck-at fault lists of both generator runs, by class and by unit, held to the test plan's targets."""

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


def read_summary(path):
    summary = {}
    for line in open(path):
        words = line.split()
        if words:
            summary[words[0]] = words[1:]
    return summary


def report(name, faults_path, summary_path, target, errors):
    """Report lines of one run and its figures; errors of the fault list are appended."""
    summary = read_summary(summary_path)
    try:
        total = int(summary["faults"][0])
        collapsed_total = int(summary["faults"][2])
        pattern_count = int(summary["patterns"][0])
        shifts = int(summary["shifts"][0])
    except (KeyError, IndexError, ValueError):
        errors.append(f"{summary_path}: no fault, pattern or shift count")
        return [], None
    ports = summary.get("ports", ["unknown"])[0]
    if ports != name:
        errors.append(f"{summary_path}: a run with the ports {ports}, given as the run {name}")

    rows = {}
    with open(faults_path) as source:
        for row in csv.DictReader(source):
            fault = int(row["fault"])
            if fault in rows:
                errors.append(f"{name}: fault {fault} listed twice")
            rows[fault] = row
    if sorted(rows) != list(range(total)):
        errors.append(f"{name}: {len(rows)} faults listed, expected ids 0 to {total - 1}")

    counts = {"collapsed": collections.Counter(), "uncollapsed": collections.Counter()}
    reasons = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    representatives = 0
    for fault, row in rows.items():
        cls = row["class"]
        if cls not in CLASSES:
            errors.append(f"{name}: fault {fault}: class {cls}")
            continue
        rep = int(row["equivalent"])
        if rep not in rows or rows[rep]["class"] != cls or int(rows[rep]["equivalent"]) != rep:
            errors.append(f"{name}: fault {fault}: its representative {rep} differs")
        if cls == "DT":
            try:
                pattern = int(row["pattern"])
                if row["reason"] == "output":
                    chain, shift = 0, 0
                    if not row.get("output"):
                        raise ValueError
                else:
                    chain, shift = int(row["chain"]), int(row["shift"])
            except ValueError:
                errors.append(f"{name}: fault {fault}: detected with no pattern and bit")
            else:
                if not 0 <= pattern <= pattern_count or not 0 <= chain < 16 or not 0 <= shift < shifts:
                    errors.append(f"{name}: fault {fault}: pattern {pattern}, chain {chain}, shift {shift} out of range")
        counts["uncollapsed"][cls] += 1
        if rep == fault:
            representatives += 1
            counts["collapsed"][cls] += 1
            reasons[(cls, row["reason"])] += 1
            units[row["unit"]][cls] += 1
    if representatives != collapsed_total:
        errors.append(f"{name}: {representatives} representatives, the generator counted {collapsed_total}")
    for kind, count in counts.items():
        if sum(count.values()) != (collapsed_total if kind == "collapsed" else total):
            errors.append(f"{name}: {kind} classes add up to {sum(count.values())}")

    lines = [f"Run with the ports {name}: {target.get('title', '')}", "",
             f"Faults: {total:,} ({collapsed_total:,} collapsed by equivalence).",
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
    lines.append("")
    return lines, figures[target.get("basis", "collapsed")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("PORTS", "FAULTS", "SUMMARY"),
                        help="a generator run: its ports (unknown or controlled), fault list and summary")
    parser.add_argument("--targets", required=True, help="the test plan's targets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report-only", action="store_true",
                        help="write the report and hold the lists' counts, not the targets or the set of runs")
    args = parser.parse_args()

    targets = tomllib.load(open(args.targets, "rb"))
    errors, missed, lines = [], [], ["Stuck-at coverage", ""]
    given = [name for name, _, _ in args.run]
    if not given:
        errors.append("no run given")
    for name in given:
        if name not in targets:
            errors.append(f"run {name} has no target in {args.targets}")
    if not args.report_only:
        for name in targets:
            if name not in given:
                missed.append(f"run {name} not given, so its target is not met")
    for name, faults_path, summary_path in args.run:
        target = targets.get(name, {})
        run_lines, figures = report(name, faults_path, summary_path, target, errors)
        lines += run_lines
        if figures is None or "test_coverage_min" not in target:
            continue
        test, fault, undetected = figures
        if test < target["test_coverage_min"]:
            missed.append(f"{name}: test coverage {test:.2f}% below the plan's {target['test_coverage_min']}%")
        if undetected > target["not_detected_max"]:
            missed.append(f"{name}: not detected {undetected:.3f}% above the plan's {target['not_detected_max']}%")
    lines.append("Targets (" + "; ".join(f"{name}, {target.get('basis', 'collapsed')}: test coverage >= "
                                          f"{target['test_coverage_min']}%, not detected <= {target['not_detected_max']}%"
                                          for name, target in targets.items()) + ")")
    lines.append("Result: " + ("pass" if not errors and not missed else "FAIL"))
    lines += [f"  {error}" for error in (errors + missed)[:20]]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("Run ", "Collapsed:", "Uncollapsed:", "Targets", "Result"))))
    failures = errors + ([] if args.report_only else missed)
    if failures:
        for error in failures[:20]:
            print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
