"""The SRAM outputs for the power report: each read-data bit takes its net's code, and the view loses its output arc."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_data  # noqa: E402
import sram_trace  # noqa: E402

HEADER = """$timescale 1 ps $end
$scope module tb $end
$var reg 1 ! clk $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 1 " \\u_top.read_0 $end
$var wire 1 # \\u_top.read_1 $end
$var wire 1 $ read_2 $end
$scope module u_top.u_macro $end
$var reg 4 % rd_out [3:0] $end
$var wire 1 ! clk $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
"""
BODY = """#0
0!
b0000 %
0"
0#
0$
#500
1!
b0101 %
1"
1$
"""
OUTPUTS = {"u_top.u_macro": {"rd_out[0]": "u_top.read_0", "rd_out[1]": "u_top.read_1", "rd_out[2]": "read_2",
                             "rd_out[3]": "read_3"}}


def rewrite(tmp_path, outputs, header=HEADER):
    source = tmp_path / "in.vcd"
    target = tmp_path / "out.vcd"
    source.write_text(header + BODY)
    counts = sram_trace.rewrite(str(source), str(target), "tb/dut", outputs)
    return counts, target.read_text()


def test_bits_take_their_nets_codes(tmp_path):
    (given, missing), text = rewrite(tmp_path, OUTPUTS)
    assert (given, missing) == (3, 1)
    assert "$var wire 1 \" rd_out[0] $end\n$var wire 1 # rd_out[1] $end\n$var wire 1 $ rd_out[2] $end\n" in text
    assert "rd_out [3:0]" not in text
    assert "rd_out[3]" not in text
    assert text.endswith("$enddefinitions $end\n" + BODY)


def test_missing_scope_counts_every_bit(tmp_path):
    (given, missing), text = rewrite(tmp_path, {"u_top.u_other": OUTPUTS["u_top.u_macro"]})
    assert (given, missing) == (0, 4)
    assert "rd_out [3:0]" in text


def test_unparsed_declaration_fails(tmp_path):
    with pytest.raises(sram_trace.TraceError, match="unparsed line"):
        rewrite(tmp_path, OUTPUTS, HEADER.replace("$var wire 1 $ read_2 $end", "$var wire 1 $ read_2"))


def test_origins_read_and_judged():
    text = "\n".join(["ACTIVITY pins clock 5", "ACTIVITY pins input 2", "ACTIVITY pins vcd 18",
                      "ACTIVITY sram_macros 1", "ACTIVITY sram_outputs input 2", "ACTIVITY sram_outputs vcd 2",
                      "ACTIVITY sram_loads vcd 4", "ACTIVITY sram_unequal 0"])
    origins = sram_trace.read_origins(text)
    assert sram_trace.traced_share(origins, "vcd") == 90.0
    assert sram_trace.untraced(origins, "vcd", 1) == ["2 of 4 SRAM output pins take no activity from the trace"]
    assert sram_trace.untraced(origins, "vcd", 2)[0] == "the timer finds 1 SRAMs, the netlist 2"
    assert sram_trace.read_origins("ACTIVITY pins vcd 3") is None


VIEW = """cell (ram) {
  pin (clk) { direction : input; clock : true; }
  bus (rd_out) {
    direction : output;
    timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (t) { values ("0.2"); } }
    timing () { related_pin : "addr_in"; timing_type : combinational; }
  }
  pin (we_in) { direction : input; timing () { related_pin : clk; timing_type : setup_rising; } }
}
"""


def test_view_loses_only_the_output_clock_arc():
    text, removed = design_data.without_output_clock_arcs(VIEW, "ram.lib")
    assert removed == 1
    assert "rising_edge" not in text and "cell_rise" not in text
    assert "combinational" in text and "setup_rising" in text and "direction : output;" in text
    with pytest.raises(design_data.CheckError, match="no clock-to-output arc"):
        design_data.without_output_clock_arcs(text, "ram.lib")


def test_real_variables_left_out(tmp_path):
    # The timer's reader takes "#'" after a real value for a time.
    header = HEADER.replace("$var reg 1 ! clk $end\n", "$var reg 1 ! clk $end\n$var realtime 64 #' window_from $end\n")
    source = tmp_path / "in.vcd"
    target = tmp_path / "out.vcd"
    source.write_text(header + BODY.replace("0!\nb0000 %", "0!\nr0 #'\nb0000 %").replace("1!\nb0101 %", "1!\nr1088.815 #'\nb0101 %"))
    sram_trace.rewrite(str(source), str(target), "tb/dut", OUTPUTS)
    text = target.read_text()
    assert "realtime" not in text
    assert "#'" not in text
    assert text.endswith("$enddefinitions $end\n" + BODY)
