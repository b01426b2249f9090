#!/usr/bin/env python3
"""Write netlist.v, no_gate.v and parasitics.spef into a folder: a small clock tree for the idle budget's test.

netlist.v has a root buffer, one clock gate with a buffer behind it, four flops
behind the gate, two flops behind no gate, and one SRAM on the port clock.
no_gate.v has an AND gate in place of the clock gate, so its flops are clocked
from logic. The parasitics give the root net alone a capacitance."""

import os
import sys

WIDTH = 256
GATED = 4
UNGATED = 2
SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "idle_budget"
*DATE "none"
*VENDOR "none"
*PROGRAM "make_netlist.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET clk_root 0.5
*CONN
*I clkbuf_0_clk:Y O
*CAP
1 clk_root 0.5
*END
"""


def netlist(gate):
    lines = [
        "// Written by tests/cases/idle_budget/make_netlist.py",
        "module idle_budget (clk, ce, we, enable, addr, data, result);",
        "  input clk;",
        "  input ce;",
        "  input we;",
        "  input enable;",
        "  input [5:0] addr;",
        "  input [7:0] data;",
        f"  output [{GATED + UNGATED - 1}:0] result;",
        "  wire clk_root;",
        "  wire clk_gated;",
        "  wire clk_leaf;",
    ]
    lines += [f"  wire read_{bit};" for bit in range(WIDTH)]
    read = ", ".join(f"read_{bit}" for bit in reversed(range(WIDTH)))
    write = ", ".join(["data"] * (WIDTH // 8))
    lines.append(f"  fakeram7_64x256 u_memory (.rd_out({{{read}}}), .addr_in(addr), .we_in(we), "
                 f".wd_in({{{write}}}), .clk(clk), .ce_in(ce));")
    lines.append("  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));")
    if gate:
        lines.append("  ICGx4_ASAP7_75t_R \\u_unit.u_gate (.CLK(clk_root), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));")
    else:
        lines.append("  AND2x2_ASAP7_75t_R \\u_unit.u_gate (.A(clk_root), .B(enable), .Y(clk_gated));")
    lines.append("  BUFx2_ASAP7_75t_R clkbuf_1_clk (.A(clk_gated), .Y(clk_leaf));")
    lines += [f"  DFFHQNx1_ASAP7_75t_R \\u_unit.held[{bit}]$_DFF_P_ (.CLK(clk_leaf), .D(read_{bit}), "
              f".QN(result[{bit}]));" for bit in range(GATED)]
    lines += [f"  DFFHQNx1_ASAP7_75t_R \\u_unit.count[{bit}]$_DFF_P_ (.CLK(clk_root), .D(data[{bit}]), "
              f".QN(result[{GATED + bit}]));" for bit in range(UNGATED)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, gate in (("netlist.v", True), ("no_gate.v", False)):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(netlist(gate))
with open(os.path.join(folder, "parasitics.spef"), "w") as handle:
    handle.write(SPEF)
