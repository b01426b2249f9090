"""scripts/idle_budget on a small clock tree: each part of the tree in its place, and bad inputs that must fail."""

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "idle_budget")


def budget(case, power_work, work, netlist="netlist.v"):
    command = [os.path.join(ROOT, "scripts", "idle_budget"), "--netlist", os.path.join(case, netlist),
               "--spef", os.path.join(case, "parasitics.spef"), "--top", "idle_budget",
               "--sdc", os.path.join(CASE, "clock.sdc"), "--scope", "idle_budget_tb/dut", "--clocks", "clk",
               "--awake", "--jobs", "2", "--power-work", str(power_work), "--work", str(work)]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


@pytest.fixture(scope="module")
def measured(tmp_path_factory):
    case = tmp_path_factory.mktemp("idle_budget")
    subprocess.run([sys.executable, os.path.join(CASE, "make_netlist.py"), str(case)], check=True)
    power_work = os.path.join(case, "power")
    command = [os.path.join(ROOT, "scripts", "power"), "--netlist", os.path.join(case, "netlist.v"),
               "--spef", os.path.join(case, "parasitics.spef"), "--top", "idle_budget",
               "--sdc", os.path.join(CASE, "clock.sdc"), "--scope", "idle_budget_tb/dut", "--simulate",
               "--bench-files", os.path.join(CASE, "bench.sv"), "--bench-top", "idle_budget_tb",
               "--idle-limit", "100", "--partial-limit", "100", "--jobs", "2", "--work", power_work]
    power = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    assert power.returncode == 0, power.stdout
    run = budget(case, power_work, os.path.join(case, "budget"))
    return case, power_work, run


def test_parts_of_the_tree(measured):
    case, _, run = measured
    assert run.returncode == 0, run.stdout
    for part, count in (("(a) tree buffers and inverters ahead of the gates", 1), ("(b) clock gates", 1),
                        ("(c) tree buffers and inverters behind a gate", 1), ("(d) flops behind a gate", 4),
                        ("(e) flops behind no gate", 2), ("logic off the clock trees", 0)):
        assert len(re.findall(rf"^(?:clk )?{re.escape(part)}\s+{count}\s", run.stdout, re.M)) == 3, part
    assert re.findall(r"^clock gates whose output switches: (\d) of 1$", run.stdout, re.M) == ["0", "1", "1"]
    assert len(re.findall(r"^clk\s+u_unit\s+count\s+2\s", run.stdout, re.M)) == 3
    assert run.stdout.rstrip().split("\n")[-1] == "IDLE_BUDGET PASS"
    result = json.load(open(os.path.join(case, "budget", "budget.json")))
    for load, figures in result["loads"].items():
        tree = sum(part["total"] for part in figures["tree"].values())
        assert tree == pytest.approx(figures["cells_total"], rel=1e-4), load
        units = sum(unit["total"] for unit in figures["units"].values())
        assert units == pytest.approx(figures["groups"]["total"]["total"], rel=1e-4), load


def test_missing_window_fails(measured, tmp_path):
    case, power_work, _ = measured
    copy = os.path.join(tmp_path, "power")
    shutil.copytree(power_work, copy)
    os.remove(os.path.join(copy, "idle", "window_sram.vcd"))
    run = budget(case, copy, os.path.join(tmp_path, "budget"))
    assert run.returncode == 2, run.stdout
    assert "error: no activity window for idle load" in run.stdout
    assert run.stdout.rstrip().split("\n")[-1] == "IDLE_BUDGET FAIL"


def test_cut_figures_fail(measured, tmp_path):
    case, power_work, _ = measured
    copy = os.path.join(tmp_path, "power")
    shutil.copytree(power_work, copy)
    text = open(os.path.join(copy, "figures.json")).read()
    with open(os.path.join(copy, "figures.json"), "w") as handle:
        handle.write(text[:len(text) // 2])
    run = budget(case, copy, os.path.join(tmp_path, "budget"))
    assert run.returncode == 2, run.stdout
    assert re.search(r"^error: \S+figures\.json: ", run.stdout, re.M)


def test_clock_through_logic_fails(measured, tmp_path):
    case, power_work, _ = measured
    copy = os.path.join(tmp_path, "power")
    shutil.copytree(power_work, copy)
    figures = json.load(open(os.path.join(copy, "figures.json")))
    figures["netlist"] = os.path.join(case, "no_gate.v")
    with open(os.path.join(copy, "figures.json"), "w") as handle:
        json.dump(figures, handle)
    run = budget(case, copy, os.path.join(tmp_path, "budget"), netlist="no_gate.v")
    assert run.returncode == 2, run.stdout
    assert "error: clock nets that reach logic: u_unit.u_gate (AND2x2_ASAP7_75t_R) pin A" in run.stdout
