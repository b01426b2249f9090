"""scripts/design_defines.py on the four-lane design file, and on copies with a misspelt or an unequal define."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOUR_LANES = os.path.join(ROOT, "designs", "kvq4.json")


def defines(design):
    command = [sys.executable, os.path.join(ROOT, "scripts", "design_defines.py"), design, "--sources", ROOT]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, timeout=60)


def copy_with(tmp_path, change):
    design = json.load(open(FOUR_LANES))
    change(design)
    path = os.path.join(tmp_path, "design.json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    return path


def test_four_lanes():
    run = defines(FOUR_LANES)
    assert run.returncode == 0, run.stderr
    assert run.stdout.split("\n") == ["rtl KVQ_LANES=4", "bench KVQ_LANES=4", "lanes 4", ""]


def test_eight_lanes_without_defines():
    run = defines(os.path.join(ROOT, "design.json"))
    assert run.returncode == 0, run.stderr
    assert run.stdout == "lanes 8\n"


def test_misspelt_define_fails(tmp_path):
    def misspell(design):
        design["defines"] = {"KVQ_LANE": "4"}
        design["bench"]["defines"] = {"KVQ_LANE": "4"}
    run = defines(copy_with(tmp_path, misspell))
    assert run.returncode == 1
    assert run.stdout == ""
    assert "no source reads the define KVQ_LANE" in run.stderr


def test_unequal_lanes_fail(tmp_path):
    def unequal(design):
        design["bench"]["defines"] = {"KVQ_LANES": "8"}
    run = defines(copy_with(tmp_path, unequal))
    assert run.returncode == 1
    assert "KVQ_LANES differs between the RTL (4) and the bench (8)" in run.stderr
