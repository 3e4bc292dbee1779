"""The selection of gates near the cumulative antenna limit
(scripts/antenna_near.py) on the small reports of tests/cases/antenna_near,
written for this test in the layout of OpenROAD's check_antennas -verbose
report.
"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_near.py"
CASES = ROOT / "tests" / "cases" / "antenna_near"


def run(report, fraction="0.9"):
    result = subprocess.run([sys.executable, str(SCRIPT), str(report), "--limit", "200", "--fraction", fraction],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def test_gates_over_the_fraction_without_diffusion():
    code, out, err = run(CASES / "report.txt")
    assert code == 0, err
    # the highest unprotected layer of each pin; a layer whose required
    # ratio shows a joined diffusion (12648) and a pin under 180 are left out
    assert out.splitlines() == [
        "u_core/g_lane\\[3\\].stage/_12_ A Metal3 192.00",
        "_40_ B Metal3 185.00",
    ]
    assert "3 pin entries read, 2 over 0.9 of 200" in err


def test_whole_fraction_keeps_only_violations():
    code, out, _ = run(CASES / "report.txt", "1")
    assert code == 0
    assert out == ""


def test_cumulative_ratio_without_required_ratio_fails():
    code, _, err = run(CASES / "broken.txt")
    assert code == 1
    assert "no required ratio after a cumulative ratio" in err


def test_report_without_pins_fails(tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    code, _, err = run(empty)
    assert code == 1
    assert "no pin entry" in err


def test_missing_report_fails(tmp_path):
    code, _, _ = run(tmp_path / "missing.txt")
    assert code == 1
