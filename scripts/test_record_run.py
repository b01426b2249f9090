"""Tests of scripts/record_run.py on the stage metrics of release 1.0 in tests/cases/record_run/."""

import csv
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "record_run")
SCRIPT = os.path.join(ROOT, "scripts", "record_run.py")


@pytest.fixture
def build(tmp_path):
    folder = tmp_path / "kvq"
    shutil.copytree(CASES, folder)
    return folder


def record(build, table, stage):
    return subprocess.run([sys.executable, SCRIPT, "test", "--build", str(build), "--table", str(table),
                           "--stage", stage], cwd=ROOT, capture_output=True, text=True)


def rows(table):
    with open(table, newline="") as handle:
        return list(csv.DictReader(handle))


def test_each_stage_names_its_timer(build, tmp_path):
    table = tmp_path / "runs.csv"
    for stage in ("place", "route", "eco"):
        assert record(build, table, stage).returncode == 0
    found = [(row["stage"], row["setup_wns_ps"], row["hold_wns_ps"], row["timer"]) for row in rows(table)]
    assert found == [("place", "5.3", "21.1", "layout tool"),
                     ("route", "-34.75", "-20.71", "layout tool"),
                     ("eco", "15.09", "8.96", "timing step")]


def test_eco_without_the_timing_step(build, tmp_path):
    for corner in ("slow", "fast"):
        os.remove(build / "final" / f"timing_func_{corner}.txt")
    table = tmp_path / "runs.csv"
    assert record(build, table, "eco").returncode == 0
    row = rows(table)[0]
    assert (row["setup_wns_ps"], row["hold_wns_ps"], row["timer"]) == ("-31.77", "8.95", "layout tool")


def test_table_without_the_timer_column_is_refused(build, tmp_path):
    table = tmp_path / "runs.csv"
    old = "run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells\n"
    table.write_text(old)
    result = record(build, table, "route")
    assert result.returncode != 0
    assert "columns" in result.stderr
    assert table.read_text() == old


def test_rows_of_the_run_table_are_complete():
    with open(os.path.join(ROOT, "runs", "runs.csv"), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        body = list(reader)
    assert "timer" in header
    for row in body:
        assert len(row) == len(header)
        assert row[header.index("timer")] in ("layout tool", "timing step")
