#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

GATE_CELL = "sg13g2_slgcp_1"
LIBERTY = [
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                 "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                 "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]


def rtl_gate_count(files):
    script = "\n".join([
        *[f"read_liberty -lib {path}" for path in LIBERTY],
        "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top tarbes_evb "
        + " ".join(files),
        "hierarchy -top tarbes_evb",
        "flatten",
        f"select -count t:{GATE_CELL}",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-s", handle.name], capture_output=True,
                            text=True, env=environment)
    os.unlink(handle.name)
    found = re.search(r"(\d+) objects", result.stdout + result.stderr)
    if result.returncode != 0 or not found:
        sys.exit(f"check_clock_gates: could not elaborate the RTL\n{result.stderr[-2000:]}")
    return int(found.group(1))


def netlist_gate_count(path):
    with open(path) as netlist:
        return len(re.findall(rf"^\s*{GATE_CELL}\s", netlist.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    expected = rtl_gate_count(args.rtl)
    found = netlist_gate_count(args.netlist)
    print(f"clock gates: {expected} in the RTL, {found} in {args.netlist}")
    if expected == 0 or found != expected:
        print("check_clock_gates: FAIL")
        return 1
    print("check_clock_gates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
