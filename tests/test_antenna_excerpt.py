"""scripts/antenna_excerpt.py on a cut of an antenna-gds report
(tests/cases/antenna_excerpt: two Metal3 markers and one Metal4 marker of
one net pair) and on a copy with a value taken out."""
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_excerpt.py"
CASES = ROOT / "tests" / "cases" / "antenna_excerpt"


def excerpt(*args):
    return subprocess.run(["python3", str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_markers_and_ratios():
    result = excerpt(CASES / "report.lyrdb")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("Ant.b_Metal3  gate (2711.52,834.24;")
    assert "Metal1 0.9, Metal2 70.3, Metal3 253.2 (limit 200), has_diode 0" in lines[0]
    assert "Ant.b_Metal3: 2 markers" in lines
    assert "Ant.b_Metal4: 1 markers" in lines


def test_other_rule_gives_its_layer():
    result = excerpt(CASES / "report.lyrdb", "Ant.b_Metal4")
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith("Ant.b_Metal4  gate ")
    assert "Metal3 253.2, Metal4 253.2 (limit 200)" in result.stdout.splitlines()[0]


def test_marker_without_values_fails():
    result = excerpt(CASES / "broken.lyrdb")
    assert result.returncode == 1
    assert "without 'sum_m1_m3'" in result.stderr


def test_not_a_report_fails(tmp_path):
    bad = tmp_path / "bad.lyrdb"
    bad.write_text("<x/>")
    assert excerpt(bad).returncode == 1
