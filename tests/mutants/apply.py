#!/usr/bin/env python3
"""Write a copy of rtl/ with one of sign-off's surviving mutants put in by hand,
or with one of the changes of a table of bad inputs."""

import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each change is (file, text in the RTL, replacement). A mutant of one instance
# gets a MUTANT parameter that only that instance sets, so that the other
# instances keep the frozen logic.
ARBITER_PARAMETER = ("kvq_window_arbiter.sv", "module kvq_window_arbiter (",
                     "module kvq_window_arbiter #(\n  parameter bit MUTANT = 1'b0\n) (")
ARBITER_K0 = ("kvq_window.sv", "    kvq_window_arbiter u_arbiter (",
              "    kvq_window_arbiter #(.MUTANT(m == 0)) u_arbiter (")

MUTANTS = {
    "11": [
        ("kvq_flush_port.sv", "if (accept && (spare_valid || !head_free)) begin",
         "if (accept && (spare_valid || head_free)) begin"),
    ],
    "16": [
        ("kvq_lane.sv", "module kvq_lane (", "module kvq_lane #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("kvq_lane.sv", "force_full = ~reciprocal_zero & (",
         "force_full = ~(MUTANT ? 1'b1 : reciprocal_zero) & ("),
        ("kvq_flush.sv", "    kvq_lane u_lane (", "    kvq_lane #(.MUTANT(i == 5)) u_lane ("),
    ],
    "28": [
        ("kvq_flush.sv", "value = rest_span[16*(LANES*32'(rest_slice) + i) +: 16];",
         "value = rest_span[16*((LANES*32'(rest_slice) + i) ^ (i == 4 ? 8 : 0)) +: 16];"),
    ],
    "90": [
        ARBITER_PARAMETER,
        ("kvq_window_arbiter.sv", "assign released = !filling && !closed;",
         "assign released = !(MUTANT ? 1'b0 : filling) && !closed;"),
        ARBITER_K0,
    ],
    "92": [
        ("kvq_window.sv", "      cl_v_drained <= 1'b0;\n", "      cl_v_drained <= 1'b1;\n"),
    ],
    # ports of both copies in the equivalence proofs; 92-mask goes on top of 92-flush-ports
    "92-window-ports": [
        ("kvq_window.sv", "  output logic         cl_v_drained,\n", "  output logic         cl_v_drained_masked,\n"),
        ("kvq_window.sv", "  localparam logic [5:0] GROUP_TOKENS = 6'(kvq_pkg::TOKENS);\n",
         "  localparam logic [5:0] GROUP_TOKENS = 6'(kvq_pkg::TOKENS);\n\n"
         "  logic cl_v_drained;\n"
         "  logic after_reset_cycle;\n"
         "  always_ff @(posedge clk) after_reset_cycle <= !rst_n;\n"
         "  assign cl_v_drained_masked = after_reset_cycle ? 1'b0 : cl_v_drained;\n"),
    ],
    "92-flush-ports": [
        ("kvq_flush.sv", "  input  logic                     cl_v_drained,\n",
         "  input  logic                     cl_v_drained_port,\n"
         "  input  logic                     cl_v_drained_free,\n"),
        ("kvq_flush.sv", "  localparam int WORD_CYCLES = 16 / LANES;\n",
         "  logic cl_v_drained;\n"
         "  assign cl_v_drained = cl_v_drained_port;\n\n"
         "  localparam int WORD_CYCLES = 16 / LANES;\n"),
    ],
    "92-mask": [
        ("kvq_flush.sv", "  assign cl_v_drained = cl_v_drained_port;\n",
         "  assign cl_v_drained = cl_valid ? cl_v_drained_port : cl_v_drained_free;\n"),
    ],
    "106": [
        ARBITER_PARAMETER,
        ("kvq_window_arbiter.sv", "(!filling || write_urgent || !attn_valid)",
         "(!filling || write_urgent || !(MUTANT ? 1'b1 : attn_valid))"),
        ARBITER_K0,
    ],
}


def apply(changes, source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for name, old, new in changes:
        path = target / name
        text = path.read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{name}: expected one '{old}', found {text.count(old)}")
        path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", help="a mutant number, or a key of the --table file")
    parser.add_argument("target", type=Path, help="folder to write, emptied first")
    parser.add_argument("--source", type=Path, default=ROOT / "rtl")
    parser.add_argument("--table", type=Path,
                        help="JSON table whose entries hold their changes under 'changes', each [file, text, replacement]")
    arguments = parser.parse_args()
    table = json.loads(arguments.table.read_text()) if arguments.table else MUTANTS
    if arguments.change not in table:
        raise SystemExit(f"unknown change {arguments.change}; known: {', '.join(table)}")
    entry = table[arguments.change]
    apply(entry["changes"] if isinstance(entry, dict) else entry, arguments.source, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
