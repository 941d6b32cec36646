#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a whole sign-off run")
parser.add_argument("--margin", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=3.0)
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    drop_pct = float(figures["ir_drop_pct"])
    drop_mv = float(figures["ir_drop_mv"])
    power_mw = float(figures["power_mw"])
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"IR FAIL: no drop figure in {arguments.report}: {error}")
    sys.exit(1)

# static drop is linear in the current, so it scales with the power
scaled_pct = drop_pct * arguments.margin
scaled_mv = drop_mv * arguments.margin
verdict = "PASS" if scaled_pct <= arguments.limit_pct else "FAIL"
print(f"IR {verdict}: {drop_pct:.3f}% ({drop_mv:.1f} mV) at {power_mw:.1f} mW, "
      f"{scaled_pct:.3f}% ({scaled_mv:.1f} mV) at {arguments.margin} times that power, "
      f"limit {arguments.limit_pct}%")
sys.exit(0 if verdict == "PASS" else 1)
