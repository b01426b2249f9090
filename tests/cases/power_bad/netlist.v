// Eight flops on an ungated clock: at idle the clock tree and flops still draw most of the power
module power_bad (clk, load, data, result);
  input clk;
  input load;
  input [7:0] data;
  output [7:0] result;
  wire clock_tree;
  wire [7:0] next;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_tree));
  NAND2x1_ASAP7_75t_R next_0 (.A(data[0]), .B(load), .Y(next[0]));
  NAND2x1_ASAP7_75t_R next_1 (.A(data[1]), .B(load), .Y(next[1]));
  NAND2x1_ASAP7_75t_R next_2 (.A(data[2]), .B(load), .Y(next[2]));
  NAND2x1_ASAP7_75t_R next_3 (.A(data[3]), .B(load), .Y(next[3]));
  NAND2x1_ASAP7_75t_R next_4 (.A(data[4]), .B(load), .Y(next[4]));
  NAND2x1_ASAP7_75t_R next_5 (.A(data[5]), .B(load), .Y(next[5]));
  NAND2x1_ASAP7_75t_R next_6 (.A(data[6]), .B(load), .Y(next[6]));
  NAND2x1_ASAP7_75t_R next_7 (.A(data[7]), .B(load), .Y(next[7]));
  DFFHQNx1_ASAP7_75t_R \result_reg[0] (.CLK(clock_tree), .D(next[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R \result_reg[1] (.CLK(clock_tree), .D(next[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_R \result_reg[2] (.CLK(clock_tree), .D(next[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_R \result_reg[3] (.CLK(clock_tree), .D(next[3]), .QN(result[3]));
  DFFHQNx1_ASAP7_75t_R \result_reg[4] (.CLK(clock_tree), .D(next[4]), .QN(result[4]));
  DFFHQNx1_ASAP7_75t_R \result_reg[5] (.CLK(clock_tree), .D(next[5]), .QN(result[5]));
  DFFHQNx1_ASAP7_75t_R \result_reg[6] (.CLK(clock_tree), .D(next[6]), .QN(result[6]));
  DFFHQNx1_ASAP7_75t_R \result_reg[7] (.CLK(clock_tree), .D(next[7]), .QN(result[7]));
endmodule
