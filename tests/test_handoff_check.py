import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def run_check(*libraries):
    env = dict(os.environ,
               HANDOFF_DESIGN="tarbes_evb",
               HANDOFF_TECH_LEF=f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
               HANDOFF_LEF=str(CASES / "handoff_abstract.lef"),
               HANDOFF_LIBS=" ".join(str(CASES / name) for name in libraries))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "flow" / "handoff_check.tcl")],
                            env=env, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


# HAND-OFF CHECK
def test_matching_views_pass():
    code, output = run_check("handoff_slow.lib", "handoff_fast.lib")
    assert code == 0, output
    assert "PASS corner order: clock-to-output 1.2 > 0.6 ns" in output
    assert "handoff_check: 0 failed" in output


def test_view_missing_a_pin_fails():
    code, output = run_check("handoff_slow.lib", "handoff_fast_missing_pin.lib")
    assert code == 1, output
    assert "handoff_fast_missing_pin.lib: 6 pins and 5 pin groups against the abstract's 6 pins, " \
           "missing {link_valid[1]}" in output


def test_fast_view_with_slow_delays_fails():
    code, output = run_check("handoff_slow.lib", "handoff_fast_slow_delays.lib")
    assert code == 1, output
    assert "clock-to-output 1.2 ns is not below the slower view's 1.2 ns" in output
