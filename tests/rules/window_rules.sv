// Rules of the window that the design review asked to be asserted in the
// bench (DR1, DR2, DR9), bound into kvq_window. Macro m is {kv, slot} as in
// the window. A macro is under flush from the take of its group until its
// release.
module kvq_window_rules (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] filling,
  input logic [3:0] closed,
  input logic [1:0] macro_seq [4],
  input logic [3:0] grant_write,
  input logic [3:0] grant_flush,
  input logic [3:0] macro_write,
  input logic       key_request_valid,
  input logic [1:0] key_request_seq,
  input logic       value_request_valid,
  input logic [1:0] value_request_seq,
  input logic       cl_take,
  input logic [15:0] cl_seq,
  input logic       rel_valid,
  input logic       rel_kv,
  input logic       rel_slot,
  input logic [4:0] key_filled,
  input logic [4:0][1:0] key_tag_seq,
  input logic       key_partial,
  input logic [2:0] key_tail,
  input logic [4:0] value_filled,
  input logic [4:0][1:0] value_tag_seq,
  input logic       value_partial,
  input logic [2:0] value_tail
);

  logic [3:0] key_queued;
  logic [3:0] value_queued;
  logic [3:0] own_word_offered;
  logic [3:0] own_word_queued;
  logic [3:0] under_flush;

  int flush_starts;
  int flush_reads;
  int closed_words_written;
  int refill_writes;
  int flushes_after_close_words;
  logic [3:0] words_at_close;

  // words queued by group, a half-written word included
  always_comb begin
    key_queued = '0;
    value_queued = '0;
    for (int i = 0; i < 5; i++) begin
      if (key_filled[i]) begin
        key_queued[key_tag_seq[i]] = 1'b1;
      end
      if (value_filled[i]) begin
        value_queued[value_tag_seq[i]] = 1'b1;
      end
    end
    if (key_partial && key_tail < 3'd5) begin
      key_queued[key_tag_seq[key_tail]] = 1'b1;
    end
    if (value_partial && value_tail < 3'd5) begin
      value_queued[value_tag_seq[value_tail]] = 1'b1;
    end
  end

  // per macro
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (m < 2) begin
        own_word_offered[m] = key_request_valid && key_request_seq == macro_seq[m];
        own_word_queued[m] = key_queued[macro_seq[m]];
      end else begin
        own_word_offered[m] = value_request_valid && value_request_seq == macro_seq[m];
        own_word_queued[m] = value_queued[macro_seq[m]];
      end
    end
  end

  // macros under flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      under_flush <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (cl_take && cl_seq[0] == m[0]) begin
          under_flush[m] <= 1'b1;
        end
        if (rel_valid && {rel_kv, rel_slot} == 2'(m)) begin
          under_flush[m] <= 1'b0;
        end
      end
    end
  end

  // counts, so that a quiet run shows what it reached
  initial begin
    flush_starts = 0;
    flush_reads = 0;
    closed_words_written = 0;
    refill_writes = 0;
    flushes_after_close_words = 0;
    words_at_close = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 4; m++) begin
        if (grant_flush[m]) begin
          flush_reads++;
        end
        if (macro_write[m] && closed[m]) begin
          closed_words_written++;
          words_at_close[m] = 1'b1;
        end
        if (macro_write[m] && !filling[m] && !closed[m]) begin
          refill_writes++;
        end
      end
      if (cl_take) begin
        flush_starts++;
        if (words_at_close[{1'b0, cl_seq[0]}] || words_at_close[{1'b1, cl_seq[0]}]) begin
          flushes_after_close_words++;
        end
        words_at_close[{1'b0, cl_seq[0]}] = 1'b0;
        words_at_close[{1'b1, cl_seq[0]}] = 1'b0;
      end
    end
  end

  // DR1
  property flush_starts_drained;
    @(posedge clk) disable iff (!rst_n)
      cl_take |-> !key_queued[cl_seq[1:0]] && !value_queued[cl_seq[1:0]];
  endproperty
  assert property (flush_starts_drained)
    else $error("window rule DR1: a flush started with a word of its group queued");

  for (genvar m = 0; m < 4; m++) begin : g_macro
    property flush_reads_drained;
      @(posedge clk) disable iff (!rst_n) grant_flush[m] |-> !own_word_queued[m];
    endproperty
    assert property (flush_reads_drained)
      else $error("window rule DR1: a flush read met a queued word of its macro's group");

    property closed_words_first;
      @(posedge clk) disable iff (!rst_n) closed[m] && own_word_offered[m] |-> grant_write[m];
    endproperty
    assert property (closed_words_first)
      else $error("window rule DR1: a queued word of a closed macro lost its cycle");

    // DR2
    property refill_only_released;
      @(posedge clk) disable iff (!rst_n)
        macro_write[m] && !own_word_offered[m] |-> !filling[m] && !closed[m];
    endproperty
    assert property (refill_only_released)
      else $error("window rule DR2: a write of another group reached a macro that is not released");

    // DR9
    property not_filling_and_closed;
      @(posedge clk) disable iff (!rst_n) !(filling[m] && closed[m]);
    endproperty
    assert property (not_filling_and_closed)
      else $error("window rule DR9: a macro is filling and closed at once");

    property not_filling_under_flush;
      @(posedge clk) disable iff (!rst_n) !(filling[m] && under_flush[m]);
    endproperty
    assert property (not_filling_under_flush)
      else $error("window rule DR9: a macro is filling and under flush at once");
  end

  final begin
    $display("RULES window %m: flush starts %0d, %0d of them after words written to a closed macro, flush reads %0d, words written to closed macros %0d, refill writes %0d",
             flush_starts, flushes_after_close_words, flush_reads, closed_words_written, refill_writes);
  end

endmodule

bind kvq_window kvq_window_rules u_window_rules (
  .*,
  .key_filled(u_key_queue.filled),
  .key_tag_seq(u_key_queue.tag_seq),
  .key_partial(u_key_queue.partial),
  .key_tail(u_key_queue.tail),
  .value_filled(u_value_queue.filled),
  .value_tag_seq(u_value_queue.tag_seq),
  .value_partial(u_value_queue.partial),
  .value_tail(u_value_queue.tail)
);
