"""Tests of scripts/vcd_window.py on the hand-written trace in tests/cases/vcd_window/."""

import io
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vcd_window  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "vcd_window")


def window(from_ns, to_ns):
    out = io.StringIO()
    with open(os.path.join(CASES, "small.vcd")) as source:
        vcd_window.cut(source, out, from_ns, to_ns)
    return out.getvalue()


def test_window_matches_expected():
    with open(os.path.join(CASES, "expected_1_to_2ns.vcd")) as handle:
        assert window(1.0, 2.0) == handle.read()


def test_window_past_the_end_fails():
    with pytest.raises(vcd_window.WindowError):
        window(2.0, 4.0)


def test_empty_window_fails():
    with pytest.raises(vcd_window.WindowError):
        window(2.0, 2.0)


def test_real_variables_left_out():
    # The timer's reader takes "#'" after a real value for a time.
    out = io.StringIO()
    with open(os.path.join(CASES, "real.vcd")) as source:
        vcd_window.cut(source, out, 0.4, 1.8)
    text = out.getvalue()
    assert "realtime" not in text
    assert "#'" not in text
    assert "b01 \"" in text
    assert "$var wire 2 \" state [1:0] $end" in text
