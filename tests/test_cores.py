"""Core lists of scripts/cores.py for the CPU sets of a few machines."""
import importlib.util
import pathlib

import pytest

spec = importlib.util.spec_from_file_location(
    "cores", pathlib.Path(__file__).resolve().parents[1] / "scripts" / "cores.py")
cores = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cores)


def test_fifteen_cpus():
    plan = cores.plan(range(15))
    assert plan == {"flow": "0-7", "side": "8-14", "side-jobs": "7",
                    "last": "0-14", "last-jobs": "14"}


def test_eight_cpus_share_every_cpu():
    plan = cores.plan(range(8))
    assert plan["flow"] == "0-7"
    assert plan["side"] == "0-7" and plan["side-jobs"] == "8"
    assert plan["last"] == "0-7" and plan["last-jobs"] == "7"


def test_nine_cpus_leave_one_so_the_side_shares():
    assert cores.plan(range(9))["side"] == "0-8"


def test_cpus_not_from_zero():
    plan = cores.plan([4, 5, 6, 7, 8, 9, 10, 11, 13, 14])
    assert plan["flow"] == "4-11"
    assert plan["side"] == "13-14"
    assert plan["last"] == "4-11,13-14"


def test_no_cpu_fails():
    with pytest.raises(ValueError):
        cores.plan([])
