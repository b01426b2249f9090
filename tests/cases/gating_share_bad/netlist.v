// Seven of ten flops behind a clock gate; one clocked through an AND gate, which is no clock gate
module lane (clk, enable, scan_en, data, result);
  input clk;
  input enable;
  input scan_en;
  input [3:0] data;
  output [3:0] result;
  wire gated_clk;
  wire tree_clk;
  ICGx4_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R u_tree (.A(gated_clk), .Y(tree_clk));
  DFFHQNx1_ASAP7_75t_R \result_reg[0] (.CLK(tree_clk), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R \result_reg[1] (.CLK(tree_clk), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_SL \result_reg[2] (.CLK(gated_clk), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_L \result_reg[3] (.CLK(gated_clk), .D(data[3]), .QN(result[3]));
endmodule

module block (clk, rst_n, enable, scan_en, data, result, state);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input [3:0] data;
  output [6:0] result;
  output [2:0] state;
  wire inverted_clk;
  wire anded_clk;
  wire gated_clk;
  lane u_lane (.clk(clk), .enable(enable), .scan_en(scan_en), .data(data), .result(result[3:0]));
  ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  CKINVDCx5p33_ASAP7_75t_R u_inv (.A(gated_clk), .Y(inverted_clk));
  DFFLQNx1_ASAP7_75t_R \hold_reg[0] (.CLK(inverted_clk), .D(data[0]), .QN(result[4]));
  DFFHQNx1_ASAP7_75t_R \hold_reg[1] (.CLK(gated_clk), .D(data[1]), .QN(result[5]));
  DFFHQNx1_ASAP7_75t_R \hold_reg[2] (.CLK(gated_clk), .D(data[2]), .QN(result[6]));
  AND2x2_ASAP7_75t_R u_and (.A(clk), .B(enable), .Y(anded_clk));
  DFFHQNx1_ASAP7_75t_R \u_control.state_reg[0] (.CLK(anded_clk), .D(rst_n), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_control.state_reg[1] (.CLK(clk), .D(data[3]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \u_control.state_reg[2] (.CLK(clk), .D(enable), .QN(state[2]));
endmodule
