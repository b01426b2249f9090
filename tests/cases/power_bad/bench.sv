// Loads for the power check: random data every cycle, a quarter of the cycles, or none
module power_bad_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic load;
  logic [7:0] data;
  logic [7:0] result;
  string test;
  int percent;

  power_bad dut (.clk(clk), .load(load), .data(data), .result(result));

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  initial begin
    test = "workload";
    void'($value$plusargs("test=%s", test));
    percent = test == "workload" ? 100 : test == "attn_only" ? 25 : 0;
    load = 1'b0;
    data = '0;
    repeat (1000) begin
      @(posedge clk);
      load <= ($urandom % 100) < percent;
      data <= percent == 0 ? 8'd0 : 8'($urandom);
    end
    // the power window, as the block's bench prints it
    $display("FIGURE power_from_ns 100");
    $display("FIGURE power_to_ns 900");
    $display("BENCH PASS");
    $finish;
  end
endmodule
