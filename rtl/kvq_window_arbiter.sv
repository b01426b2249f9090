// Port arbiter of one window macro. It decides from registered requests
// only and drives the macro pins in the same cycle. Words of a group that
// has just closed come first, then the flush read, then ingest or attention
// by the urgency rule; a refill write waits until the macro is released and
// the old group has left the published window.
module kvq_window_arbiter (
  input  logic       filling,
  input  logic       closed,
  input  logic       refill_ok,
  input  logic [1:0] macro_seq,

  input  logic       write_valid,
  input  logic [1:0] write_seq,
  input  logic       write_urgent,
  input  logic [7:0] write_address,

  input  logic       flush_valid,
  input  logic [7:0] flush_address,

  input  logic       attn_valid,
  input  logic [7:0] attn_address,

  output logic       grant_write,
  output logic       grant_refill,
  output logic       grant_flush,
  output logic       grant_attn,

  output logic       macro_enable,
  output logic       macro_write,
  output logic [7:0] macro_address
);

  logic released;
  logic own_group;
  logic write_ready;
  logic drain;

  assign released = !filling && !closed;
  assign own_group = write_seq == macro_seq;
  assign write_ready = write_valid && (own_group ? (filling || closed) : (released && refill_ok));
  assign drain = write_ready && closed;

  // priority
  assign grant_flush = flush_valid && !drain;
  assign grant_write = write_ready && !grant_flush && (!filling || write_urgent || !attn_valid);
  assign grant_refill = grant_write && !own_group;
  assign grant_attn = attn_valid && !grant_flush && !grant_write;

  // macro pins
  assign macro_enable = grant_write || grant_flush || grant_attn;
  assign macro_write = grant_write;

  always_comb begin
    if (grant_write) begin
      macro_address = write_address;
    end else if (grant_flush) begin
      macro_address = flush_address;
    end else begin
      macro_address = attn_address;
    end
  end

endmodule
