// Three cells between two clocks' ports, enough for the layout and parasitics checks
module glitch_bad (clk, cfg_clk, data, result);
  input clk;
  input cfg_clk;
  input data;
  output result;
  wire clock_tree;
  wire inverted;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_tree));
  INVx1_ASAP7_75t_R invert (.A(data), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R \result_reg[0] (.CLK(clock_tree), .D(inverted), .QN(result));
endmodule
