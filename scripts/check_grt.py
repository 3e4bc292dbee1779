#!/usr/bin/env python3
"""Gate between global and detailed routing: no overflow, and setup slack
on the calibrated global-route parasitics at or above the floor."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="global route log (5_1_grt.log)")
parser.add_argument("--report", required=True, help="global route report (5_global_route.rpt)")
parser.add_argument("--setup-floor", type=float, required=True)
args = parser.parse_args()

failures = []

# OVERFLOW
totals = []
with open(args.log) as log:
    for line in log:
        match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            totals.append(int(match.group(3)))
if not totals:
    failures.append(f"no congestion table in {args.log}")
else:
    print(f"check_grt: overflow {totals[-1]} after the last of {len(totals)} global routes")
    if totals[-1] != 0:
        failures.append(f"global routing ends with overflow {totals[-1]}")

# SLACK
slack = None
with open(args.report) as report:
    for line in report:
        match = re.match(r"^worst slack max\s+(\S+)", line)
        if match:
            slack = float(match.group(1))
if slack is None:
    failures.append(f"no 'worst slack max' line in {args.report}")
else:
    print(f"check_grt: setup slack {slack:.3f} ns on global-route parasitics, floor {args.setup_floor:.3f}")
    if slack < args.setup_floor:
        failures.append(f"setup slack {slack:.3f} ns is below the floor of {args.setup_floor:.3f} ns")

for failure in failures:
    print(f"check_grt: FAIL {failure}")
sys.exit(1 if failures else 0)
