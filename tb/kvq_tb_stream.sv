// AXI4-Stream source of token beats
module kvq_tb_stream (
  input  logic   clk,
  input  logic   rst_n,
  input  logic   offer,
  input  logic   early,
  input  int     limit,
  input  int     gap_percent,
  input  logic   kv_tready,
  output logic   kv_tvalid,
  output int     beats
);

  int next_beats;

  // An early source raises kv_tvalid while rst_n is still low, so that the
  // first beat meets the first cycle after reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      beats <= 0;
      kv_tvalid <= early && offer && limit > 0;
    end else begin
      next_beats = beats + int'(kv_tvalid && kv_tready);
      beats <= next_beats;

      if (kv_tvalid && !kv_tready) begin
        kv_tvalid <= 1'b1;
      end else begin
        kv_tvalid <= offer && next_beats < limit && $urandom_range(99) >= gap_percent;
      end
    end
  end

endmodule
