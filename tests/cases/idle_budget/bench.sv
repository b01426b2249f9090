// Loads for the idle budget's test: the gate open with data moving, open a quarter of the cycles, or shut
module idle_budget_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic ce;
  logic we;
  logic enable;
  logic [5:0] addr;
  logic [7:0] data;
  logic [5:0] result;
  string test;
  int percent;

  idle_budget dut (.clk(clk), .ce(ce), .we(we), .enable(enable), .addr(addr), .data(data), .result(result));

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
    ce = 1'b0;
    we = 1'b0;
    enable = 1'b0;
    addr = '0;
    data = '0;

    for (int word = 0; word < 16; word++) begin
      @(posedge clk);
      ce <= 1'b1;
      we <= 1'b1;
      addr <= 6'(word);
      data <= 8'($urandom);
    end

    repeat (1000) begin
      @(posedge clk);
      ce <= ($urandom % 100) < percent;
      we <= 1'b0;
      enable <= ($urandom % 100) < percent;
      addr <= 6'($urandom % 16);
      data <= percent == 100 ? 8'($urandom) : data;
    end
    $display("FIGURE power_from_ns 100");
    $display("FIGURE power_to_ns 900");
    $display("BENCH PASS");
    $finish;
  end
endmodule
