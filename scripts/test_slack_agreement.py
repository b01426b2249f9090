"""Tests of scripts/slack_agreement on the small case in tests/cases/slack_agreement."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "slack_agreement")


def agreement(step, *options):
    command = [sys.executable, os.path.join(ROOT, "scripts", "slack_agreement"),
               "--stage", os.path.join(CASES, "stage.tsv"), "--step", os.path.join(CASES, step), *options]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)


def test_disagreement_by_kind():
    result = agreement("step_func_fast.tsv")
    assert result.returncode == 0, result.stdout
    assert "  func_fast  min  input             1  min   -3.00" in result.stdout
    assert "  func_fast  min  output            1  min   10.00" in result.stdout
    assert "most optimistic near zero, min input: -3.00 ps at r1/D (func_fast, step 2.00, stage 5.00)" in result.stdout


def test_optimism_over_the_limit_fails():
    assert agreement("step_func_fast.tsv", "--limit", "4").returncode == 0
    result = agreement("step_func_fast.tsv", "--limit", "1")
    assert result.returncode == 1
    assert "CHECK agreement FAIL 1 endpoints near zero read more than 1 ps optimistic" in result.stdout


def test_cut_off_table_fails():
    result = agreement("cut_off.tsv")
    assert result.returncode == 2
    assert "cut off" in result.stdout
