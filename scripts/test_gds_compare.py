"""Tests of scripts/gds_compare on small layouts made by tests/cases/gds_compare_bad/make_layouts.py."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = os.path.join(ROOT, "tests", "cases", "gds_compare_bad", "make_layouts.py")
SCRIPT = os.path.join(ROOT, "scripts", "gds_compare")


@pytest.fixture(scope="module")
def layouts(tmp_path_factory):
    folder = tmp_path_factory.mktemp("layouts")
    subprocess.run([sys.executable, GENERATOR, str(folder)], check=True)
    return folder


def compare(layouts, after, keep=("M1", "M2", "V1")):
    report = layouts / f"{after}.txt"
    result = subprocess.run([sys.executable, SCRIPT, "--before", str(layouts / "before.gds"),
                             "--after", str(layouts / f"{after}.gds"), "--top", "kvq", "--keep", *keep,
                             "--threads", "1", "--report", str(report)],
                            cwd=ROOT, capture_output=True, text=True)
    rows = {line.split()[1]: line.split() for line in result.stdout.split("\n")
            if line[:3].strip().isdigit() and "/" in line[:8]}
    return result, result.stdout.rstrip().split("\n"), rows


def test_identical_layouts_pass(layouts):
    result, lines, rows = compare(layouts, "same")
    assert result.returncode == 0, result.stdout
    assert sorted(rows) == ["M1", "M1.PIN", "M2", "M4", "M4.LABEL", "V1"]
    assert all(row[3] == "no" for row in rows.values())
    assert lines[-1] == "CHECK gds_compare PASS 6 layers, 0 differ, none of the kept layers M1 M2 V1"
    assert (layouts / "same.txt").read_text() == result.stdout


def test_changed_layer_that_is_not_kept_is_reported(layouts):
    result, lines, rows = compare(layouts, "m4_moved")
    assert result.returncode == 0, result.stdout
    assert rows["M4"][:5] == ["40/0", "M4", "both", "yes", "0.024000"]
    assert rows["M4"][7] == "2"
    assert "layers compared 6, differing 1: M4" in lines
    assert lines[-1].startswith("CHECK gds_compare PASS 6 layers, 1 differ")


def test_renamed_label_is_reported(layouts):
    result, lines, rows = compare(layouts, "label_renamed")
    assert result.returncode == 0, result.stdout
    assert rows["M4.LABEL"][3] == "yes" and rows["M4.LABEL"][-1] == "2"


def test_kept_layer_changed_inside_a_cell_fails(layouts):
    result, lines, rows = compare(layouts, "m1_in_cell")
    assert result.returncode == 1, result.stdout
    assert rows["M1"][3] == "yes"
    assert lines[-1] == "CHECK gds_compare FAIL 1 kept layers differ: M1 (19/0) 0.000200 um2"


def test_moved_instance_fails_on_kept_layer(layouts):
    result, lines, rows = compare(layouts, "instance_moved")
    assert result.returncode == 1, result.stdout
    assert rows["M1"][3] == "yes" and rows["M1.PIN"][3] == "yes"
    assert lines[-1].startswith("CHECK gds_compare FAIL 1 kept layers differ: M1 (19/0)")


def test_kept_layer_by_number(layouts):
    result, lines, rows = compare(layouts, "m4_moved", keep=("40/0",))
    assert result.returncode == 1, result.stdout
    assert lines[-1].startswith("CHECK gds_compare FAIL 1 kept layers differ: M4 (40/0)")


def test_missing_file_fails(layouts):
    result, lines, rows = compare(layouts, "missing")
    assert result.returncode == 1, result.stdout
    assert lines[0] == f"error: no file {layouts / 'missing.gds'}"
    assert lines[-1] == "CHECK gds_compare FAIL unreadable input"


def test_missing_top_cell_fails(layouts):
    result, lines, rows = compare(layouts, "other_top")
    assert result.returncode == 1, result.stdout
    assert lines[0].endswith("other_top.gds: no cell kvq")


def test_unknown_kept_layer_fails(layouts):
    result, lines, rows = compare(layouts, "same", keep=("M22",))
    assert result.returncode == 1, result.stdout
    assert "kept layer M22 is in neither" in lines[0]
