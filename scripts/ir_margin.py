#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a whole sign-off run")
parser.add_argument("--config", default="signoff/sie.toml", help="sign-off configuration with the power window")
parser.add_argument("--margin", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--other-window", help="report.json of a power run over the workload's other window")
parser.add_argument("--other-goal-mw", type=float, help="most power that the other window may draw")
arguments = parser.parse_args()


def stop(text):
    print(f"IR FAIL: {text}")
    sys.exit(1)


try:
    with open(arguments.report) as handle:
        report = json.load(handle)
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, ValueError) as error:
    stop(f"cannot read the inputs: {error}")

figures = report.get("figures", {})
checks = report.get("checks", {})
for name in ("power", "ir"):
    if checks.get(name, {}).get("status") not in ("pass", "fail"):
        stop(f"the {name} check did not run in {arguments.report}")

# workload window, as a time or as the name of a figure that the bench prints,
# either of which may come from the configuration's variables
variables = config.get("vars", {})
window = []
for key in ("from_ns", "to_ns"):
    bound = config.get("power", {}).get(key)
    if isinstance(bound, str) and bound.startswith("$"):
        bound = variables.get(bound[1:], bound)
    if isinstance(bound, (int, float)):
        window.append((float(bound), None))
    elif isinstance(bound, str) and f"bench_{bound}" in figures:
        window.append((float(figures[f"bench_{bound}"]), bound))
    else:
        stop(f"no power window: [power] {key} = {bound!r} in {arguments.config} names no figure of the report")

def counted_window(power_check):
    for note in power_check.get("notes", []):
        match = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            return (float(match.group(1)), float(match.group(2)))
    return None


# the window that the power check counted must be the one configured
counted = counted_window(checks["power"])
if counted != (window[0][0], window[1][0]):
    stop(f"the power check counted the window {counted}, the configuration gives "
         f"{window[0][0]} to {window[1][0]} ns")

workload = None
for item in checks["power"].get("items", []):
    match = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
    if item.get("name") == "total" and match:
        workload = match.groups()
if not workload:
    stop("the power check names no workload run")

try:
    power_mw = float(figures["power_mw"])
    worst_pct = float(figures["ir_drop_pct"])
    worst_mv = float(figures["ir_drop_mv"])
except (KeyError, TypeError, ValueError) as error:
    stop(f"no power or drop figure in {arguments.report}: {error}")
# The drop is judged at the peak, so the other window must draw less power.
other = None
if arguments.other_window:
    try:
        with open(arguments.other_window) as handle:
            other_report = json.load(handle)
        other_check = other_report["checks"]["power"]
        other_mw = float(other_report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the power of the other window from {arguments.other_window}: {error}")
    if other_check.get("status") not in ("pass", "fail"):
        stop(f"the power check did not run in {arguments.other_window}")
    other_window = counted_window(other_check)
    if other_window is None:
        stop(f"{arguments.other_window} gives no counted window")
    if other_window == counted:
        stop(f"{arguments.other_window} counts the same window as {arguments.report}")
    other = (other_window, other_mw)
    if other_mw > power_mw:
        stop(f"the window {other_window[0]:g} to {other_window[1]:g} ns draws {other_mw:.2f} mW, more than "
             f"the {power_mw:.2f} mW of the window at which the drop was judged")
    if arguments.other_goal_mw is not None and other_mw > arguments.other_goal_mw:
        stop(f"the window {other_window[0]:g} to {other_window[1]:g} ns draws {other_mw:.2f} mW, over its goal "
             f"of {arguments.other_goal_mw:.2f} mW")

if not worst_pct > 0:
    stop(f"drop of {worst_pct}% cannot give the supply")
mv_per_pct = worst_mv / worst_pct

# worst point of each rail, as the drop check gives it
rails = []
for item in checks["ir"].get("items", []):
    if not item.get("name", "").startswith("drop/"):
        continue
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (?:(\S+) )?\(([-\d.]+), ([-\d.]+)\)$",
                     item.get("text", ""))
    if not match:
        stop(f"cannot read the drop item {item.get('name')}: {item.get('text')!r}")
    pct, limit, instance, x, y = match.groups()
    rails.append((item["name"][5:], float(pct), float(limit), instance, float(x), float(y)))
if not rails:
    stop("the drop check gives no rail")
if abs(max(rail[1] for rail in rails) - worst_pct) > 0.001:
    stop(f"the worst rail does not give the report's drop of {worst_pct:.4f}%")

# Static drop is linear in the current, so it scales with the power. The
# limit that sign-off applied must be the specification's, scaled back.
failures = []
for net, pct, limit, instance, x, y in rails:
    if limit * arguments.margin > arguments.limit_pct + 1e-9:
        failures.append(f"{net} was checked against {limit}%, above {arguments.limit_pct}% / {arguments.margin}")
    if pct * arguments.margin > arguments.limit_pct:
        failures.append(f"{net} drops {pct * arguments.margin:.3f}% at {arguments.margin} times the power")

scaled_mw = power_mw * arguments.margin
start, end = window
print(f"Static drop of sie, written by scripts/ir_margin.py from {arguments.report}")
print()
print(f"workload  run {workload[0]}, mode {workload[1]}, corner {workload[2]}")
print(f"window    {start[0]:g} to {end[0]:g} ns of that run" +
      (f" (figures {start[1]} and {end[1]})" if start[1] and end[1] else ""))
print(f"power     {power_mw:.2f} mW measured, {scaled_mw:.2f} mW at {arguments.margin} times")
if other:
    print(f"other     {other[1]:.2f} mW from {other[0][0]:g} to {other[0][1]:g} ns of the same run, "
          f"below the peak, from {arguments.other_window}")
print(f"supply    {mv_per_pct * 100:.0f} mV")
print()
print(f"{'rail':6}{f'at {power_mw:.2f} mW':18}{'limit':8}{f'at {scaled_mw:.2f} mW':18}{'limit':8}"
      f"worst point (um), instance")
for net, pct, limit, instance, x, y in rails:
    scaled = pct * arguments.margin
    print(f"{net:6}{f'{pct:.3f}% {pct * mv_per_pct:.2f} mV':18}{f'{limit:g}%':8}"
          f"{f'{scaled:.3f}% {scaled * mv_per_pct:.2f} mV':18}{f'{arguments.limit_pct:g}%':8}"
          f"({x:.3f}, {y:.3f})" + (f", {instance}" if instance else ""))
print()
for text in failures:
    print(f"IR FAIL: {text}")
if failures:
    sys.exit(1)
worst = max(rails, key=lambda rail: rail[1])
print(f"IR PASS: worst {worst[0]} {worst[1] * arguments.margin:.3f}% "
      f"({worst[1] * arguments.margin * mv_per_pct:.1f} mV) at {arguments.margin} times the power, "
      f"limit {arguments.limit_pct:g}%")
