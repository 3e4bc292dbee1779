"""The GDS antenna check (scripts/antenna_gds.sh, scripts/check_antenna_gds.py)
on the small cases of tests/cases/antenna and on broken reports.

The cases are written at test time by tests/cases/antenna/make_cases.py with
the Python that has the klayout module ($PYTHON_EXE). A missing tool fails
the test.
"""
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_gds.sh"
CHECK = ROOT / "scripts" / "check_antenna_gds.py"


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    candidates = [os.environ.get("PYTHON_EXE"), "python3"]
    python = next((c for c in candidates if c and subprocess.run(
        [c, "-c", "import klayout.db"], capture_output=True).returncode == 0), None)
    assert python, "no Python with the klayout module ($PYTHON_EXE or python3)"
    out = tmp_path_factory.mktemp("antenna")
    subprocess.run([python, str(ROOT / "tests/cases/antenna/make_cases.py"), str(out)], check=True)
    return out


def run(cases, kind):
    result = subprocess.run(["bash", str(SCRIPT), str(cases / f"{kind}.gds"), "TOP", str(cases / kind), "2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_bare_plate_fails(cases):
    code, output = run(cases, "bare")
    assert code == 1, output
    assert "Ant.b_Metal1: 1 markers" in output


def test_diode_on_metal1_passes(cases):
    code, output = run(cases, "diode")
    assert code == 0, output
    assert "PASS, 28 rules, no marker" in output


def test_diode_joined_only_on_metal2_fails_at_metal1(cases):
    # The kit's own deck passes this case; the strict copy must not.
    code, output = run(cases, "late")
    assert code == 1, output
    assert "Ant.b_Metal1: 1 markers" in output


def check(path):
    return subprocess.run(["python3", str(CHECK), str(path)], capture_output=True, text=True)


def test_missing_report_fails(tmp_path):
    result = check(tmp_path / "none.lyrdb")
    assert result.returncode == 1 and "report not read" in result.stdout


def test_truncated_report_fails(cases, tmp_path):
    text = (cases / "diode" / "antenna.lyrdb").read_text()
    cut = tmp_path / "cut.lyrdb"
    cut.write_text(text[: len(text) // 2])
    assert check(cut).returncode == 1


def test_report_without_a_rule_fails(cases, tmp_path):
    text = (cases / "diode" / "antenna.lyrdb").read_text()
    assert "<name>'Ant.b_Metal3'</name>" in text or "<name>Ant.b_Metal3</name>" in text
    fewer = tmp_path / "fewer.lyrdb"
    fewer.write_text(text.replace("Ant.b_Metal3", "Ant.x_Metal3"))
    result = check(fewer)
    assert result.returncode == 1 and "rules missing" in result.stdout
