#!/usr/bin/env python3

import os
import re
import sys


def section(text, name):
    found = re.search(rf"^{name}_BEGIN\n(.*?)^{name}_END", text, re.S | re.M)
    if found is None:
        sys.exit(f"check_flow: {name} is missing from the log, so the checks did not run")
    return found.group(1)


def main():
    path = os.environ.get("FLOW_REPORT", "")
    if not os.path.isfile(path):
        print(f"check_flow: no report at '{path}'")
        return 1
    text = open(path).read()
    failures = []

    for line in section(text, "READ_SDC").splitlines():
        if re.search(r"WARNING|ERROR", line):
            failures.append(f"sdc: {line.strip()}")

    setup = section(text, "CHECK_SETUP").strip()
    if setup:
        failures.append("check_setup:\n    " + setup.replace("\n", "\n    "))

    reports = re.findall(r"^REPORT (PASS|FAIL) (.*)$", text, re.M)
    if not any("macro" in item for _, item in reports):
        failures.append("no macro was checked")
    if not any("power_grid" in item for _, item in reports):
        failures.append("the power grid was not checked")
    failures += [item for verdict, item in reports if verdict == "FAIL"]

    netlist = os.environ.get("NETLIST", "")
    placed_gates = re.search(r"^REPORT clock_gates (\d+)$", text, re.M)
    if not os.path.isfile(netlist) or placed_gates is None:
        failures.append("clock gates were not counted")
    else:
        synthesized = len(re.findall(r"^\s*sg13g2_slgcp_1\s", open(netlist).read(), re.M))
        if int(placed_gates.group(1)) != synthesized:
            failures.append(f"clock gates: {synthesized} synthesized, {placed_gates.group(1)} placed")
        else:
            print(f"clock gates: {synthesized} synthesized and placed")

    # Slack after each repair step of the placement stage
    resize_log = os.path.join(os.environ.get("FLOW_LOGS", ""), "3_4_place_resized.log")
    stages = []
    if os.path.isfile(resize_log):
        stages = re.findall(r"^REPORT setup_slack_slow_ns \w+ \w+ \S+$", open(resize_log).read(), re.M)
    if not any(" final core_clk " in line for line in stages):
        failures.append(f"no slack after timing repair in '{resize_log}', so the repair step did not run")
    for line in stages + re.findall(r"^REPORT setup_slack.*$", text, re.M):
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_flow: {len(reports)} items, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
