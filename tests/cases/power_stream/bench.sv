// Loads for the sustained-window test: five groups of 1024 beats, groups 2 to 4 at every other cycle
module power_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUP_BEATS = 1024;

  logic clk;
  logic rst_n;
  logic kv_tvalid;
  logic kv_tready;
  logic hold;
  logic [3:0] data;
  logic [3:0] result;
  string test;
  int beats;
  int next_beats;
  int group;
  realtime first_time;
  realtime last_time;

  power_stream dut (.clk(clk), .rst_n(rst_n), .kv_tvalid(kv_tvalid), .hold(hold), .data(data),
                    .kv_tready(kv_tready), .result(result));

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  // Groups 0 and 1 fill at a beat a cycle, the later ones at half that
  // unless FAST_GROUP names one of them.
  always @(posedge clk) begin
    if (!rst_n) begin
      beats <= 0;
      hold <= 1'b0;
    end else begin
      next_beats = beats + int'(kv_tvalid && kv_tready);
      if (kv_tvalid && kv_tready && beats == GROUP_BEATS) begin
        first_time <= $realtime;
      end
      if (kv_tvalid && kv_tready && beats == 5 * GROUP_BEATS - 1) begin
        last_time <= $realtime;
      end
      beats <= next_beats;
      group = next_beats / GROUP_BEATS;
`ifdef FAST_GROUP
      hold <= group >= 2 && group != `FAST_GROUP && !hold;
`else
      hold <= group >= 2 && !hold;
`endif
      kv_tvalid <= test == "workload" && next_beats < 5 * GROUP_BEATS;
      data <= kv_tvalid ? 4'($urandom) : data;
    end
  end

  initial begin
    test = "workload";
    void'($value$plusargs("test=%s", test));
    rst_n = 1'b0;
    kv_tvalid = 1'b0;
    data = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    if (test == "workload") begin
      wait (beats == 5 * GROUP_BEATS);
      repeat (8) @(posedge clk);
    end else begin
      repeat (1000) @(posedge clk);
    end

    // lanes as the block's package sets them
`ifdef KVQ_LANES
    $display("FIGURE lanes %0d", `KVQ_LANES);
`else
    $display("FIGURE lanes 8");
`endif
    if (test == "workload") begin
      $display("FIGURE power_from_ns %0d", longint'(first_time));
`ifdef LATE_WINDOW
      $display("FIGURE power_to_ns %0d", longint'(last_time) + 100);
`else
      $display("FIGURE power_to_ns %0d", longint'(last_time));
`endif
    end else begin
      $display("FIGURE power_from_ns 100");
      $display("FIGURE power_to_ns 900");
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
