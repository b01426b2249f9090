module tiny (clk, cfg_clk, scan_en, scan_in, din, dout);
  input clk;
  input cfg_clk;
  input scan_en;
  input scan_in;
  input din;
  output dout;
  wire clk_leaf, din_buffered, din_held, scan_held, q1, q1_held, q2, q2_held, q3, q3_held;

  BUFx4f_ASAP7_75t_L clkbuf (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R input1 (.A(din), .Y(din_buffered));
  HB1xp67_ASAP7_75t_R hold1 (.A(scan_in), .Y(scan_held));
  HB1xp67_ASAP7_75t_R hold2 (.A(din_buffered), .Y(din_held));
  BUFx2_ASAP7_75t_R hold3 (.A(q1), .Y(q1_held));
  BUFx2_ASAP7_75t_R hold4 (.A(q2), .Y(q2_held));
  HB1xp67_ASAP7_75t_R hold5 (.A(q3), .Y(q3_held));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(din_held), .SE(scan_en), .SI(scan_held), .QN(q1));
  SDFHx1_ASAP7_75t_R second (.CLK(cfg_clk), .D(q1_held), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R third (.CLK(clk_leaf), .D(q2_held), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R output1 (.A(q3_held), .Y(dout));
endmodule
