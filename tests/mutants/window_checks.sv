// Write assumption of the window arbiters, asserted in the bench only
module kvq_window_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] filling,
  input logic [1:0] macro_seq [4],
  input logic       key_request_valid,
  input logic [1:0] key_request_seq,
  input logic       value_request_valid,
  input logic [1:0] value_request_seq
);

  int offered [4];

  initial begin
    for (int m = 0; m < 4; m++) begin
      offered[m] = 0;
    end
  end

  // A macro sees the queue head of its side when the head's parity is the
  // macro's slot; while the macro fills, that head is of its own group.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 4; m++) begin
        if ((m < 2 ? key_request_valid && key_request_seq[0] == 1'(m % 2)
                   : value_request_valid && value_request_seq[0] == 1'(m % 2)) && filling[m]) begin
          assert ((m < 2 ? key_request_seq : value_request_seq) == macro_seq[m]);
          offered[m]++;
        end
      end
    end
  end

  final begin
    $display("MUTANTS window %m: words offered to filling macros %0d %0d %0d %0d", offered[0], offered[1],
             offered[2], offered[3]);
  end

endmodule

bind kvq_window kvq_window_checks u_window_checks (.*);
