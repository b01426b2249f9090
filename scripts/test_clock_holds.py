"""Tests of scripts/clock_holds.py on the hand-written trace in tests/cases/clock_holds/."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "clock_holds.py")
CASES = os.path.join(ROOT, "tests", "cases", "clock_holds")


def run(vcd, *options):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, vcd), *options],
                          stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


def test_edges_and_holds(tmp_path):
    figures = tmp_path / "holds.json"
    result = run("small.vcd", "--instances", os.path.join(CASES, "instances.txt"), "--json", str(figures))
    assert result.returncode == 0, result.stderr
    data = json.loads(figures.read_text())
    assert data["cycles"] == 3
    ungated = data["registers"]["u_a.count"]
    gated = data["registers"]["u_b.data"]
    assert (ungated["edges"], ungated["holds"], ungated["word_holds"]) == (3, 2, 2)
    assert (gated["edges"], gated["holds"], gated["word_holds"]) == (2, 1, 1)
    assert abs(data["cost_edge_w"] - 3e-6) < 1e-12
    assert abs(data["cost_change_w"]) < 1e-12


def test_trace_without_flops_fails():
    result = run("no_flops.vcd")
    assert result.returncode == 2
    assert "no flop scopes" in result.stderr
