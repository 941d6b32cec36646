#!/usr/bin/env python3
"""Load share of every register group in the workload run's power windows."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BIND_FILE = os.path.join(ROOT, "tests", "power", "load_share.sv")
MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeregfile_128x64.sv"]
WINDOWS = ["partition", "set", "run"]
FIGURES = ["partition_window_start_ns", "partition_window_end_ns", "set_window_start_ns", "set_window_end_ns"]
CLOCKS = {"clk": "clk_core", "clk_core": "clk_core", "hclk": "hclk"}


class LoadShareError(Exception):
    pass


def workload_run(source):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise LoadShareError("design.json lists %d workload runs, expected one" % len(runs))
    files = [os.path.join(source, path) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in MODELS]
    files.append(BIND_FILE)
    files += [os.path.join(source, path) for path in bench["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise LoadShareError("%s is missing" % path)

    # the sign-off bench run adds the first clock's period last
    plusargs = runs[0].split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]
    seed = int(re.search(r"\+seed=(\d+)", runs[0]).group(1))
    return bench["top"], files, plusargs, seed


def simulate(file_list, top, seed, threads, plusargs, log):
    rule = "load-share: ; $(call sim_command,%s,%s,%d,%d) %s > %s 2>&1" % (
        file_list, top, seed, threads, " ".join(plusargs), log)
    command = ["make", "-s", "-f", "tools/tools.mk", "-f", "tools/sim.mk", "--eval", rule, "load-share"]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT)
    seconds = time.time() - started
    if result.returncode != 0:
        if os.path.isfile(log):
            with open(log) as handle:
                sys.stderr.write("".join(handle.readlines()[-20:]))
        raise LoadShareError("simulation failed (exit %d), see %s" % (result.returncode, log))
    return seconds


def read_log(log):
    figures = {}
    windows = {}
    groups = {}
    counts = {}
    instances = {}
    passed = False
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            fields = line.split("\t")
            if line.startswith("FIGURE "):
                name, value = line.split()[1:3]
                figures[name] = int(value)
            elif line == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL"):
                raise LoadShareError("%s: %s" % (log, line))
            elif fields[0] == "LOAD_WINDOW":
                windows[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "LOAD_GROUP":
                unit, clock, group, kind, flops, copies, gate, enable = fields[1:9]
                key = (unit, group)
                entry = (CLOCKS.get(clock, clock), kind, int(flops), int(copies), gate, " ".join(enable.split()))
                if key in groups and groups[key] != entry:
                    raise LoadShareError("%s %s is described two ways" % key)
                groups[key] = entry
                instances[key] = instances.get(key, 0) + 1
            elif fields[0] == "LOAD_COUNT":
                unit, group, path, copy = fields[1:5]
                numbers = [tuple(int(n) for n in window.split()) for window in fields[5:8]]
                counts.setdefault((unit, group), []).append((path, int(copy), numbers))
    if not passed:
        raise LoadShareError("%s has no BENCH PASS line" % log)
    for name in FIGURES:
        if name not in figures:
            raise LoadShareError("%s has no FIGURE %s line" % (log, name))
    if not groups:
        raise LoadShareError("%s has no LOAD_GROUP line; is the bind file in the run?" % log)
    return figures, windows, groups, counts, instances


def check(figures, windows, groups, counts, instances, log):
    for window in WINDOWS[:2]:
        given = (figures[window + "_window_start_ns"], figures[window + "_window_end_ns"])
        if windows.get(window) != tuple(float(value) for value in given):
            raise LoadShareError("%s: the %s window counted was %s, but the run prints %s" %
                                 (log, window, windows.get(window), given))
    edges = {}
    for key, (clock, kind, flops, copies, gate, enable) in groups.items():
        rows = counts.get(key, [])
        if len(rows) != instances[key] * copies:
            raise LoadShareError("%s %s: %d counts for %d copies" % (key[0], key[1], len(rows), instances[key] * copies))
        for path, copy, numbers in rows:
            for window, (cycles, loads, enabled) in zip(WINDOWS, numbers):
                if cycles == 0:
                    raise LoadShareError("%s copy %d counted no %s edge in the %s window" % (path, copy, clock, window))
                edges.setdefault((clock, window), set()).add(cycles)
    for (clock, window), seen in edges.items():
        if len(seen) != 1:
            raise LoadShareError("counters of %s disagree on the edges of the %s window: %s" % (clock, window, sorted(seen)))
    return {key: seen.pop() for key, seen in edges.items()}


def share_text(values):
    low = min(values)
    high = max(values)
    mean = sum(values) / len(values)
    if high - low < 0.00005:
        return "%.4f" % mean
    return "%.4f/%.4f/%.4f" % (low, mean, high)


def table(source, groups, counts, instances, written):
    order = []
    with open(os.path.join(source, "design.json")) as handle:
        for path in json.load(handle)["files"]:
            order.append(os.path.splitext(os.path.basename(path))[0])

    behind = {}
    for (unit, group), (clock, kind, flops, copies, gate, enable) in groups.items():
        if kind == "register" and gate:
            behind[(unit, gate)] = behind.get((unit, gate), 0) + flops * copies

    column = 2 if written else 1
    rows = []
    weighted = [0.0] * len(WINDOWS)
    total_flops = 0
    keys = sorted(groups, key=lambda key: (order.index(key[0]) if key[0] in order else len(order),
                                           groups[key][1] != "gate"))
    for key in keys:
        unit, group = key
        clock, kind, flops, copies, gate, enable = groups[key]
        shares = []
        for index in range(len(WINDOWS)):
            shares.append([numbers[index][column] / numbers[index][0] for path, copy, numbers in counts[key]])
        if kind == "gate":
            flops = behind.get((unit, group), 0) // copies
            group += " (gate)"
        else:
            total_flops += flops * len(counts[key])
            for index in range(len(WINDOWS)):
                weighted[index] += flops * sum(shares[index])
        unit_text = unit if clock == "clk_core" else "%s (%s)" % (unit, clock)
        rows.append([unit_text, group, str(flops), str(instances[key] * copies), gate or "-"] +
                    [share_text(values) for values in shares] + [enable])
    rows.append(["all registers", "flop-weighted", str(total_flops), "", ""] +
                ["%.4f" % (value / total_flops) for value in weighted] + [""])

    header = ["unit", "group", "flops", "copies", "gate", "partition", "set", "run", "enable"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[-1])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=ROOT, help="folder holding design.json, rtl/ and tb/ (default: this checkout)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "load_share"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", help="report on this log of a windowed run instead of simulating")
    parser.add_argument("--written", action="store_true", help="share of the enable as written, without its clock gate")
    args = parser.parse_args()

    try:
        source = os.path.abspath(args.source)
        if args.log:
            log = args.log
        else:
            top, files, plusargs, seed = workload_run(source)
            os.makedirs(args.out, exist_ok=True)
            file_list = os.path.join(args.out, "files.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(files) + "\n")

            # The windows are printed only after both passes, so a first run
            # finds them and a second run counts in them.
            first = os.path.join(args.out, "first.log")
            seconds = simulate(file_list, top, seed, args.threads, plusargs, first)
            figures = read_log(first)[0]
            print("first run: %.1f s" % seconds)

            log = os.path.join(args.out, "windows.log")
            windowed = plusargs + ["+%s=%d" % (name, figures[name]) for name in FIGURES]
            seconds = simulate(file_list, top, seed, args.threads, windowed, log)
            print("second run: %.1f s" % seconds)

        figures, windows, groups, counts, instances = read_log(log)
        edges = check(figures, windows, groups, counts, instances, log)
        if not args.log:
            first_counts = read_log(first)[3]
            for key, rows in counts.items():
                if [numbers[2] for path, copy, numbers in rows] != [numbers[2] for path, copy, numbers in first_counts[key]]:
                    raise LoadShareError("%s %s counts differ between the two runs" % key)
    except LoadShareError as error:
        print("LOAD SHARE FAIL: %s" % error)
        return 1

    for window in WINDOWS:
        span = "whole run" if window == "run" else "%d to %d ns" % windows[window]
        clocks = ", ".join("%d %s" % (edges[(clock, window)], clock)
                           for clock in ("clk_core", "hclk") if (clock, window) in edges)
        print("%s window (%s): %s edges" % (window, span, clocks))
    print()
    for line in table(source, groups, counts, instances, args.written):
        print(line.rstrip())
    idle = ["%s %s" % key for key, rows in sorted(counts.items()) if sum(numbers[2][1] for path, copy, numbers in rows) == 0]
    print()
    for name in idle:
        print("never loaded in the whole run: %s" % name)
    print("LOAD SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
