// Mutant 90 against the frozen arbiter, from the same inputs
module arbiter_miter (
  input logic       filling,
  input logic       closed,
  input logic       refill_ok,
  input logic [1:0] macro_seq,
  input logic       write_valid,
  input logic [1:0] write_seq,
  input logic       write_urgent,
  input logic [7:0] write_address,
  input logic       flush_valid,
  input logic [7:0] flush_address,
  input logic       attn_valid,
  input logic [7:0] attn_address
);

  logic [13:0] gold_out;
  logic [13:0] mutant_out;

  gold_arbiter u_gold (
    .filling(filling),
    .closed(closed),
    .refill_ok(refill_ok),
    .macro_seq(macro_seq),
    .write_valid(write_valid),
    .write_seq(write_seq),
    .write_urgent(write_urgent),
    .write_address(write_address),
    .flush_valid(flush_valid),
    .flush_address(flush_address),
    .attn_valid(attn_valid),
    .attn_address(attn_address),
    .grant_write(gold_out[0]),
    .grant_refill(gold_out[1]),
    .grant_flush(gold_out[2]),
    .grant_attn(gold_out[3]),
    .macro_enable(gold_out[4]),
    .macro_write(gold_out[5]),
    .macro_address(gold_out[6 +: 8])
  );

  mutant_arbiter u_mutant (
    .filling(filling),
    .closed(closed),
    .refill_ok(refill_ok),
    .macro_seq(macro_seq),
    .write_valid(write_valid),
    .write_seq(write_seq),
    .write_urgent(write_urgent),
    .write_address(write_address),
    .flush_valid(flush_valid),
    .flush_address(flush_address),
    .attn_valid(attn_valid),
    .attn_address(attn_address),
    .grant_write(mutant_out[0]),
    .grant_refill(mutant_out[1]),
    .grant_flush(mutant_out[2]),
    .grant_attn(mutant_out[3]),
    .macro_enable(mutant_out[4]),
    .macro_write(mutant_out[5]),
    .macro_address(mutant_out[6 +: 8])
  );

  // The window's checks assert the same of its four arbiters in the bench.
  always @* begin
    assume (!(write_valid && filling && write_seq != macro_seq));
    assert (mutant_out == gold_out);
  end

endmodule
