"""Tests of scripts/sustained_window.py on small traces that the tests write, eight beats to a group."""

import io
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sustained_window  # noqa: E402

BEATS = 8
PERIOD = 1000


def trace(fills, scope=("kvq_tb", "dut"), ports=sustained_window.PORTS, reset_cycles=3, beats=BEATS):
    """A stream that fills each group in the given cycles, its ready set after each rising edge as a flop would."""
    codes = dict(zip(sustained_window.PORTS, "!\"#$"))
    lines = ["$timescale 1 ps $end", "$scope module top $end", "$var wire 1 ! clk $end", "$upscope $end"]
    for name in scope:
        lines.append(f"$scope module {name} $end")
    lines += [f"$var wire 1 {codes[name]} {name} $end" for name in ports]
    lines += ["$upscope $end"] * len(scope)
    lines += ["$enddefinitions $end", "#0", "$dumpvars", "0!", "0\"", "1#", "0$", "$end"]

    # one ready cycle for each beat, spread over the group's cycles
    ready = [False] * reset_cycles
    for cycles in fills:
        ready += [(cycle + 1) * beats // cycles > cycle * beats // cycles for cycle in range(cycles)]
    ready += [False] * 4

    for cycle in range(len(ready)):
        lines.append(f"#{cycle * PERIOD + PERIOD // 2}")
        lines.append("1!")
        if cycle == reset_cycles - 1:
            lines.append("1\"")
        following = ready[cycle + 1] if cycle + 1 < len(ready) else False
        if following != ready[cycle]:
            lines.append(f"{int(following)}$")
        lines.append(f"#{(cycle + 1) * PERIOD}")
        lines.append("0!")
    return "\n".join(lines) + "\n"


def closes(text, scope="kvq_tb/dut"):
    return sustained_window.read_closes(io.StringIO(text), scope, group_beats=BEATS)


def window(fills, lanes=4):
    _, found, _ = closes(trace(fills))
    return found, sustained_window.choose(found, lanes, group_beats=BEATS)


def test_closes_at_the_edge_of_each_last_beat():
    tick, found, beats = closes(trace([8, 8, 15, 16, 16]))
    assert tick == 1000.0
    assert beats == 5 * BEATS
    # Ready first rises after the edge of cycle 2 (the last in reset), so cycle 3 takes beat 0.
    assert [close.edge for close in found] == [11, 19, 34, 50, 66]
    assert [close.time for close in found] == [10500, 18500, 33500, 49500, 65500]
    assert [close.fall for close in found] == [11000, 19000, 34000, 50000, 66000]


def test_window_starts_before_the_first_sustained_group():
    _, chosen = window([8, 8, 15, 16, 16])
    assert chosen["first_group"] == 3
    assert chosen["group_cycles"] == [8, 15, 16, 16]
    assert (chosen["from_fall"], chosen["to_fall"]) == (34000, 66000)
    assert (chosen["beats"], chosen["cycles"]) == (16, 32)
    assert chosen["permille"] == 500.0
    assert chosen["faster"] == []


def test_eight_lanes_take_groups_1_to_4():
    _, chosen = window([8, 8, 8, 8, 8], lanes=8)
    assert chosen["first_group"] == 1
    assert chosen["permille"] == 1000.0
    assert chosen["faster"] == []


def test_faster_group_inside_the_window():
    _, chosen = window([8, 8, 16, 12, 16])
    assert chosen["first_group"] == 2
    assert chosen["faster"] == [3]
    assert chosen["permille"] == pytest.approx(1000.0 * 24 / 44)
    assert chosen["permille"] > chosen["sustained_permille"]


def test_no_sustained_group_leaves_the_last_group_faster():
    _, chosen = window([8, 8, 8, 8, 8])
    assert chosen["first_group"] == 4
    assert chosen["faster"] == [4]
    assert chosen["permille"] == 1000.0


def test_beats_in_reset_do_not_count():
    text = trace([8, 8, 16, 16, 16]).replace("0\"\n1#\n0$", "0\"\n1#\n1$")
    _, _, beats = closes(text)
    assert beats == 5 * BEATS


def test_ready_that_rises_with_the_edge_is_not_taken():
    # The stream's first beat: ready set at the edge of cycle 2 is first taken at cycle 3.
    _, found, _ = closes(trace([8, 8, 16, 16, 16]))
    assert found[0].edge == 3 + BEATS


@pytest.mark.parametrize("ports", [("clk", "rst_n", "kv_tvalid"), ("rst_n", "kv_tvalid", "kv_tready")])
def test_trace_without_the_ports_fails(ports):
    with pytest.raises(sustained_window.WindowError, match="no kv_tready|no clk"):
        closes(trace([8, 8, 16, 16, 16], ports=ports))


@pytest.mark.parametrize("scope", [("kvq_tb", "other"), ("other", "dut"), ("kvq_tb", "dut", "inner")])
def test_ports_of_another_scope_fail(scope):
    with pytest.raises(sustained_window.WindowError, match="no clk rst_n kv_tvalid kv_tready in scope kvq_tb/dut"):
        closes(trace([8, 8, 16, 16, 16], scope=scope))


def test_too_few_groups_fail():
    _, found, _ = closes(trace([8, 8, 16, 16]))
    with pytest.raises(sustained_window.WindowError, match="closes 4 groups, 5 are needed"):
        sustained_window.choose(found, 4, group_beats=BEATS)


def test_no_header_end_fails():
    with pytest.raises(sustained_window.WindowError, match="no \\$enddefinitions"):
        closes("$timescale 1 ps $end\n")
