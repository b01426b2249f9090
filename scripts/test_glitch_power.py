"""Bad inputs of scripts/glitch_power: a layout and parasitics of another run than the netlist's."""

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "glitch_bad")


def glitch_power(tmp_path, layout, parasitics):
    command = [os.path.join(ROOT, "scripts", "glitch_power"), "--top", "glitch_bad",
               "--netlist", os.path.join(CASES, "netlist.v"), "--def", os.path.join(CASES, layout),
               "--spef", os.path.join(CASES, parasitics), "--sdc", os.path.join(CASES, "clock.sdc"),
               "--work", str(tmp_path)]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)


def test_layout_of_another_run_fails(tmp_path):
    run = glitch_power(tmp_path, "other_run.def", "other_run.spef")
    assert run.returncode == 2
    assert "1 placed but not in the netlist, 1 of another cell, first hold_buffer" in run.stdout
    assert run.stdout.rstrip().endswith("GLITCH FAIL not done")


def test_parasitics_of_another_run_fail(tmp_path):
    run = glitch_power(tmp_path, "layout.def", "other_run.spef")
    assert run.returncode == 2
    assert "2 names not in it, 4 loaded drivers without parasitics" in run.stdout
    assert "first net clock_tree_2" in run.stdout
    assert run.stdout.rstrip().endswith("GLITCH FAIL not done")
