"""Tests of scripts/chain_table on the small case in tests/cases/chain_table."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "chain_table", "chains.txt")


def table(path):
    command = [sys.executable, os.path.join(ROOT, "scripts", "chain_table"), path]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)


def variant(tmp_path, change):
    with open(CASE, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    path = tmp_path / "chains.txt"
    path.write_text("\n".join(change(lines)) + "\n", encoding="utf-8")
    return str(path)


def test_rows_in_chain_order():
    result = table(CASE)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("   * - ") == 17
    assert "   * - 2\n     - 10\n     - 3\n     - 1\n     - ``u_a.r2_first$_DFF_P_`` (12.5)\n" \
        "     - ``u_b.r2_last$_DFF_P_`` (22.2)" in result.stdout


def test_table_without_end_flops_fails(tmp_path):
    def old_header(lines):
        return ["scan chains: chain, flops, cfg_clk flops, lockup latches"] + [" ".join(l.split()[:4]) for l in lines[1:]]
    result = table(variant(tmp_path, old_header))
    assert result.returncode == 1
    assert "not the chain table's header with end flops" in result.stdout


def test_unreadable_line_fails(tmp_path):
    result = table(variant(tmp_path, lambda lines: lines[:6] + [lines[6].replace(" 10 ", " ten ")] + lines[7:]))
    assert result.returncode == 1
    assert "unreadable line" in result.stdout


def test_missing_chain_fails(tmp_path):
    result = table(variant(tmp_path, lambda lines: lines[:-1]))
    assert result.returncode == 1
    assert "expected 0 to 15 once each" in result.stdout
