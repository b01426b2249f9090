"""Tests of scripts/hold_table and scripts/hold_drift on the small cases in tests/cases/."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_CASES = os.path.join(ROOT, "tests", "cases", "hold_table")
DRIFT_CASES = os.path.join(ROOT, "tests", "cases", "hold_drift")


def run(script, *options):
    command = [sys.executable, os.path.join(ROOT, "scripts", script), *options]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)


def hold_table(final):
    return run("hold_table", "--netlist", os.path.join(TABLE_CASES, "tiny.v"),
               "--stage", "place=" + os.path.join(TABLE_CASES, "place.def"),
               "--stage", "cts=" + os.path.join(TABLE_CASES, "cts.def"),
               "--stage", "eco=" + os.path.join(TABLE_CASES, final))


def row(output, stage, cause):
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == [stage] and " ".join(fields[1:]).startswith(cause + " "):
            return line[len(f"  {stage:8s} {cause:16s}"):].split()
    raise AssertionError(f"no row {stage} {cause} in\n{output}")


def test_each_cause_once():
    result = hold_table("final.def")
    assert result.returncode == 0, result.stdout
    for cause in ("scan input", "port", "cfg_clk register", "clk register"):
        assert row(result.stdout, "cts", cause)[0] == "1", cause
    assert row(result.stdout, "eco", "port")[0] == "1"
    assert row(result.stdout, "eco", "scan input")[0] == "0"
    assert row(result.stdout, "cts", "all")[0] == "4"
    assert "cts      1 input port to clk register" in result.stdout
    assert "eco      1 output port" in result.stdout
    assert "eco           2 cells, 0.15 um2 to 0.12 um2: 2 BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_R" in result.stdout


def test_layout_unlike_netlist_fails():
    result = hold_table("bad_final.def")
    assert result.returncode == 2
    assert "error: the netlist is not the last stage's layout: 1 cells only in the DEF (hold6)" in result.stdout


def drift(after):
    return run("hold_drift", "--before", "cts=" + os.path.join(DRIFT_CASES, "before.tsv"),
               "--after", "route=" + os.path.join(DRIFT_CASES, after))


def test_drift_and_terms():
    result = drift("after.tsv")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert "  route      worst    4.00 ps; 0 under 0 ps, 1 under 5 ps, 2 under 10 ps" in lines
    assert any(line.startswith("drift (route less cts) in ps, every endpoint: min  -15.00") for line in lines)
    assert "    scan input             1  drift -8.00: launch -10.00, data -4.00, capture -6.00, rest +0.00" in lines
    assert "    cfg_clk register       1  drift -15.00: launch -15.00, data +0.00, capture +1.00, rest -1.00" in lines


def test_cut_off_table_fails():
    result = drift("cut_off.tsv")
    assert result.returncode == 2
    assert "cut off, the line that counts the endpoints is missing" in result.stdout
