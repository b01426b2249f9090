// netlist.v with the queue register renamed and a queue buffer left, a group without a register
module glitch_groups (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire lane_in;
  wire lane_out;
  wire divider_in;
  wire divider_out;
  wire compare_in;
  wire compare_out;
  wire queue_in;
  wire queue_out;
  wire other_in;
  wire shared;
  NAND2xp5_ASAP7_75t_R \u_flush.g_lane[0].u_lane._0001_ (.A(a), .B(b), .Y(lane_in));
  DFFHQNx1_ASAP7_75t_SL \u_flush.g_lane[0].u_lane.partial_low[0]$_DFF_P_ (.CLK(clk), .D(lane_in), .QN(lane_out));
  NOR2xp33_ASAP7_75t_R \u_stats._0001_ (.A(lane_out), .B(b), .Y(divider_in));
  DFFHQNx1_ASAP7_75t_R \u_stats.u_divider.g_step[0].u_step.out_side[0]$_DFF_P_ (.CLK(clk), .D(divider_in), .QN(divider_out));
  BUFx2_ASAP7_75t_R \u_window.u_value_queue._0001_ (.A(divider_out), .Y(shared));
  INVx1_ASAP7_75t_L \u_stats._0002_ (.A(shared), .Y(compare_in));
  DFFHQNx1_ASAP7_75t_R \u_stats.u_write_word.q[0]$_DFF_P_ (.CLK(clk), .D(compare_in), .QN(compare_out));
  XOR2xp5_ASAP7_75t_R \u_window._0001_ (.A(compare_out), .B(shared), .Y(queue_in));
  DFFHQNx1_ASAP7_75t_R \u_window.queue_entry_data[0]$_DFF_P_ (.CLK(clk), .D(queue_in), .QN(queue_out));
  INVx1_ASAP7_75t_R \u_regs._0001_ (.A(queue_out), .Y(other_in));
  DFFHQNx1_ASAP7_75t_R \u_regs.read_value[0]$_DFF_P_ (.CLK(clk), .D(other_in), .QN(y));
endmodule
