#!/usr/bin/env python3
"""Write netlist.v: one fakeram7_64x256 SRAM, bit-blasted read data as a routed netlist has it, four flops on it."""

import os

WIDTH = 256
FLOPS = 4

lines = [
    "// Written by make_netlist.py: one SRAM whose read data four flops take, the other bits unloaded",
    "module power_sram (clk, ce, we, addr, data, result);",
    "  input clk;",
    "  input ce;",
    "  input we;",
    "  input [5:0] addr;",
    "  input [7:0] data;",
    f"  output [{FLOPS - 1}:0] result;",
]
lines += [f"  wire read_{bit};" for bit in range(WIDTH)]
read = ", ".join(f"read_{bit}" for bit in reversed(range(WIDTH)))
# The timer's netlist reader takes no replication, so the write data is spelled out.
write = ", ".join(["data"] * (WIDTH // 8))
lines.append(f"  fakeram7_64x256 memory (.rd_out({{{read}}}), .addr_in(addr), .we_in(we), "
             f".wd_in({{{write}}}), .clk(clk), .ce_in(ce));")
lines += [f"  DFFHQNx1_ASAP7_75t_R \\result_reg[{bit}] (.CLK(clk), .D(read_{bit}), .QN(result[{bit}]));"
          for bit in range(FLOPS)]
lines.append("endmodule")

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist.v"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
