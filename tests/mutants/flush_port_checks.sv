// Request assumption and spare lemma of the flush read port
module kvq_flush_port_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       fr_valid,
  input logic       fr_ready,
  input logic       head_valid,
  input logic [3:0] grant,
  input logic       spare_valid
);

  int accepted;

  initial accepted = 0;

  // request assumption
  // The flush reads only closed macros whose own words have drained, so its
  // head is granted in the cycle it is valid and no request meets a waiting
  // head.
  always @(posedge clk) begin
    if (rst_n) begin
      assume (!(fr_valid && fr_ready && head_valid && grant == 4'b0));
    end
  end

  // spare lemma
  always @(posedge clk) begin
    assert (!spare_valid);
  end

`ifndef FORMAL
  always @(posedge clk) begin
    if (rst_n && fr_valid && fr_ready) begin
      accepted++;
    end
  end

  final begin
    $display("MUTANTS flush port %m: %0d requests accepted", accepted);
  end
`endif

endmodule

bind kvq_flush_port kvq_flush_port_checks u_flush_port_checks (.*);
