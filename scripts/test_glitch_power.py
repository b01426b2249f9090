"""Bad inputs of scripts/glitch_power: a layout and parasitics of another run than the netlist's, and cell
groups that match no register."""

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "glitch_bad")
GROUP_CASES = os.path.join(ROOT, "tests", "cases", "glitch_groups")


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


def cell_groups(netlist):
    command = [os.path.join(ROOT, "scripts", "glitch_power"), "--top", "glitch_groups", "--cells-only",
               "--netlist", os.path.join(GROUP_CASES, netlist)]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)


def group_counts(text):
    return {line.split(":")[1].rsplit(None, 5)[0].strip(): int(line.split()[-5])
            for line in text.splitlines() if line.startswith("group: ")}


def test_every_cell_in_one_group():
    run = cell_groups("netlist.v")
    assert run.returncode == 0, run.stdout
    # The buffer ahead of the compare feeds the write queue too, and goes to the earlier group.
    assert group_counts(run.stdout) == {"lane multipliers": 2, "divider": 2, "statistics compare": 3,
                                        "write queues": 2, "others": 2}
    assert "GROUPS PASS 11 cells in 5 groups" in run.stdout


def test_group_without_instances_fails():
    run = cell_groups("no_divider.v")
    assert run.returncode == 2
    assert "cell group divider" in run.stdout and "matches no register" in run.stdout
    assert run.stdout.rstrip().endswith("GLITCH FAIL not done")


def test_group_without_registers_fails():
    run = cell_groups("queue_without_register.v")
    assert run.returncode == 2
    assert "cell group write queues" in run.stdout and "matches no register" in run.stdout
    assert run.stdout.rstrip().endswith("GLITCH FAIL not done")


def test_arrivals_without_parasitics_fail(tmp_path):
    command = [os.path.join(ROOT, "scripts", "glitch_power"), "--top", "glitch_groups", "--cells-only", "--arrivals",
               "--netlist", os.path.join(GROUP_CASES, "netlist.v"), "--spef", str(tmp_path / "missing.spef"),
               "--sdc", os.path.join(CASES, "clock.sdc"), "--work", str(tmp_path)]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    assert run.returncode == 2
    assert "the arrival run ended with" in run.stdout
    assert run.stdout.rstrip().endswith("GLITCH FAIL not done")
