// Four flops that take the data of each beat that the stream port accepts
module power_stream (clk, rst_n, kv_tvalid, hold, data, kv_tready, result);
  input clk;
  input rst_n;
  input kv_tvalid;
  input hold;
  input [3:0] data;
  output kv_tready;
  output [3:0] result;
  wire accept;
  wire [3:0] next;
  INVx1_ASAP7_75t_R ready (.A(hold), .Y(kv_tready));
  AND2x2_ASAP7_75t_R take (.A(kv_tvalid), .B(kv_tready), .Y(accept));
  NAND2x1_ASAP7_75t_R next_0 (.A(data[0]), .B(accept), .Y(next[0]));
  NAND2x1_ASAP7_75t_R next_1 (.A(data[1]), .B(accept), .Y(next[1]));
  NAND2x1_ASAP7_75t_R next_2 (.A(data[2]), .B(accept), .Y(next[2]));
  NAND2x1_ASAP7_75t_R next_3 (.A(data[3]), .B(accept), .Y(next[3]));
  DFFHQNx1_ASAP7_75t_R \result_reg[0] (.CLK(clk), .D(next[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R \result_reg[1] (.CLK(clk), .D(next[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_R \result_reg[2] (.CLK(clk), .D(next[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_R \result_reg[3] (.CLK(clk), .D(next[3]), .QN(result[3]));
endmodule
