// Five-word write queue of one window side (keys or values). Beats arrive
// straight from the input register at the west edge and are written as
// halves into the entry at the tail, so the entry flops are the far end of
// that path. The head word is offered to the arbiters as a registered
// request together with its urgency, and leaves when an arbiter takes it.
module kvq_write_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_odd,
  input  logic [127:0] beat_data,
  input  logic [1:0]   beat_seq,
  input  logic [4:0]   beat_token,
  input  logic [2:0]   beat_word,

  output logic         request_valid,
  output logic [1:0]   request_seq,
  output logic [7:0]   request_address,
  output logic         request_urgent,
  output logic [255:0] request_data,
  input  logic         pop,
  output logic         pop_q,

  output logic [3:0]   seq_present_next
);

  localparam int DEPTH = 5;
  localparam int URGENT_WORDS = 3;
  localparam int URGENT_AGE = 8;
  localparam logic [2:0] LAST_WORD = 3'(kvq_pkg::WORDS_PER_TOKEN - 1);

  logic [2:0]   tail;
  logic [2:0]   head;
  logic         partial;
  logic [DEPTH-1:0] filled;
  logic [3:0]   age [DEPTH];

  logic [DEPTH-1:0][127:0] data_low;
  logic [DEPTH-1:0][127:0] data_high;
  logic [DEPTH-1:0][1:0]   tag_seq;
  logic [DEPTH-1:0][4:0]   tag_token;
  logic [DEPTH-1:0][2:0]   tag_word;

  // Pointer reads see all eight codes of a 3-bit pointer. The three codes past
  // the queue read as an empty entry, so that no read depends on a value that
  // the language leaves open.
  localparam int SLOTS = 8;
  logic [SLOTS-1:0][255:0] slot_data;
  logic [SLOTS-1:0][1:0]   slot_seq;
  logic [SLOTS-1:0][4:0]   slot_token;
  logic [SLOTS-1:0][2:0]   slot_word;
  logic [SLOTS-1:0]        slot_filled_next;

  logic         write_low;
  logic         write_high;
  logic [DEPTH-1:0] low_enable;
  logic [DEPTH-1:0] high_enable;
  logic [DEPTH-1:0] low_clk;
  logic [DEPTH-1:0] high_clk;

  logic [2:0]   tail_next;
  logic [2:0]   head_next;
  logic         partial_next;
  logic [DEPTH-1:0] filled_next;
  logic [3:0]   age_next [DEPTH];
  logic [2:0]   filled_count_next;
  logic         last_word_next;
  logic         old_word_next;

  function automatic logic [2:0] step(input logic [2:0] pointer);
    step = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign write_low = beat_valid && !beat_odd;
  assign write_high = beat_valid && beat_odd;

  // entry halves
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [127:0] low_data;
    logic [127:0] high_data;
    logic [1:0]   seq;
    logic [4:0]   token;
    logic [2:0]   word;

    assign low_enable[i] = write_low && (tail == 3'(i));
    assign high_enable[i] = write_high && (tail == 3'(i));

    kvq_clock_gate u_gate_low (
      .clk(clk),
      .enable(low_enable[i]),
      .scan_en(scan_en),
      .gated_clk(low_clk[i])
    );

    kvq_clock_gate u_gate_high (
      .clk(clk),
      .enable(high_enable[i]),
      .scan_en(scan_en),
      .gated_clk(high_clk[i])
    );

    always_ff @(posedge low_clk[i]) begin
      low_data <= beat_data;
      seq <= beat_seq;
      token <= beat_token;
      word <= beat_word;
    end

    always_ff @(posedge high_clk[i]) begin
      high_data <= beat_data;
    end

    assign data_low[i] = low_data;
    assign data_high[i] = high_data;
    assign tag_seq[i] = seq;
    assign tag_token[i] = token;
    assign tag_word[i] = word;
  end

  // entries by pointer
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i < DEPTH) begin : g_entry
      assign slot_data[i] = {data_high[i], data_low[i]};
      assign slot_seq[i] = tag_seq[i];
      assign slot_token[i] = tag_token[i];
      assign slot_word[i] = tag_word[i];
      assign slot_filled_next[i] = filled_next[i];
    end else begin : g_none
      assign slot_data[i] = '0;
      assign slot_seq[i] = '0;
      assign slot_token[i] = '0;
      assign slot_word[i] = '0;
      assign slot_filled_next[i] = 1'b0;
    end
  end

  // pointers and occupancy
  assign tail_next = write_high ? step(tail) : tail;
  assign head_next = pop ? step(head) : head;

  always_comb begin
    partial_next = partial;
    if (write_low) begin
      partial_next = 1'b1;
    end else if (write_high) begin
      partial_next = 1'b0;
    end
  end

  always_comb begin
    filled_count_next = '0;
    last_word_next = 1'b0;
    old_word_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      filled_next[i] = filled[i];
      age_next[i] = age[i];
      if (pop && head == 3'(i)) begin
        filled_next[i] = 1'b0;
      end
      if (high_enable[i]) begin
        filled_next[i] = 1'b1;
        age_next[i] = '0;
      end else if (filled[i] && age[i] != 4'(URGENT_AGE)) begin
        age_next[i] = age[i] + 4'd1;
      end
      filled_count_next = filled_count_next + 3'(filled_next[i]);
      if (filled_next[i] && tag_word[i] == LAST_WORD) begin
        last_word_next = 1'b1;
      end
      if (filled_next[i] && age_next[i] == 4'(URGENT_AGE)) begin
        old_word_next = 1'b1;
      end
    end
  end

  // groups still queued
  always_comb begin
    seq_present_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (filled_next[i]) begin
        seq_present_next[tag_seq[i]] = 1'b1;
      end
    end
    if (partial_next) begin
      seq_present_next[write_low ? beat_seq : slot_seq[tail]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      partial <= 1'b0;
      filled <= '0;
      request_valid <= 1'b0;
      request_urgent <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      partial <= partial_next;
      filled <= filled_next;
      request_valid <= slot_filled_next[head_next];
      request_urgent <= filled_count_next >= 3'(URGENT_WORDS) || last_word_next || old_word_next;
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      age[i] <= age_next[i];
    end
    request_seq <= slot_seq[head_next];
    request_address <= {slot_token[head_next], slot_word[head_next]};
  end

  // head word to the macro write pins
  always_comb begin
    request_data = slot_data[head];
  end

  // checks
  property no_overwrite;
    @(posedge clk) disable iff (!rst_n) write_low |-> !filled[tail] && !partial;
  endproperty
  assert property (no_overwrite);

  property high_after_low;
    @(posedge clk) disable iff (!rst_n) write_high |-> partial;
  endproperty
  assert property (high_after_low);

  property pointers_in_range;
    @(posedge clk) disable iff (!rst_n) head < 3'(DEPTH) && tail < 3'(DEPTH);
  endproperty
  assert property (pointers_in_range);

  property pop_only_valid;
    @(posedge clk) disable iff (!rst_n) pop |-> request_valid;
  endproperty
  assert property (pop_only_valid);

endmodule
