// The leakage test netlist with one cell that no Liberty file holds
module leakage_small (clk, enable, data, result);
  input clk;
  input enable;
  input data;
  output result;
  wire inverted;
  wire [1:0] mixed;
  INVx1_ASAP7_75t_R invert (.A(data), .Y(inverted));
  NAND2x1_ASAP7_75t_L combine (.A(inverted), .B(enable), .Y(mixed[0]));
  NOR2x9_ASAP7_75t_SL select (.A(mixed[0]), .B(data), .Y(mixed[1]));
  DFFHQNx1_ASAP7_75t_R hold (.CLK(clk), .D(mixed[1]), .QN(result));
  fakeram7_64x256 store (.clk(clk), .ce_in(enable), .we_in(data));
endmodule
