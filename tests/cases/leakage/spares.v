// One live path and two spare gates on their own tie cells, for the leakage script's tests
module leakage_spares (clk, enable, data, result);
  input clk;
  input enable;
  input data;
  output result;
  wire inverted;
  wire low;
  wire high;
  INVx1_ASAP7_75t_R invert (.A(data), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R hold (.CLK(clk), .D(inverted), .QN(result));
  fakeram7_64x256 store (.clk(clk), .ce_in(enable), .we_in(data));
  TIELOx1_ASAP7_75t_R spare_0_2 (.L(low));
  TIEHIx1_ASAP7_75t_R spare_0_3 (.H(high));
  NAND2x1_ASAP7_75t_R spare_0_0 (.A(low), .B(low), .Y());
  NOR2x1_ASAP7_75t_R spare_0_1 (.A(high), .B(high), .Y());
endmodule
