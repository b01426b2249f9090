// Reset lemma of the closed-group register, at the window's ports
module window_reset (
  input logic         clk,
  input logic         rst_n,
  input logic         beat_valid,
  input logic [127:0] beat_data,
  input logic [4:0]   beat_index,
  input logic [4:0]   beat_token,
  input logic [1:0]   beat_seq,
  input logic         close_valid,
  input logic         close_parity,
  input logic         close_frame_err,
  input logic         close_special,
  input logic [15:0]  group_seq,
  input logic         attn_req_valid,
  input logic [9:0]   attn_req_addr,
  input logic         cl_take,
  input logic         fr_valid,
  input logic         fr_kv,
  input logic         fr_slot,
  input logic [4:0]   fr_token,
  input logic [2:0]   fr_word,
  input logic         rel_valid,
  input logic         rel_kv,
  input logic         rel_slot
);

  logic cl_valid;
  logic reset_seen;

  kvq_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_token(beat_token),
    .beat_seq(beat_seq),
    .key_pop(),
    .value_pop(),
    .close_valid(close_valid),
    .close_parity(close_parity),
    .close_frame_err(close_frame_err),
    .close_special(close_special),
    .group_seq(group_seq),
    .attn_req_valid(attn_req_valid),
    .attn_req_ready(),
    .attn_req_addr(attn_req_addr),
    .attn_rsp_valid(),
    .attn_rsp_data(),
    .attn_win_valid(),
    .attn_win_closed(),
    .attn_win_tokens(),
    .attn_win_seq(),
    .cl_valid(cl_valid),
    .cl_seq(),
    .cl_frame_err(),
    .cl_special(),
    .cl_v_drained(),
    .cl_k_drained(),
    .cl_take(cl_take),
    .fr_valid(fr_valid),
    .fr_kv(fr_kv),
    .fr_slot(fr_slot),
    .fr_token(fr_token),
    .fr_word(fr_word),
    .fr_ready(),
    .fr_data_valid(),
    .fr_data(),
    .fr_data_next(),
    .rel_valid(rel_valid),
    .rel_kv(rel_kv),
    .rel_slot(rel_slot)
  );

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  // In the cycle after a reset cycle no closed group waits.
  always @* begin
    if (reset_seen) begin
      assert (!cl_valid);
    end
  end

endmodule
