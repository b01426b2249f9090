"""Tests of scripts/wire_compare on the small DEF pairs in tests/cases/wire_compare_bad/."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "wire_compare_bad")
SCRIPT = os.path.join(ROOT, "scripts", "wire_compare")


def compare(after, work, plan=os.path.join(CASES, "plan.txt"), keep=("M1", "M2", "V1")):
    report = work / "report.txt"
    result = subprocess.run([sys.executable, SCRIPT, "--before", os.path.join(CASES, "before.def"),
                             "--after", str(after), "--plan", str(plan), "--keep", *keep,
                             "--lef", os.path.join(CASES, "tech.lef"), "--report", str(report)],
                            cwd=ROOT, capture_output=True, text=True)
    return result, result.stdout.rstrip().split("\n")


def section(lines, heading):
    start = next(index for index, line in enumerate(lines) if line.startswith(heading))
    rest = lines[start + 1:]
    return [line.strip() for line in rest[:next((index for index, line in enumerate(rest)
                                                   if not line.startswith("  ")), len(rest))]]


def test_identical_files_pass(tmp_path):
    result, lines = compare(os.path.join(CASES, "before.def"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "nets compared 6, changed 0, changed without a plan entry 0" in lines
    assert lines[-1] == "CHECK wire_compare PASS 6 nets, 0 changed (0 not in the plan), none on kept layers M1 M2 V1"
    assert (tmp_path / "report.txt").read_text() == result.stdout


def test_same_wiring_written_differently_passes(tmp_path):
    # reversed segments, split paths, explicit extensions of the default size, another order of nets and
    # pieces, an explicit N and a via of the DEF's own with a LEF via's shapes
    result, lines = compare(os.path.join(CASES, "after_rewritten.def"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "nets compared 6, changed 0, changed without a plan entry 0" in lines


def test_unplanned_change_is_listed_without_failing(tmp_path):
    result, lines = compare(os.path.join(CASES, "after_reroute.def"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert section(lines, "changed nets by layer")[1:] == ["M3     1", "V3     1", "M4     3"]
    changed = section(lines, "changed nets, with")
    assert changed[1].split() == ["n_b", "no", "changed", "M4", "2/2"]
    assert changed[2].split() == ["n_new", "no", "new", "M4", "0/1"]
    assert changed[3].split() == ["n_spare", "yes", "changed", "M3", "3/4", "V3", "1/1", "M4", "2/2"]
    assert section(lines, "changed nets that the plan does not name: 2") == ["n_b", "n_new"]
    assert section(lines, "note: planned nets that did not change: 1") == ["n_quiet"]
    assert lines[-1].startswith("CHECK wire_compare PASS 7 nets, 3 changed (2 not in the plan)")


def test_change_on_kept_layer_fails(tmp_path):
    result, lines = compare(os.path.join(CASES, "after_kept_m2.def"), tmp_path)
    assert result.returncode == 1, result.stdout
    assert section(lines, "changes on kept layers: 1") == ["n_a M2"]
    assert lines[-1] == "CHECK wire_compare FAIL 1 changes on kept layers: n_a M2"


def test_planned_net_on_kept_layer_fails(tmp_path):
    result, lines = compare(os.path.join(CASES, "after_reroute.def"), tmp_path, keep=("M1", "M2", "M3"))
    assert result.returncode == 1, result.stdout
    assert lines[-1] == "CHECK wire_compare FAIL 1 changes on kept layers: n_spare M3"


def test_same_change_passes_when_its_layer_is_not_kept(tmp_path):
    result, lines = compare(os.path.join(CASES, "after_kept_m2.def"), tmp_path, keep=("M1", "V1"))
    assert result.returncode == 0, result.stdout
    assert section(lines, "changed nets that the plan does not name: 1") == ["n_a"]


def test_unparsable_nets_line_fails(tmp_path):
    result, lines = compare(os.path.join(CASES, "after_garbled.def"), tmp_path)
    assert result.returncode == 1, result.stdout
    assert "after_garbled.def, statement from line 40: net n_a: unreadable point '( * 2520'" in lines[0]
    assert lines[-1] == "CHECK wire_compare FAIL unreadable input"


def test_unknown_via_fails(tmp_path):
    text = open(os.path.join(CASES, "before.def")).read()
    after = tmp_path / "unknown_via.def"
    after.write_text(text.replace("NEW M2 ( 2016 1512 ) VIA23", "NEW M2 ( 2016 1512 ) VIA32"))
    result, lines = compare(after, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "net n_a: unparsed word 'VIA32' (no such via, point or keyword)" in lines[0]


def test_net_count_mismatch_fails(tmp_path):
    text = open(os.path.join(CASES, "before.def")).read()
    after = tmp_path / "short.def"
    after.write_text(text.replace("NETS 4 ;", "NETS 5 ;"))
    result, lines = compare(after, tmp_path)
    assert result.returncode == 1, result.stdout
    assert "NETS declares 5 and lists 4" in lines[0]


def test_planned_net_in_neither_file_fails(tmp_path):
    plan = tmp_path / "plan.txt"
    plan.write_text("# net\nn_spare M4\nn_spare_typo M4\n")
    result, lines = compare(os.path.join(CASES, "before.def"), tmp_path, plan=plan)
    assert result.returncode == 1, result.stdout
    assert section(lines, "planned nets in neither DEF: 1") == ["n_spare_typo"]
    assert lines[-1] == "CHECK wire_compare FAIL 1 planned nets in neither DEF: n_spare_typo"


def test_missing_def_fails(tmp_path):
    result, lines = compare(tmp_path / "none.def", tmp_path)
    assert result.returncode == 1, result.stdout
    assert lines[-1] == "CHECK wire_compare FAIL unreadable input"


# one edit of the start file each, and the nets and layers it must change
EDITS = [
    ("( 2016 * 0 )", "( 2016 * 9 )", {"n_a": ["M2"]}),
    ("( 1008 1512 ) ( 2016 * 0 )", "( 1008 1512 ) ( 1400 * )\n      NEW M2 ( 1500 1512 ) ( 2016 * 0 )",
     {"n_a": ["M2"]}),
    (" + NONDEFAULTRULE DOUBLE", "", {"n_spare": ["M2", "M3"]}),
    ("MASK 1", "MASK 2", {"n_spare": ["M2"]}),
    ("VIRTUAL ( 900 1008 )", "( 900 1008 )", {"n_spare": ["M2"]}),
    ("VIA34 N", "VIA34 FS", {"n_spare": ["M3", "V3", "M4"]}),
    ("RECT ( -20 -9 0 9 )", "RECT ( -22 -9 0 9 )", {"n_b": ["M2"]}),
    ("NEW M4 TAPER", "NEW M4", {"n_spare": ["M4"]}),
    ("ROWCOL 1 2", "ROWCOL 1 3", {"n_spare": ["M2", "V2", "M3"]}),
    ("+ ROUTED M4 96 + SHAPE STRIPE ( 0 3600 )", "+ ROUTED M4 120 + SHAPE STRIPE ( 0 3600 )", {"VDD": ["M4"]}),
    ("RECT M4 ( -30 -12 ) ( 30 12 )", "RECT M4 ( -36 -12 ) ( 36 12 )", {"VDD": ["M4"]}),
    ("DO 2 BY 1", "DO 3 BY 1", {"VSS": ["M3", "V3", "M4"]}),
    ("( 100 100 ) ( 0 100 )", "( 100 120 ) ( 0 120 )", {"VSS": ["M3"]}),
    ("N ( 3000 36 )", "N ( 3036 36 )", {"VSS": ["M1", "V1", "M2"]}),
    ("VIA12 ( 2880 * )", "VIA12 ( 2916 * )", {"n_b": ["M2", "V2", "M3", "V3", "M4"]}),
]


def changed_layers(lines):
    rows = section(lines, "changed nets, with")[1:]
    return {row.split()[0]: row.split()[3::2] for row in rows if row != "(none)"}


def test_each_edit_changes_its_net_and_layers(tmp_path):
    text = open(os.path.join(CASES, "before.def")).read()
    for number, (old, new, expected) in enumerate(EDITS):
        assert text.count(old) == 1, old
        after = tmp_path / f"edit{number}.def"
        after.write_text(text.replace(old, new))
        result, lines = compare(after, tmp_path, keep=("M1",))
        assert result.returncode == (1 if any("M1" in layers for layers in expected.values()) else 0), result.stdout
        assert changed_layers(lines) == expected, (old, new, result.stdout)
