"""Tests of scripts/leakage on the small netlists in tests/cases/leakage/."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "leakage")


def leakage(netlist, work, *options, environment=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "leakage"), "--netlist", os.path.join(CASES, netlist),
               "--top", "leakage_small", "--work", str(work), *options]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                          env=environment)


def test_both_corners(tmp_path):
    result = leakage("small.v", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("LEAKAGE done TT:")
    corners = json.load(open(tmp_path / "figures.json"))["corners"]
    typical, slow = corners["TT"], corners["SS"]
    assert typical["conditions"] == "0.7 V, 25 C"
    assert slow["conditions"] == "0.63 V, 100 C"
    assert typical["cells"]["instances"] == slow["cells"]["instances"] == 4
    assert 0 < typical["cells"]["leakage_mw"] < slow["cells"]["leakage_mw"]

    # the SRAM's only view is the typical one, at either corner
    for corner in (typical, slow):
        assert corner["srams"]["masters"] == {
            "fakeram7_64x256": {"count": 1, "leakage_mw": corner["srams"]["leakage_mw"], "view": "0.7 V, 25 C"}}
        assert abs(corner["srams"]["leakage_mw"] - 0.1289) < 1e-6
    assert "not this corner's view" in result.stdout


def test_unlinked_cell_fails(tmp_path):
    result = leakage("unlinked.v", tmp_path, "--corners", "TT")
    assert result.returncode == 2
    assert "1 instances without a Liberty view, select (NOR2x9_ASAP7_75t_SL)" in result.stdout
    assert result.stdout.splitlines()[-1] == "LEAKAGE FAIL not done"


def test_missing_library_fails(tmp_path):
    environment = dict(os.environ, FLOW_HOME=str(tmp_path / "no_kit"))
    result = leakage("small.v", tmp_path, "--corners", "SS", environment=environment)
    assert result.returncode == 2
    assert "no SIMPLE RVT SS Liberty" in result.stdout
    assert result.stdout.splitlines()[-1] == "LEAKAGE FAIL not done"


def test_unknown_top_fails(tmp_path):
    result = leakage("small.v", tmp_path, "--corners", "TT", "--top", "no_such_module")
    assert result.returncode == 2
    assert "the timer ended with 1" in result.stdout


def test_spares_apart(tmp_path):
    result = leakage("spares.v", tmp_path, "--corners", "SS", "--top", "leakage_spares", "--apart", "spare_*")
    assert result.returncode == 0, result.stdout
    apart = json.load(open(tmp_path / "figures.json"))["corners"]["SS"]["apart"]
    assert apart["instances"] == 4

    # the gates take the leakage of their tied state in the slow RVT tables:
    # NAND2x1 with both inputs low 361.111 pW, NOR2x1 with both high 717.553 pW,
    # and the tie cells 1.78757 and 1.12852 pW
    assert abs(apart["leakage_mw"] - (361.111 + 717.553 + 1.78757 + 1.12852) * 1e-9) < 1e-12


def test_apart_matching_nothing_fails(tmp_path):
    result = leakage("spares.v", tmp_path, "--corners", "SS", "--top", "leakage_spares", "--apart", "no_such_*")
    assert result.returncode == 2
    assert "no instance matches no_such_*" in result.stdout
    assert result.stdout.splitlines()[-1] == "LEAKAGE FAIL not done"
