"""scripts/eco_equiv_netlist.py on a small hierarchy (tests/cases/eco_equiv):
u_a is left alone by the revision and comes from the start; u_b's instance
statement changed (a constant on its input), u_c's RTL changed, u_d's ports
changed, and the top is the top, so these come from the revision."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / 'tests' / 'cases' / 'eco_equiv'


def run(tmp_path, changed='other top'):
    out = tmp_path / 'equiv.v'
    result = subprocess.run(
        [sys.executable, str(ROOT / 'scripts' / 'eco_equiv_netlist.py'),
         '--new', str(CASE / 'new.v'), '--start', str(CASE / 'start.v'),
         '--new-rtl', str(CASE / 'new_rtl'), '--start-rtl', str(CASE / 'start_rtl'),
         '--changed', changed, '--out', str(out)],
        capture_output=True, text=True, check=True)
    return out.read_text(), result.stdout


def test_sources(tmp_path):
    text, log = run(tmp_path)
    assert '// start body of u_a' in text
    assert '// new body of u_b' in text
    assert '// new body of u_c' in text
    assert '// new body of u_d' in text
    assert '// new body of top' in text
    for body in ('new body of u_a', 'start body of u_b', 'start body of u_c', 'start body of u_d',
                 'start body of top'):
        assert body not in text
    assert 'instance statement in top changed' in log
    assert 'its RTL changed' in log
    assert 'its ports differ from the start' in log
    assert '1 of 5 modules from the start' in log
    assert text.count('endmodule') == 5


def test_changed_list_is_read(tmp_path):
    # Without other in the changed list, u_c would be taken from the start:
    # the list, not the file compare, decides which RTL counts as changed.
    text, log = run(tmp_path, changed='top')
    assert '// start body of u_c' in text
    assert '2 of 5 modules from the start' in log


def test_unparsed_netlist_fails(tmp_path):
    bad = tmp_path / 'bad.v'
    bad.write_text('(* keep_hierarchy = 1 *)\nwire stray;\n')
    result = subprocess.run(
        [sys.executable, str(ROOT / 'scripts' / 'eco_equiv_netlist.py'),
         '--new', str(bad), '--start', str(CASE / 'start.v'),
         '--new-rtl', str(CASE / 'new_rtl'), '--start-rtl', str(CASE / 'start_rtl'),
         '--changed', 'top', '--out', str(tmp_path / 'out.v')],
        capture_output=True, text=True)
    assert result.returncode != 0
